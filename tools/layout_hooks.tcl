# CLOCK TREE
# The bounds on skew and slew are options of laypnr's tree builder.
proc bounded_clock_tree {max_skew max_slew options} {
  clock_tree_synthesis {*}$options -max_skew $max_skew -max_slew $max_slew
}

# ROUTED EDITS
# follow_edits opens an incremental session before the netlist changes, and its second call places
# and routes what changed and extracts again. global_route -end_incremental closes the session.
proc routed_edits_begin {} {
  follow_edits
}

proc routed_edits_end {route_args extract_args} {
  follow_edits -detailed -route_args $route_args -extract_args $extract_args
  global_route -end_incremental
}

# ROUTED REPAIR
# An empty hold margin leaves hold alone, and empty design options leave slew and load alone. Hold
# repair pads only the ends that miss the margin.
proc routed_repair {rounds setup_margin hold_margin design_args route_args extract_args} {
  set options [list -rounds $rounds -setup_margin $setup_margin]
  if {$hold_margin eq ""} {
    lappend options -skip_hold
  } else {
    lappend options -hold_margin $hold_margin -hold_args [list -hold_missed_only]
  }
  if {[llength $design_args] == 0} {
    lappend options -skip_design
  } else {
    lappend options -design_args $design_args
  }
  repair_routed_timing {*}$options -extract_args $extract_args -route_args $route_args
}

proc missed_hold_repair {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ROUTE CLEAN-UP
# finish_route returns the markers and rings of wire that it could not mend.
proc routed_finish {} {
  return [finish_route]
}

proc routed_extract {extract_args} {
  extract_parasitics -for_timing {*}$extract_args
}

# FINAL CHECKS
proc wiring_faults {} {
  return [check_wiring]
}

proc routing_rule_check {report} {
  detailed_route -check_only -output_drc $report
}

# PATCH ROUTING
# A metal-only fix may add no cell, so the router cures antenna violations on its nets with metal
# bridges alone.
proc patch_route {report args} {
  detailed_route {*}$args -bridge_antennas -output_drc $report
}
