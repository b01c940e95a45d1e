set top $::env(TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The standard cells come first because the first library sets the units.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

# CELLS KEPT FOR LAYOUT
# Delay cells are left to hold repair, scan flops and latches to the scan
# insertion, and clock buffers to the clock tree.
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__clkinv_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlrt*
}

# SOURCES
# Arrays are named by row and bit, as Yosys names them, and the larger arrays
# that this takes for memories are still built from registers.
set_memory_limit 65536
set define_options {}
foreach define $::env(SYNTH_DEFINES) {
    lappend define_options -define $define
}
read_rtl -top $top -arrays bits -undefined yosys68 -parameter NUM_LANES=$::env(NUM_LANES) {*}$define_options \
    {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the RTL keeps its polarity, constant and equal ones
# included, and carries the name that Yosys's reading of the RTL gives it (the
# list of scripts/register_names.py), so that registers pair one to one in the
# equivalence checks. Without the list 11,472 registers of the lanes, the
# scheduler and the arrays found no partner by name in sign-off's RTL check.
set_register_policy -like $::env(REGISTER_LIST) keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc $::env(SDC)

# SYNTHESIS MARGIN
# The layout swaps every flop for its scan twin, which costs up to 0.9 ns of
# setup at the slow corner, and the lanes' wires run long, so synthesis aims
# 10% late beyond the layout's 5% derate instead of spending its slack on area.
set_timing_derate -late 1.15 -cell_delay
set_timing_derate -late 1.15 -net_delay

# INSTANTIATED CELLS
# The address inverters are placed beside their SRAM pins by the layout, and
# the clock gates stay even where an enable is constant.
# Ten 512x32 macros have 9 address pins and the 256x32 has two ports of 8.
set address_drivers [get_cells *.u_addr*_drv]
if {[llength $address_drivers] != 10 * 9 + 2 * 8} {
    error "found [llength $address_drivers] SRAM address inverters"
}
set_dont_touch $address_drivers

# One gate in the detector and one in each lane.
set clock_gates [get_cells *.u_gate]
if {[llength $clock_gates] != $::env(NUM_LANES) + 1} {
    error "found [llength $clock_gates] clock gates"
}
set_dont_touch $clock_gates

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist $out/$top.v
file copy -force $::env(SDC) $out/$top.sdc
write_reference -findings $out/reference.findings $out/reference.v
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cells.rpt
report_memories > $out/memories.rpt
