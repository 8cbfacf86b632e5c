# Sheratan-XTC cross-talk correction engine, one flat level.
# Corners are the kit's defaults: slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C.
kind = "block"
kit = "ihp-sg13g2"

# ceiling on synthesized cells: twice the estimate of 105,000
cells = 210000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# divided by two from clk_core outside the block, phase-aligned
[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.19]

# scan shift, both clocks from the 25 MHz test clock
[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# hub streams on the south edge
[[timing.port]]
name = ["raw_*", "cor_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

# control port on the north edge
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
against = "mean"

# scan shift: every port against the 40 ns test clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

# drivers and loads in every mode
[[timing.port]]
name = ["cfg_*"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload: 256-channel windows with 1,280 list entries
[[goal]]
figure = "bench_window_cycles"
max = 256

# last raw beat to last corrected beat, less the schedule length, without backpressure
[[goal]]
figure = "bench_tail_cycles"
max = 16

# the same limit on the shortest list and on a list that closes each channel at its latest row,
# each with the walk settings that the list compiler gives it
[[goal]]
figure = "bench_tail_short_cycles"
max = 16

[[goal]]
figure = "bench_tail_latest_cycles"
max = 16

# outline fixed at RTL freeze: 3191.04 x 1995.84 um die, from the frozen
# netlist's cell area and the SRAMs at 60% utilization and 1.6:1
[[goal]]
figure = "die_area_um2"
min = 6368000
max = 6369600
