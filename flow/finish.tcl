source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)
set started [clock seconds]

# READ DESIGN
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $results/4_route.odb
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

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
set wiring_faults [check_wiring]
puts $summary "wiring faults: $wiring_faults"
detailed_route -check_only -output_drc $reports/5_final_drc.rpt
set violations [llength [regexp -all -inline {violation type} [exec cat $reports/5_final_drc.rpt]]]
puts $summary "router violations: $violations"
puts $summary "antenna violations: [check_antennas -report_file $reports/5_final_antenna.rpt]"

# OUTPUTS
# Sign-off reads the DEF. The netlist leaves out decap and fill cells, which have no function.
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog -remove_cells [concat $decap_cells $fill_cells] $results/5_final.v

# TIMING
# Each corner is timed on its own extraction, maximum RC at the slow corner and minimum at the fast.
extract_parasitics -for_timing -ext_model_file $rcx_rules_fast
write_spef $results/5_final_fast.spef
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $results/5_final.spef
read_spef -corner slow $results/5_final.spef
read_spef -corner fast $results/5_final_fast.spef
report_corner_slack $summary "final, extracted"
report_limit_violations $summary "final, extracted" $reports/5_final_limits.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow -format full_clock_expanded \
  > $reports/5_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast -format full_clock_expanded \
  > $reports/5_final_hold.rpt
report_clock_skew -setup -digits 3 > $reports/5_final_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/5_final_skew.rpt
report_clock_latency -digits 3 >> $reports/5_final_skew.rpt
report_design_area
report_runtime $summary $started
close $summary
puts [exec cat $reports/5_final.txt]
