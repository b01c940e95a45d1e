proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# One line a corner with setup WNS and TNS and hold WNS, appended to the stage's summary.
proc report_corner_slack {summary title} {
  puts $summary $title
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [ns [sta::worst_slack_scene $scene max]]
    set tns [ns [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [ns [sta::worst_slack_scene $scene min]]
    set hold_tns [ns [sta::total_negative_slack_scene_cmd $scene min]]
    puts $summary [format "  %-4s  setup wns %8s tns %10s   hold wns %7s tns %9s  ns" \
      $corner $setup $tns $hold $hold_tns]
  }
}

proc report_runtime {summary started} {
  set seconds [expr {[clock seconds] - $started}]
  puts $summary [format "runtime %d min %02d s" [expr {$seconds / 60}] [expr {$seconds % 60}]]
}
