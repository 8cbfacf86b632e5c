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
# Track indices count from the block origin, so the chip sees the reserved
# Metal4 tracks at x = 2.4 k and the Metal5 tracks at y = 2.1 k.
set reserved_track_period 5
set reserved_track_phase 0
set reserved_layers {Metal4 Metal5}

# outline
# Fixed at RTL freeze (RTL of commit 386c584): the cell area of the scan
# netlist, 2,553,616 um2 without padding, with 1,242,208 um2 of SRAMs at 60%
# utilization and 1.6:1 gives a core of 3181.44 x 1988.28 um. Set it to 0 to
# size the core from the cell area of the netlist that is read.
set planned_cell_area 2553616
set core_utilization 0.60
set core_aspect 1.6
set core_margin_x 4.8
set core_margin_y 3.78

# macro columns
set north_strip 50.0
# The first global route overflowed by up to 13 tracks in the channels
# between SRAMs at 40 and 70 um. A channel's buses can leave it only at its
# ends, because the SRAMs block Metal1 to Metal4, and the placer also fills
# it with crossbar, gather and repair cells. At 90 and 60 um it still
# overflowed; at 140 and 80 um the design routed.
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
set metal4_strap_width 1.2
set metal4_strap_pitch 48.0
set metal5_strap_width 1.4
set metal5_strap_pitch 25.2
set top_strap_width 6.0
set top_strap_pitch 96.0

# floorplan check
set utilization_ceiling 0.72
set aspect_tolerance 0.05
set sandwich_channel_range {120 160}
# The SRAM columns fill the north of the core: the north strip, a list SRAM,
# its channel and two bank sandwiches with 140 um channels stand 54 to 56%
# of the core height tall, so the lowest SRAM edge may lie at most 58% of
# the height below the core's top.
set macro_share_max 0.58
set scan_chain_spread 1

# placement
set place_density 0.70
# Cells swell where global routes fill more than 80% of the adjusted capacity.
# The default target of 1.0 with a coefficient of 2 left 5,083 tracks of
# overflow at global route, and 0.7 left 5,652 with setup at -2.17 ns.
set place_routability_target 0.8
set place_inflation_coefficient 4
set place_seed 1
set place_slew_margin 10
set place_cap_margin 10
set read_register_clearance 6
# the buffer on every port, the drive that the limits give the outside
set port_buffer_cell sg13g2_buf_4
set scan_output_pattern {scan_out*}
set read_register_gates 2
set place_setup_margin 0.0
set picture_resolution 2
set scan_chain_count 16

# timing report groups
set report_bank_registers {*u_bank.read_data*}
set report_operand_registers {u_gather.lane_operand*}
set report_lane_cells {g_lane*u_lane.*}

# clock tree
# Leaves drive at most 8 pins, the Liberty fanout limit. Clusters may span
# 400 um because the registers behind each FIFO entry's clock gate lie far
# apart; at 60 um most leaves drove one or two pins and the tree was 14
# levels deep. The SRAM clock pins hang on their own buffers, placed to
# arrive 0.3 ns before the register mean.
set cts_cluster_size 8
set cts_cluster_diameter 400
set cts_max_skew 0.15
set cts_root_buffer sg13g2_buf_16
set cts_balance_corner slow
set cts_sram_clock clk_core
set cts_sram_lead 0.3
set cts_sram_tolerance 0.08
set cts_sram_buffer sg13g2_buf_8
set cts_sram_pad_buffer sg13g2_buf_4
set cts_sram_branch_delay 0.5
set cts_sram_branch_window 0.6
set cts_sram_rounds 12
set cts_match_clock clk_cfg
set cts_clock_match 0.05
set cts_match_buffer sg13g2_buf_2
set cts_match_limit 30
# Gate copies serve register groups no wider than this, about one channel's
# width between SRAM columns cut in two.
set cts_gate_group_span 300

# timing repair after the tree
set cts_setup_margin 0.05
set cts_hold_margin 0.1

# global routing
# Capacity held back by layer. The stock values for this kit (0.65 on Metal2,
# 0.5 on Metal3) shorten detailed routing but left the SRAM channels 36,000
# tracks short, so less is held back. Metal4 and Metal5 already lose every
# fifth track to the feedthrough blockages and a share to the straps.
set route_layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.1 Metal5 0.1}
set route_congestion_iterations 100
set route_setup_margin 0.0
set route_hold_margin 0.05

# antennas and fill
# Fill cells only: the kit's decap cells break its M1.b rule once routed.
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
# Setup keeps 0.15 ns: sign-off read flow-3's worst path 0.053 ns worse than
# the flow's extraction, and single nets differ by up to 10%. Slew keeps 15%
# and capacitance 10% from their limits, since sign-off found an SRAM data pin
# 5% over its slew limit after a repair that kept 5%. Hold keeps 0.03 ns, with
# which the first sign-off run passed hold in the functional mode; 0.05 ns
# took 2,824 buffers more. The repair may spend 20% of area for 1% of the
# period: at the default price it stopped at -0.475 ns after resizing six
# cells, with 60% of the core free.
set eco_slew_margin 15
set eco_cap_margin 10
set eco_setup_margin 0.15
set eco_hold_margin 0.03
set eco_area_per_period 20
set eco_passes 20
# Rounds end once setup keeps 0.08 ns, more than the 0.053 ns by which
# sign-off read flow-3's worst path worse than the flow's extraction, and no
# register clock pin is over the slew limit below. A fourth round checks the
# tree buffers that the third one split: on flow-8 a buffer split in round 3
# drove two pins 880 um apart, one at 188.8 ps at sign-off's typical corner.
set eco_rounds 4
set eco_round_target 0.08
# A cell output on a late path slower than eco_slow_net_slew at the slow
# corner gets a strong buffer at the driver; in flow-3 and flow-5 the
# single-drive XNOR cells on the worst paths had 1.3 to 1.9 ns.
set eco_slow_net_slew 0.6
set eco_slow_net_paths 200
set eco_slow_net_buffer sg13g2_buf_8
# Register clock pins at the slow corner. On eco-1 the typical slew was
# 0.64 to 0.71 times the slow one; on eco-6, in sign-off's extraction, one
# pin had 0.187 ns at the slow corner, under the 0.19 ns that the repair then
# held, and 151.7 ps at the typical corner (limit 150), 0.81 times.
# 0.175 ns keeps the typical corner to about 142 ps.
set eco_clock_slew_limit 0.175
# An SRAM clock branch that comes out this much off cts_sram_lead on the
# routed wires gets delay buffers taken off or put in.
set eco_sram_tolerance 0.1
# Sign-off holds port registers to 0.5 ns from the mean clock arrival; a port
# register over 0.4 ns late at the slow corner moves to a leaf net within
# 0.15 ns of the mean.
set eco_port_skew_limit 0.4
set eco_port_tap_window 0.15
# Register groups over 0.25 ns after the mean at the slow corner move to an
# earlier tree net, so that with the SRAMs' 0.3 ns lead all sinks stay within
# the skew limit.
set eco_late_branch_limit 0.25
set eco_late_branch_window 0.15
set eco_late_branch_radius 300
# scan and reset ports carry no functional data
set eco_port_skip_patterns {scan_* rst_*}
set eco_port_path_count 100000
set eco_clock_rounds 3
set eco_clock_buffer_pattern clkbuf_*
set eco_clock_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
