source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/backend_settings.tcl
source [file dirname [info script]]/../flow/backend_report.tcl

set reports $::env(MFIX_REPORTS)
set corner $::env(MFIX_CORNER)
set_thread_count $::env(MFIX_THREADS)

# READ DESIGN
# Each corner is timed alone with the kit's SRAM views and its own extraction, as at the base's finish.
define_corners $corner
set cell_libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib [concat $cell_libs $sram_libs] { read_liberty -corner $corner $lib }
read_db $::env(MFIX_DB)
read_sdc $::env(MFIX_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(MFIX_SPEF)

# SLACK
set summary [open $reports/mfix.txt a]
report_corner_slack $summary "fixed layout, $corner corner alone, extracted as sign-off extracts" $corner
report_limit_violations $summary "fixed layout, $corner corner" $reports/mfix_limits_$corner.rpt
close $summary

# PATCHED NETS
# The worst path through each net that the patch connected, tie nets aside.
set delay [dict get {slow max fast min} $corner]
set check [dict get {slow setup fast hold} $corner]
set table [open $reports/mfix_nets_$check.txt w]
puts $table [format "%-40s %9s  %s" net "$check ns" endpoint]
set stream [open $reports/mfix_nets.txt]
gets $stream
while {[gets $stream line] >= 0} {
  lassign $line net_name pins
  if {[string match spare_*_tie_* $net_name] || $pins < 2} {
    continue
  }
  set path [lindex [find_timing_paths -through [get_nets [string map {\\ ""} $net_name]] -path_delay $delay \
    -group_path_count 1] 0]
  if {$path eq ""} {
    puts $table [format "%-40s %9s  %s" $net_name none ""]
    continue
  }
  puts $table [format "%-40s %+9.3f  %s" $net_name [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}
close $stream
close $table

# REPORTS
report_checks -path_delay $delay -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  > $reports/mfix_$check.rpt

# AIMS
# Setup must meet at the slow corner, and hold keep its margin at the fast one. The verdict line is
# read by make mfix-timing.
set scene [sta::find_scene $corner]
set worst [expr {1e9 * ($check eq "setup" ? [sta::worst_slack_scene $scene max] : [sta::worst_slack_scene $scene min])}]
set aim [expr {$check eq "setup" ? 0.0 : $::env(MFIX_HOLD_MARGIN)}]
set summary [open $reports/mfix.txt a]
puts $summary [format "%s aim at the %s corner: %s, worst %.3f ns against %.3f ns" $check $corner \
  [expr {$worst < $aim ? "MISSED" : "met"}] $worst $aim]
close $summary
