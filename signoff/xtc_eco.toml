include = ["signoff/xtc.limits.toml", "signoff/xtc_feed.toml"]
design = "eco/design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_cfg"]]

# a large flat level: every tool gets three times its usual time
patience = 3

[vars]
layout = "build/eco/flow"

# The specification's limits give the scan ports budgets only in the shift
# mode. In the functional mode they carry no functional data, but scan_out
# still leaves the last register of each chain: the functional SDC times the
# scan ports with the hub streams' budget, and this entry holds it to that.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the bench goals come from the limits file

# power on the workload test, a goal of release 1.1 and no limit of the
# specification
[[goal]]
figure = "power_mw"
max = 48

# a change in metal alone: the spare cells take the new logic
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/eco/syn/xtc.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 1.5's routed layout is the start. The listed layers are held
# whole: the change routes on Metal1 to Metal5 and Via1 to Via4 (the router's
# signal layers and the pin access below them), so only the top metals and
# their vias stay as they were.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "SATURATED is added in metal alone on release 1.5's layout, so the chip can take the change with new masks for the routing layers only"

# The kit's main DRC rules run in full. Its extra rules ran for over two
# hours on this 3.2 x 2.0 mm core without finishing (sign-off runs on flow-3
# and flow-6); a release run of a design over 10,000 cells leaves them out as
# well, and every run prints that they are left out.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "each raw reset goes only to the D input of its own domain's two-flop synchronizer, whose second stage drives the domain's asynchronous clears"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, so the tester drives the clears directly and holds both resets inactive during shift"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "the control port addresses 32-bit words, so the two byte-address bits are ignored"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latch where a chain passes from clk_cfg to clk_core registers"
