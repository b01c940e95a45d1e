proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# One line a corner with setup WNS and TNS and hold WNS, appended to the stage's summary. A mode,
# where given, stands after the corner.
proc report_corner_slack {summary title {corners {slow fast}} {mode ""}} {
  puts $summary $title
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set setup [ns [sta::worst_slack_scene $scene max]]
    set tns [ns [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [ns [sta::worst_slack_scene $scene min]]
    set hold_tns [ns [sta::total_negative_slack_scene_cmd $scene min]]
    set label [expr {$mode eq "" ? $corner : [format "%-4s  %-5s" $corner $mode]}]
    puts $summary [format "  %-4s  setup wns %8s tns %10s   hold wns %7s tns %9s  ns" \
      $label $setup $tns $hold $hold_tns]
  }
}

proc report_runtime {summary started} {
  set seconds [expr {[clock seconds] - $started}]
  puts $summary [format "runtime %d min %02d s" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}

# Pins over the Liberty's or the SDC's slew and capacitance limits at either corner, counted
# from the timer's own report, which is kept for reading. The functional SDC holds scan_en and
# scan_mode at 0, which leaves their nets without slew in the timer, so the count is taken with
# both free.
proc report_limit_violations {summary title report {slew_aim ""}} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {$slew_aim ne ""} {
    set_max_transition $slew_aim [current_design]
    set title "$title, slew against $slew_aim ns"
  }
  report_check_types -max_slew -max_capacitance -violators > $report
  if {$slew_aim ne ""} {
    read_sdc $::env(PNR_FUNC_SDC)
    set_propagated_clock [all_clocks]
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set slew 0
  set cap 0
  set section ""
  foreach line [split $text "\n"] {
    if {[string match "max slew*" $line]} { set section slew }
    if {[string match "max capacitance*" $line]} { set section cap }
    if {[string match "*VIOLATED*" $line]} {
      if {$section eq "slew"} { incr slew } elseif {$section eq "cap"} { incr cap } else {
        error "report_limit_violations: a violation outside a known section in $report"
      }
    }
  }
  puts $summary "$title: pins over the slew limit $slew, over the capacitance limit $cap"
  return [expr {$slew + $cap}]
}

