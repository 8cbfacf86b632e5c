# run environment
proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}
set build_dir [env_or XTC_BUILD build/flow]
set netlist_file [env_or XTC_NETLIST build/syn/xtc.v]
set sdc_file [env_or XTC_SDC constraints/flow.sdc]
set thread_count [env_or XTC_THREADS 8]
file mkdir $build_dir $build_dir/reports

# design
set design_top xtc
set lanes 5
set sram_bank_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_list_master RM_IHPSG13_1P_256x64_c2_bm_bist
set supply_power VDD
set supply_ground VSS

# routing layers
set signal_layer_range Metal2-Metal5
set clock_trunk_layers {Metal4 Metal5}
set pin_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# reserved feedthrough tracks
# indices count from the block origin, so the chip finds the reserved tracks
# at multiples of 2.4 um on Metal4 and 2.1 um on Metal5
set reserved_track_period 5
set reserved_track_phase 0
set reserved_layers {Metal4 Metal5}

# outline
# planned_cell_area is the scan netlist's cell area at RTL freeze and holds the
# core at 3181.44 x 1988.28 um. Set it to 0 to size the core from the netlist
set planned_cell_area 2553616
set core_utilization 0.60
set core_aspect 1.6
set core_margin_x 4.8
set core_margin_y 3.78

# macro columns
set north_strip 50.0
# the channels between SRAMs are wider than planned because their buses leave
# only at the ends (the SRAMs block Metal1 to Metal4) and the placer fills them
# with crossbar, gather and repair cells. Narrower ones overflowed (route-1)
set list_channel 80.0
set sandwich_channel 140.0
set sandwich_gap 10.0
set macro_halo 4.0
set channel_minimum 200.0
set bank_columns {{0 3} {1 4} {2 5}}

# pins
set pin_layer Metal4
set pin_length 1.0
set pin_corner_margin 40.0
set north_pin_pitch 1.92
set south_centre_pins {raw_tag[*] raw_last raw_valid raw_ready cor_ready cor_valid cor_last cor_tag[*]}
set north_west_pins {scan_in[*] scan_en rst_core_n clk_core clk_cfg rst_cfg_n scan_mode scan_out[*]}
set north_east_pins {cfg_aw* cfg_w* cfg_b* cfg_ar* cfg_r*}

# power grid
set rail_width 0.44
set metal5_strap_width 1.4
set metal5_strap_pitch 25.2
# the core's Metal5 straps only join the TopMetal1 straps, which the rails
# reach through their own stacks, so they stand far apart and leave Metal5
# to the signals
set core_metal5_strap_pitch 201.6
set top_strap_width 6.0
set top_strap_pitch 96.0
set feed_stack_width 1.2
# two TopVia1 cuts carry a stack's few microamperes and keep its Metal5 pad
# 1.46 um long
set feed_top_cuts 2
set feed_macro_clearance 40.0

# floorplan check
set utilization_ceiling 0.72
set aspect_tolerance 0.05
set sandwich_channel_range {120 160}
# the columns take 54 to 56% of the core height
set macro_share_max 0.58
set scan_chain_spread 1
# supply shapes stand only on the grid's layers, and between them only as the
# pads of via stacks. The longest pad, in the top row, where the TopMetal1
# straps end, reaches 2.5 um to its landing band
set grid_layers {Metal1 Metal5 TopMetal1}
set grid_pad_layers {Metal2 Metal3 Metal4}
set grid_pad_limit 3.0

# placement
set place_density 0.70
# Cells swell where global routes fill more than 80% of the adjusted capacity.
# The default target of 1.0 with a coefficient of 2 left 5,083 tracks of
# overflow at global route, and 0.7 left 5,652 with setup at -2.17 ns.
set place_routability_target 0.8
set place_inflation_coefficient 4
set place_seed 1
# weight of each lane fifo entry's gated clock net, the cap of the timing weights
set fifo_entry_pattern {u_out_seq.g_fifo*.u_fifo.g_entry*.entry*}
set fifo_entry_clock_weight 5
set place_slew_margin 10
set place_cap_margin 10
set read_register_clearance 6
# same cell as the driving cell of the constraints
set port_buffer_cell sg13g2_buf_4
set scan_output_pattern {scan_out*}
set read_register_gates 2
set place_setup_margin 0.0
set picture_resolution 2

# constants and scan_en
# the Liberty fanout limit of 8 bounds every tie cell and tree buffer. The
# repeater spacing keeps a wire's delay near that of a buffer on the
# placement's wire values, and the slew target keeps the tree clear of the
# routed repair's margin and its slow-net buffers
set constant_fanout 8
set scan_enable_fanout 8
set scan_enable_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_enable_repeater sg13g2_buf_8
set scan_enable_repeater_spacing 500
set scan_enable_slew_target 0.5

# spare cells
# The distance keeps the wire of a change within its delay budget (plan,
# Spare cells). Sampling and the spread of a group's cells take the margin off
# it when the groups are laid out, so that every cell is inside it afterwards
set spare_distance 210
set spare_sample_step 20
set spare_cover_margin 25
set spare_lattice_offsets 4
set spare_blockage_clearance 12
set spare_config_share 0.1
set spare_group_cells {sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1}
set spare_group_flops 2
set spare_flop sg13g2_sdfrbpq_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi

# timing report groups
set report_bank_registers {*u_bank.read_data*}
set report_operand_registers {u_gather.lane_operand*}
set report_lane_cells {g_lane*u_lane.*}

# clock tree
# leaves drive at most 8 pins, the Liberty fanout limit. Clusters span up to
# 400 um because the registers behind one FIFO entry's clock gate lie far apart
set cts_cluster_size 8
set cts_cluster_diameter 400
set cts_max_skew 0.15
set cts_root_buffer sg13g2_buf_16
set cts_balance_corner slow

# SRAM clock branches
# each SRAM clock pin comes its lead ahead of its earliest read register, by
# SRAM type, and no earlier than the sink window below the latest register
set cts_sram_clock clk_core
set cts_sram_leads {RM_IHPSG13_2P_256x32_c2_bm_bist 0.15 RM_IHPSG13_1P_256x64_c2_bm_bist 0.15}
set cts_sink_window 0.45
set cts_sram_tolerance 0.05
set sram_read_depth 8
set cts_read_pad_buffer sg13g2_buf_2
set cts_read_pad_rounds 6
set cts_sram_buffer sg13g2_buf_8
set cts_sram_pad_buffer sg13g2_buf_4
set cts_sram_branch_delay 0.5
set cts_sram_branch_window 0.6

set cts_sram_rounds 12

# clk_cfg match
set cts_match_clock clk_cfg
set cts_clock_match 0.05
set cts_match_buffer sg13g2_buf_2
set cts_match_limit 30

# gate copies serve register groups no wider than about half a channel
set cts_gate_group_span 300
# a lane write gate gets a copy for each group of entry gates within 600 um,
# about a quarter of its fifo, which keeps its gated tree to three levels
set cts_lane_gate_span 600

# scan chains, stitched in tree order
# neighbours on a net whose clocks differ by less than the tolerance follow
# each other by distance, since the shift path covers that skew
set scan_chain_count 16
set scan_arrival_tolerance 0.03

# timing repair after the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.1

# global routing
# less capacity is held back than the kit's 0.65 on Metal2 and 0.5 on Metal3,
# which left the SRAM channels 36,000 tracks short. Metal4 and Metal5 already
# lose every fifth track to the feedthrough blockages
set route_layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set route_congestion_iterations 100
set route_setup_margin 0.0
set route_hold_margin 0.05

# antennas and fill
# no decap cells, which break the kit's M1.b rule once routed
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# rule report
set clock_ports {clk_core clk_cfg}
set trunk_off_layer_limit 0.05

# hand-off views
set view_corners {slow fast}
set layout_picture_width 800

# timing repair on the routed database
# setup keeps 0.15 ns because sign-off's extraction reads paths up to 0.053 ns
# worse than the flow's (flow-3), and slew keeps 15% because a 5% margin left
# an SRAM data pin over its limit at sign-off. Hold keeps only 0.03 ns, which
# sign-off passes with far fewer buffers than 0.05 ns
set eco_slew_margin 15
set eco_cap_margin 10
set eco_setup_margin 0.15
set eco_hold_margin 0.03
# area is cheap on the routed database, and at the default price the repair
# stopped far short with 60% of the core free
set eco_area_per_period 20
set eco_passes 20
# the last setup misses of flow-12 were within 0.02 ns, where the normal
# effort stops on the area price
set eco_setup_effort high

# rounds
# the target clears the extraction gap above. A fourth round checks the tree
# buffers that the third one split, one of which failed slew on flow-8
set eco_rounds 4
set eco_round_target 0.08
# routing again the nets that the router left with violations
set eco_route_retries 2

# slow nets on late paths
set eco_slow_net_slew 0.6
set eco_slow_net_paths 200
set eco_slow_net_buffer sg13g2_buf_8

# register clock pin slew
# limit at the slow corner. The typical slew runs at 0.64 to 0.81 times the
# slow one, so this keeps sign-off's typical corner near 142 ps against 150
set eco_clock_slew_limit 0.175

# subtree balance on global routes
# subtrees of up to 300 registers, split down to subtrees whose registers
# spread over at most 0.15 ns, each brought within 0.06 ns of the latest
# register by buf_4 steps, whose delay is taken as 0.12 ns until measured
# (trials bal-1 and bal-2), at most 4 a round, in 2 rounds (sched-8). The
# routed repair balances no further, because moving launch and capture apart
# there cost 0.5 ns of setup that it could not win back (sched-5)
set cts_balance_registers 300
set cts_balance_spread 0.15
set cts_balance_threshold 0.06
set cts_balance_pad sg13g2_buf_4
set balance_first_step 0.12
set balance_limit 4
set route_balance_rounds 2
# branches to subtrees later than nine in ten of all subtrees take the
# largest buffer before the balance
set route_late_share 0.9
set route_late_buffer sg13g2_buf_16
# subtrees are brought up to the latest one, but no later than this on global
# routes, because extraction then moves registers up by 0.08 to 0.16 ns and
# the routed repair holds every register to eco_capture_latest
set route_balance_latest 2.65
set route_sink_window 0.47
set eco_balance_rounds 0

# SRAM clock lead on global and routed wires
# the sink window on global and routed wires is the specification's skew
# limit read with the 5% late derate (0.571 ns) less 0.05 ns for the
# tolerance and 0.05 ns for sign-off's extraction
set clock_sram_tolerance 0.1
set eco_sink_window 0.47
# a read register is delayed by at most the setup slack of the paths that it
# launches less this margin
set read_delay_margin 0.1
# the lead is set 0.06 ns over the plan's, for the later repair rounds and
# because a delay buffer at an SRAM's clock pin comes out up to 0.06 ns slower
# on extracted wires than the balance step that counts it
set sram_lead_margin 0.06
# an SRAM whose read paths keep less setup than this loses a delay buffer
set eco_sram_read_margin 0.02

# port register clocks
# sign-off holds port registers to 0.5 ns from the mean clock arrival
set eco_port_skew_limit 0.4
# no register clocked after this by the routed repair's delay buffers. The
# specification's 3.0 ns insertion limit holds with the constraints' 5% late
# derate, which leaves 2.857 ns of nominal arrival, and 0.05 ns of that is
# kept for a routing pass. Delay buffers above later registers come off
set eco_capture_latest 2.8
# the routed schedule sets its floors from the latest register, but no higher
# than that bound, so that a few late registers do not lift the SRAMs and
# their read registers after them
set schedule_latest_limit 2.8
# a delay buffer above registers over that bound comes off even where their
# setup then misses by up to 0.2 ns, because the routed repair's logic repair
# follows in the same round
set late_pad_setup_margin -0.2
set eco_port_tap_window 0.15
# scan and reset ports carry no functional data
set eco_port_skip_patterns {scan_* rst_*}
set eco_port_path_count 100000
set eco_clock_rounds 3
set eco_clock_buffer_pattern clkbuf_*
set eco_clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
