source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl
source $::env(PNR_HOOKS)

set flow_dir [file dirname [info script]]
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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set summary [open $reports/4_mend.txt w]
set block [ord::get_db_block]
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set extract_args [list -ext_model_file $rcx_rules]

# SIGN-OFF'S EXTRACTION
# The routed layout is written out and extracted by OpenROAD at each corner, as the final stage
# and sign-off extract it.
proc read_final_extraction {name} {
  global results flow_dir
  write_def $results/$name.def
  set ::env(EXTRACT_DEF) $results/$name.def
  set ::env(FINAL_SPEFS) [list slow $results/${name}_slow.spef fast $results/${name}_fast.spef]
  foreach corner {slow fast} {
    set ::env(FINAL_CORNER) $corner
    exec {*}$::env(PNR_EXTRACT) $flow_dir/extract.tcl > $results/${name}_$corner.log 2>@1
    read_spef -corner $corner [dict get $::env(FINAL_SPEFS) $corner]
  }
}

# Pins over the slew limit at either corner, with scan_en and scan_mode free.
proc slew_violators {report} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  report_check_types -max_slew -violators > $report
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set pins {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

read_final_extraction 4_mend_start
report_corner_slack $summary "routed, extracted as sign-off extracts"
report_limit_violations $summary "routed, extracted as sign-off extracts" $reports/4_mend_limits_start.rpt

# CROWDED SPOTS
# The route stage's last hold step can leave shorts where it added cells: on one layout six shorts
# sat beside a macro's corner, where the router found more nets than tracks, and every later reroute
# there added more. The cells around each marker, other than fixed and clock cells, move out of it
# by the crowd margin, so that their pins spread and their nets are routed again.
set crowd_margin 6.0                  ;# um around a marker
routing_rule_check $reports/4_mend_drc_start.rpt
set dbu [$block getDefUnits]
set crowds {}
foreach {match x1 y1 x2 y2} [regexp -all -inline \
    {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} [exec cat $reports/4_mend_drc_start.rpt]] {
  lappend crowds [list [expr {round(($x1 - $crowd_margin) * $dbu)}] [expr {round(($y1 - $crowd_margin) * $dbu)}] \
    [expr {round(($x2 + $crowd_margin) * $dbu)}] [expr {round(($y2 + $crowd_margin) * $dbu)}]]
}
puts $summary "router markers on the routed layout: [llength $crowds]"
set moved 0
if {[llength $crowds] > 0} {
  routed_edits_begin
  set blockages {}
  set held_clocked {}
  foreach crowd $crowds {
    lassign $crowd x1 y1 x2 y2
    lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2
          || [$inst isFixed] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked} {
        $inst setPlacementStatus FIRM
        lappend held_clocked $inst
      } else {
        incr moved
      }
    }
  }
  set_placement_padding -masters $spaced_cells -left 1 -right 1
  detailed_placement
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held_clocked {
    $inst setPlacementStatus PLACED
  }
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after spreading crowded spots: [routed_finish]"
}
puts $summary "cells around router markers: $moved"

# KEPT DRIVERS
# A port buffer is dont_touch, and repair neither resizes it nor splits its net. Where its net still
# misses the slew limit (on one layout scan_mode's buffer at the south edge drove four loads spread
# over 730 x 540 um at 1.1 ns), a strong buffer goes beside it and takes every load, so that repair
# can size and split the new net.
set kept_driver_buffer sky130_fd_sc_hd__buf_16
set kept_drivers {}
foreach pin [slew_violators $reports/4_mend_slew_start.rpt] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![[$driver getInst] isDoNotTouch] || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  dict set kept_drivers [$net getName] $driver
}
routed_edits_begin
dict for {name driver} $kept_drivers {
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  set box [[$driver getInst] getBBox]
  set buffer [insert_buffer -load_pins $loads -buffer_cell $kept_driver_buffer \
    -location [list [expr {[$box xMax] / double([$block getDefUnits])}] \
                    [expr {[$box yMin] / double([$block getDefUnits])}]] \
    -buffer_name kept_driver -net_name kept_driver_net]
  puts $summary "kept driver [[$driver getInst] getName] on $name: [llength $loads] loads moved to\
    [get_full_name $buffer]"
}

# SLEW AND LOAD
# As in the route stage's scan enable rounds, both scan ports are free and the raw resets' paths
# through the synchronizers' bypass muxes are cut while the limits are mended.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {rst_n cfg_rst_n}]
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
unset_path_exceptions -from [get_ports {rst_n cfg_rst_n}]
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]
routed_edits_end $route_args $extract_args
puts $summary "markers and rings left after mending slew: [routed_finish]"
routed_extract $extract_args
report_corner_slack $summary "after mending slew, extracted"

# SETUP AND HOLD
# One round of routed repair takes the last setup misses, with hold repair on the ends under the
# route stage's margin.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < $routed_setup_margin || $hold_slack < 0.0} {
  routed_repair $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
    [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin] $route_args $extract_args
  puts $summary "markers and rings left after routed repair: [routed_finish]"
  routed_extract $extract_args
  report_corner_slack $summary "after routed repair, extracted"
} else {
  puts $summary "routed repair skipped: setup and hold are met at both corners"
}

# ANTENNAS
# Cells added after the route stage's antenna repair can leave a long wire on a gate. Each gate
# that the check names gets a diode beside it.
check_antennas -report_file $reports/4_mend_antenna_start.rpt
set gates {}
set pin ""
set stream [open $reports/4_mend_antenna_start.rpt]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    continue
  }
  if {[string match *VIOLATED* $line] && $pin ne ""} {
    lappend gates $pin
  }
}
close $stream
set gates [lsort -unique $gates]
if {[llength $gates] > 0} {
  routed_edits_begin
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set index 0
  foreach gate $gates {
    set iterm [$block findITerm $gate]
    set box [[$iterm getInst] getBBox]
    set diode [odb::dbInst_create $block $diode_master mend_antenna_$index]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect [$iterm getNet]
    incr index
  }
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after antenna diodes: [routed_finish]"
}
puts $summary "gates given antenna diodes: [llength $gates]"
puts $summary "antenna violations after mending: [check_antennas -report_file $reports/4_mend_antenna.rpt]"

# SETUP ON SIGN-OFF'S EXTRACTION
# Routed repair reads the router's own extraction, which read run 122's last end (a pulse_det
# adder into metric_x) at -0.387 ns where sign-off's read -0.161 ns, and it stopped there. Ends
# still short on sign-off's extraction are sized with that extraction loaded, without buffers, so
# only the sized cells' nets are routed again.
set sizing_passes 2
read_final_extraction 4_mend_repaired
report_corner_slack $summary "repaired, extracted as sign-off extracts"
for {set pass 1} {$pass <= $sizing_passes && [sta::worst_slack_cmd max] < $routed_setup_margin} {incr pass} {
  routed_edits_begin
  repair_timing -setup -setup_margin $routed_setup_margin -skip_buffering
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after sizing on sign-off's extraction $pass: [routed_finish]"
  read_final_extraction 4_mend_sized
  report_corner_slack $summary "after sizing on sign-off's extraction $pass, extracted as sign-off extracts"
}

# RESULT
write_db $results/4_mend.odb
read_final_extraction 4_mend_end
report_corner_slack $summary "mended, extracted as sign-off extracts"
report_limit_violations $summary "mended, extracted as sign-off extracts" $reports/4_mend_limits.rpt
source $flow_dir/spares.tcl
puts $summary [spare_check $block $results/2_place_spares.txt]
report_runtime $summary $started
close $summary
puts [exec cat $reports/4_mend.txt]
