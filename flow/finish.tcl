source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl
source [file dirname [info script]]/spares.tcl
source $::env(PNR_HOOKS)

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)
set started [clock seconds]

# READ DESIGN
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $results/4_skew.odb

set summary [open $reports/5_final.txt w]

# FILLERS
# One call with both kinds, the widest first: decap cells take every gap of three sites or more, and
# fill cells close the gaps of one and two sites that no decap cell fits.
filler_placement [concat $decap_cells $fill_cells]

# A decap cell that abuts an and2_0 breaks the kit's npc.2 rule (18 markers on one layout). Such
# decaps give way to plain fill cells.
set block [ord::get_db_block]
set edges {}
foreach inst [$block getInsts] {
  if {[string match $npc_spaced_cell [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set edges [list [$box xMin] [$box yMin]] 1
    dict set edges [list [$box xMax] [$box yMin]] 1
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $decap_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $edges [list [$box xMin] [$box yMin]]] || [dict exists $edges [list [$box xMax] [$box yMin]]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
filler_placement $fill_cells
puts $summary "decap cells beside $npc_spaced_cell replaced by fill cells: $removed"
global_connect
check_placement

# CHECKS
puts $summary "wiring faults: [wiring_faults]"
routing_rule_check $reports/5_final_drc.rpt
set violations [llength [regexp -all -inline {violation type} [exec cat $reports/5_final_drc.rpt]]]
puts $summary "router violations: $violations"
puts $summary "antenna violations: [check_antennas -report_file $reports/5_final_antenna.rpt]"

puts $summary [spare_check $block $results/2_place_spares.txt]

# OUTPUTS
# Sign-off reads the DEF. The netlist leaves out decap and fill cells, which have no function.
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $results/5_final.v

report_design_area
report_runtime $summary $started
close $summary
