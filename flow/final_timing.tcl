source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set corner $::env(FINAL_CORNER)
set mode $::env(FINAL_MODE)
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$results/5_final.odb"}]
set stem [expr {[info exists ::env(FINAL_STEM)] ? $::env(FINAL_STEM) : "5_final"}]
set_thread_count $::env(PNR_THREADS)

# READ DESIGN
# Each mode and corner is timed in a session of its own with the kit's SRAM views, as sign-off times it.
define_corners $corner
set cell_libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $cell_libs $sram_libs] { read_liberty -corner $corner $lib }
read_db $database
read_sdc [dict get [dict create func $::env(PNR_FUNC_SDC) shift $::env(PNR_SHIFT_SDC)] $mode]
set_propagated_clock [all_clocks]
read_spef -corner $corner [dict get $::env(FINAL_SPEFS) $corner]

# SLACK
# The mode stands after the corner, as the flow gate reads it.
set scene [sta::find_scene $corner]
set summary [open $reports/$stem.txt a]
puts $summary "final, $mode mode, $corner corner alone, extracted as sign-off extracts"
puts $summary [format "  %-4s  %-5s  setup wns %8s tns %10s   hold wns %7s tns %9s  ns" $corner $mode \
  [ns [sta::worst_slack_scene $scene max]] [ns [sta::total_negative_slack_scene_cmd $scene max]] \
  [ns [sta::worst_slack_scene $scene min]] [ns [sta::total_negative_slack_scene_cmd $scene min]]]
close $summary

# REPORTS
if {$mode eq "func"} {
  set check [dict get {slow setup fast hold} $corner]
  report_checks -path_delay [dict get {setup max hold min} $check] -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded > $reports/${stem}_$check.rpt
  report_clock_skew -$check -digits 3 > $reports/${stem}_${check}_skew.rpt
  report_clock_latency -digits 3 >> $reports/${stem}_${check}_skew.rpt
} else {
  report_checks -path_delay min_max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    > $reports/${stem}_${mode}_$corner.rpt
}
