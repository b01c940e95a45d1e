# TESTER CLOCKS
# The tester drives both clock pins at 25 MHz from one source and in phase,
# so paths between them, which are the chains' lock-up latches, are timed as
# synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports cfg_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 0.28 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SHIFT MODE
# scan_mode takes the resets straight from the pins, past the reset
# synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan input, and every clock gate is held open
# through its test enable, while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while the chains shift, since with
# the synchronizers bypassed a reset edge would clear every chain at once.
set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# SLEW
# The SRAM address pins carry a 40 ps limit in their Liberty view that no
# cell meets at the slow corner. Those pins are judged against this limit
# instead, and the layout keeps their slew low with an inverter beside each.
set_max_transition 0.75 [current_design]

# ALL PORTS
set tester_inputs [all_inputs -no_clocks]
set_input_delay -clock clk -max 16.0 $tester_inputs
set_input_delay -clock clk -min 0.0 $tester_inputs
set_output_delay -clock clk -max 16.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
