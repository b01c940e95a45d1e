# CORNERS
# Setup is repaired at the slow corner and hold at the fast one. The SRAMs have a typical view
# only, which serves both corners under the SDC's 10% derate.
set fast_libs [list $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
# Extraction uses the kit's rules for the slow corner's maximum and the fast corner's minimum RC.
# The platform's own rules are nominal and read wires about 11% lighter than the maximum, which
# left 0.42 ns of setup unseen on one layout.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set rcx_rules_fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# CLOCK TREE
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_max_skew 0                   ;# no skew spent on purpose
set clock_max_slew 0.20                ;# slow corner, about 135 ps at the typical one
set clock_leaf_sinks 32
set clock_leaf_diameter 110.0          ;# um
set small_clock_buffer sky130_fd_sc_hd__clkbuf_4
set sram_clock_buffer sky130_fd_sc_hd__clkbuf_8
set delay_clock_buffer sky130_fd_sc_hd__clkbuf_4
set cfg_clock_early 0.45               ;# ns at ss on placement estimates; run 45's chain then gained 0.44 ns more than the core
set sram_clock_lead 0.15               ;# ns at ss, an SRAM clock pin's aim ahead of its registers
set small_clock_sinks 10
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set corridor_min_width 40.0            ;# um, free bands of the core that carry a trunk
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 1000.0               ;# um of wire a trunk buffer drives
set port_trunk_spacing 1400.0          ;# um, fewer stages to the port registers
set hub_spacing 520.0                  ;# um, hubs along a corridor
set trunk_pin_length 35.0              ;# um of wire with the input load of one trunk buffer
set tap_buffer sky130_fd_sc_hd__clkbuf_16
set tap_grid 180.0                     ;# um, squares that group sinks onto taps
set tap_min_sinks 60
set tap_max_sinks 250                   ;# more sinks gave the tree builder a third or fourth level
set tap_widest 270.0                   ;# um, a tap's registers span at most one and a half squares
set port_tap_grid 100.0                ;# um
set port_tap_sinks 12                   ;# port registers on one tap buffer, without a tree
set pad_buffer sky130_fd_sc_hd__clkbuf_2
set pad_stage_delay 0.24               ;# ns at the slow corner, one padding buffer
set pad_rounds 3
set routed_tap_rounds 2                ;# balance rounds on the routed tree
set routed_tap_pad_delay 0.24          ;# ns at the slow corner, one padding buffer ahead of a routed tap
set tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_2}
set tap_size_tolerance 0.02            ;# ns at ss, the smallest tap size within this of the best fit
set core_reset_release {u_core_rst_sync.release_q*}

# INPUT HOLD DELAY
set input_hold_margin 0.10             ;# ns at the fast corner
set input_setup_reserve 0.30           ;# ns of setup at the slow corner that the delay leaves
set long_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set long_delay_fast 0.41               ;# ns at the fast corner
set short_delay_cell sky130_fd_sc_hd__dlygate4sd1_1
set short_delay_fast 0.17
set slow_to_fast 3.0                   ;# delay cells' slow-corner delay over their fast one

# REPAIR AFTER THE TREE
set setup_margin 0.0
set hold_margin 0.10

# GLOBAL ROUTING
set global_route_slew_margin 20        ;# percent of each limit kept in hand before extraction
set global_route_cap_margin 20
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# DETAILED ROUTING
set route_bottom_layer met1
set route_top_layer met4
# Hold repair after the tree stage pads only the ends under this margin. Left to pad ends that met
# it too, the repair on global routes and routed repair added 4,800 hold buffers on run 52; with the
# ends under the margin alone the routed cells took 67.65% of the free core area in place of 68.20%
# (trial runs 56 and 57). The final extraction for the fast corner reads hold up to 0.06 ns below
# the route stage's own, so the margin is 0.08 ns rather than 0.05 (trial run 56 ended at -0.011 ns).
set routed_hold_margin 0.08
set final_hold_margin 0.06             ;# ns at ff on the final extraction, ends under it get delay cells
set routed_clock_slew_limit 0.64        ;# ns, the 0.75 ns limit less 15%
set routed_clock_slew_buffer sky130_fd_sc_hd__clkbuf_8
set extraction_slew_margin 25          ;# % of the limit, one round after routed repair
set margin_kept_slack 0.3              ;# ns, nets on paths this near failing keep their buffering
set routed_setup_margin 0.05            ;# sign-off's extraction reads an SRAM read path 10 to 30 ps later
set input_delay_sizes {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__buf_1}                ;# longest first
set routed_repair_rounds 3
set routed_repair_passes 2
set routed_slew_margin 15              ;# sign-off reads up to 15% more slew on long wires than the flow
set routed_cap_margin 5
set scan_tree_passes 3
set scan_tree_slew_aim 0.65            ;# ns, the scan enable tree's rounds go on while a pin reads over it

# FINISH
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set npc_spaced_cell sky130_fd_sc_hd__and2_0
