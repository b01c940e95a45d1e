# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs [lmap master $sram_masters {string cat $sram_dir/lef/$master.lef}]

# The SRAM views come from the run-time copies without the 40 ps pin limit when the make flow names them.
set slow_libs [list $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib]
if {[info exists ::env(PNR_SRAM_LIBS)] && $::env(PNR_SRAM_LIBS) ne ""} {
  set sram_libs $::env(PNR_SRAM_LIBS)
} else {
  set sram_libs [lmap master $sram_masters {string cat $sram_dir/lib/${master}_TT_1p8V_25C.lib}]
}

set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1
set spaced_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}   ;# npc.2 beside other cells

# FLOORPLAN
set std_cell_utilization 0.58
set die_aspect 1.3                     ;# width over height
set core_margin_x 5.52
set core_margin_y 2.72
set gcell_pitch 6.9
set macro_top_phase 0.8                ;# macro top edges sit this far above a gcell line
set macro_halo 4.0
set strip_above_out_ram 20.7           ;# three gcells for the port 1 read data
set back_to_back_gcells 2              ;# gap between rows B and C
set vertical_gap_min 40.0
set east_strip_width 60.0              ;# port 1 tie-offs and one strap of each supply
set mouth_depth 30.0
set mouth_edges {A bottom B top C top C bottom D top}   ;# gap ends kept clear for routing
set capture_keepout 2.72               ;# free row between the halo and a capture strip
set capture_density 0.45               ;# leaves repair room to upsize the registers
set capture_margin 2.76                ;# six sites beyond the outer registers
set capture_distance_max 40.0          ;# um from a read data pin to the centre of its register

set west_units {u_smp_in u_est_in u_pulse_det u_blank_clip u_pim_regs}

# Rows from the north, slots from the west. Rows A and C keep port 0 at the bottom (R0),
# rows B and D are mirrored (MX) so that each pair faces one channel.
set row_orient {A R0 B MX C R0 D MX}
set macro_slots {
  u_est_ram0 A1  u_sym_ram0 A2  u_out_ram  A3
  u_dly_ram  B1                 u_est_ram2 B3
  u_par_ram  C1  u_sym_ram2 C2  u_est_ram3 C3
  u_est_ram1 D1  u_sym_ram1 D2  u_sym_ram3 D3
}

# PINS
set pin_layer_horizontal met3
set pin_layer_vertical met2

# POWER GRID
set rail_width 0.48
set m4_strap_width 1.6
set m4_strap_pitch 54.4
set m5_strap_width 3.2
set m5_strap_pitch 180.0
set m5_strap_offset 90.0
set sram_grid_halo 2.0

# SCAN
set scan_chains 8
set scan_balance 0.10
set scan_band 40.0                     ;# height of the serpentine bands that order each chain
set sync_first_stage {\.meta(\$|$)}    ;# first flop of pim_sync2 and pim_rst_sync
set lockup_latch sky130_fd_sc_hd__dlxtn_1
set scan_out_gate sky130_fd_sc_hd__and2_1

# PLACEMENT
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}
set place_density 0.72                  ;# just above the 65.5% that padded cells take
set padded_units {g_lane*}             ;# units whose cells keep free sites beside them
set unit_padding 1                     ;# sites on the right of each such cell
set tie_separation 5.0
set port_buffer sky130_fd_sc_hd__buf_8
set bin_port_buffer sky130_fd_sc_hd__buf_6
set bin_side_buffer sky130_fd_sc_hd__buf_1
set slew_margin 10
set place_setup_margin 0.1             ;# ns kept in hand against the clock tree's skew
set cap_margin 10
set max_fanout 24
set fanout_tree_loads 1000             ;# nets with more loads get a balanced buffer tree
set fanout_leaf_buffer sky130_fd_sc_hd__buf_6
set fanout_trunk_buffer sky130_fd_sc_hd__buf_16
set placed_utilization_max 0.68
set region_utilization_max 0.80

# Spare cells for metal-only fixes, as kit cell names without the library prefix and a count of each
# in every cluster.
set spare_cluster {
  inv_2 2  inv_4 1  buf_2 1  buf_4 1
  nand2_2 1  nand3_1 1  nand4_1 1  nor2_2 1  nor3_1 1  nor4_1 1
  and2_2 1  and3_1 1  or2_2 1  or3_1 1
  a21oi_2 1  o21ai_2 1  a22oi_1 1  o22ai_1 1  a31o_1 1
  mux2_2 1  xor2_1 1  xnor2_1 1  dlygate4sd3_1 2
  sdfrtp_1 1  sedfxtp_1 1
}
set spare_ties 2                       ;# conb_1 in each cluster, for 70 tied inputs at the fanout limit
set spare_clusters 54                  ;# shared by unit cell area, before cover clusters
set spare_units {g_lane* 1 u_pulse_det 1 u_fft64 1 u_out_stage 1 u_pim_regs 2}   ;# least clusters of a unit
set spare_reach 300.0                  ;# um from every register to all cells of one complete cluster
set spare_spread 40.0                  ;# um of the reach kept for a legalized cluster's own extent
set spare_row_width 24.0               ;# um of row that a cluster is stacked in before legalization

# GLOBAL ROUTING
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
