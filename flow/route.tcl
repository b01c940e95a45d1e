source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl
source $::env(PNR_HOOKS)

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)
set started [clock seconds]

# READ DESIGN
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $results/3_cts.odb
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set summary [open $reports/4_route.txt w]

# SRAM ANTENNA VALUES
# The macros came into the database from the kit's LEFs, which state no antenna values. The gate
# areas of the run-time copies go onto their pins before any antenna repair.
set antenna_pins 0
foreach lef $::env(PNR_SRAM_LEFS) {
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
      set master [[ord::get_db] findMaster $name]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
      [[$master findMTerm $pin] createDefaultAntennaModel] addGateAreaEntry $area
      incr antenna_pins
    }
  }
  close $stream
}
puts $summary "SRAM input pins with an antenna gate area: $antenna_pins"

# GLOBAL ROUTING
# Capacity cuts are set only here, because the placer reads them too and would inflate cells.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed routing starts only from a global route that the router could finish. Otherwise the
# stage stops with the congested gcells in the report and a database to look at them in. The cuts
# keep tracks in hand for detailed routing. Where routes take some of these, every gcell edge still
# has free tracks, so the router counts no overflow. The tracks taken are written down.
proc route_globally {summary results reports started} {
  if {[catch {global_route -congestion_report_file $reports/4_route_congestion.rpt} message]} {
    set gcells [llength [regexp -all -inline {violation type} [exec cat $reports/4_route_congestion.rpt]]]
    puts $summary "global routing overflows in $gcells gcells: $message"
    write_db $results/4_route_congested.odb
    report_runtime $summary $started
    close $summary
    error "global routing overflows, see $reports/4_route_congestion.rpt"
  }
  set excess 0
  set gcells 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} \
      [exec cat $reports/4_route_congestion.rpt]] {
    incr excess [expr {max(0, $usage - $capacity)}]
    incr gcells
  }
  puts $summary "global routing overflow: 0, tracks over the cut capacity: $excess in $gcells gcells"
}

route_globally $summary $results $reports $started
estimate_parasitics -global_routing
report_corner_slack $summary "after global routing, global route parasitics"
report_limit_violations $summary "after global routing" $reports/4_route_limits_global.rpt

# DESIGN REPAIR ON GLOBAL ROUTES
# Nets that cross a row of macros detour through the gaps beside them, up to four times their
# span. Left to routed repair, such nets reached 2.8 ns of slew on one layout, and the round that
# buffered them lost setup and was undone. Slew and load are mended here, on the routes as found,
# with a margin for the difference between these estimates and the extracted wires.
repair_design -slew_margin $global_route_slew_margin -cap_margin $global_route_cap_margin
report_limit_violations $summary "after design repair on global routes" $reports/4_route_limits_repaired.rpt

# REPAIR ON GLOBAL ROUTES
# Repair after the tree saw placement parasitics, which miss the detours of the routes through the
# gaps beside the macros. Repaired here, one layout left detailed routing at -0.61 ns in place of
# -1.70 ns, and routed repair closed it to -0.03 ns. Hold repair pads only the ends under the margin
# (routed_hold_margin in the settings). Setup is repaired by sizing first: let buffer from the start,
# the repair on trial run 80 inserted 3,373 buffers (0.8% of the free core area) where sizing
# alone reached +0.07 ns on the same database (trial run 84).
repair_timing -setup -setup_margin $setup_margin -skip_buffering
repair_timing -setup -setup_margin $setup_margin
missed_hold_repair $routed_hold_margin
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
route_globally $summary $results $reports $started
estimate_parasitics -global_routing
report_corner_slack $summary "after repair on global routes, global route parasitics"

# ANTENNA REPAIR
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin
check_placement
puts $summary "antenna violations on global routes after repair: [check_antennas]"

# DETAILED ROUTING
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $reports/4_route_drc.rpt -verbose 1
set violations [llength [regexp -all -inline {violation type} [exec cat $reports/4_route_drc.rpt]]]
puts $summary "router violations after detailed routing: $violations"

# The router can leave a ring of wire on a net, which the wiring check counts as a fault.
puts $summary "markers and rings left after mending: [routed_finish]"
puts $summary "antenna violations after detailed routing: [check_antennas -report_file $reports/4_route_antenna.rpt]"

# Extraction drops the router's patches, so the routed database is written ahead of it.
write_db $results/4_route.odb

# ROUTED TIMING
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set extract_args [list -ext_model_file $rcx_rules]
routed_extract $extract_args
report_corner_slack $summary "after detailed routing, extracted"

# CLOCK NET SLEW
# The router can take a clock net far round a crowded gap (3,376 um of wire for an 815 um span on one
# layout), and the loads at its far end then miss the slew limit, which no repair mends on a clock
# net. Such loads get a clock buffer of their own halfway from the driver and are routed again.
array set slow_loads {}
foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name =~ *__clk*"] -filter "direction == input"] \
    [all_registers -clock_pins]] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] eq "CLOCK" && max([$pin slew rise max], [$pin slew fall max]) > $routed_clock_slew_limit * 1e-9} {
    lappend slow_loads([$net getName]) $pin
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
if {[array size slow_loads] > 0} {
  routed_edits_begin
  foreach net [lsort [array names slow_loads]] {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] x y
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $slow_loads($net) {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set count [llength $slow_loads($net)]
    set middle [list [expr {($x + $sum_x / $count) / 2.0 / $dbu}] [expr {($y + $sum_y / $count) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $routed_clock_slew_buffer -load_pins $slow_loads($net) -location $middle \
      -buffer_name clkbuf_slew -net_name clknet_slew
    puts $summary "clock net $net: $count loads over [format %.2f $routed_clock_slew_limit] ns get a buffer at $middle um"
  }
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after buffering slow clock nets: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
  report_corner_slack $summary "after buffering slow clock nets, extracted"
}
puts $summary "clock nets with loads over the slew limit after routing: [array size slow_loads]"

# ROUTED TAP BALANCE
# The taps are balanced on placement estimates in the tree stage, and routing then makes them later
# by 0.11 to 0.52 ns at the slow corner, by 0.29 ns on average and with 0.09 ns of standard
# deviation from tap to tap (trial run 50). The shift is not random: the taps in and around channel
# C-D, where the trunks share a crowded channel, come 0.15 to 0.2 ns later than the rest, so the
# core registers spread by 0.51 ns where each tap's own registers spread by 0.06 ns at most. So
# the taps are balanced again on the routed, extracted tree: each core tap whose registers arrive
# earlier than the latest tap's by more than half a padding buffer gets as many padding buffers
# ahead of it as fit, and is routed again. A second round takes what the first left.
proc core_tap_sinks {{patterns {clkbuf_tap_core_* clkbuf_tap_gate*}}} {
  set taps [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      continue
    }
    set sinks {}
    set frontier [list [[$inst findITerm X] getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set output [[$iterm getInst] findITerm X]
          if {[string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]] && $output ne "NULL" &&
              [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [sta::db_to_sta_pin $iterm]
          }
        }
      }
      set frontier $next
    }
    dict set taps $inst $sinks
  }
  return $taps
}

proc tap_means {taps} {
  set means [dict create]
  dict for {inst pins} $taps {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set means $inst [expr {$sum / max(1, [llength $pins])}]
  }
  return $means
}

set routed_taps [core_tap_sinks]
for {set round 1} {$round <= $routed_tap_rounds} {incr round} {
  set means [tap_means $routed_taps]
  set latest 0.0
  set earliest 1e9
  dict for {inst mean} $means {
    set latest [expr {max($latest, $mean)}]
    set earliest [expr {min($earliest, $mean)}]
  }
  set padded 0
  set added 0
  routed_edits_begin
  dict for {inst mean} $means {
    set stages [expr {int(floor(($latest - $mean) / $routed_tap_pad_delay + 0.5))}]
    if {$stages <= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set name [$inst getName]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins [get_pins $name/A] -buffer_cell $pad_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_rpad -net_name clknet_rpad
      incr added
    }
    incr padded
  }
  puts $summary [format "routed tap balance %d: %d taps from %.3f to %.3f ns at ss; %d taps get %d padding buffers" \
    $round [dict size $means] $earliest $latest $padded $added]
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after routed tap balance $round: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
  report_corner_slack $summary "after routed tap balance $round, extracted"
  if {$added == 0} {
    break
  }
}
set means [tap_means $routed_taps]
set latest 0.0
set earliest 1e9
dict for {inst mean} $means {
  set latest [expr {max($latest, $mean)}]
  set earliest [expr {min($earliest, $mean)}]
}
puts $summary [format "core taps after the routed balance: %.3f to %.3f ns at ss" $earliest $latest]

# PORT TAPS AFTER ROUTING
# A port tap whose trunk net got a slew buffer above comes that much later: on trial runs 64 and 65
# the routed detour of one west trunk net and its buffer took four west port registers to 3.04 and
# 3.07 ns at ss, against 2.40 to 2.72 ns for the others and the plan's 2.9 ns. Such a tap gives back as many
# of the padding buffers ahead of it as it is later than its side's median tap by, to the nearest
# padding buffer, and the changed nets are routed again.
set port_taps [core_tap_sinks {clkbuf_tap_west_* clkbuf_tap_east_*}]
set port_means [tap_means $port_taps]
set trimmed {}
foreach side {west east} {
  set side_means {}
  dict for {inst mean} $port_means {
    if {[string match clkbuf_tap_${side}_* [$inst getName]]} {
      lappend side_means $mean
    }
  }
  if {[llength $side_means] == 0} {
    continue
  }
  set side_means [lsort -real $side_means]
  set median [lindex $side_means [expr {[llength $side_means] / 2}]]
  dict for {inst mean} $port_means {
    if {![string match clkbuf_tap_${side}_* [$inst getName]]} {
      continue
    }
    set stages [expr {int(floor(($mean - $median) / $routed_tap_pad_delay + 0.5))}]
    set pads {}
    set load $inst
    while {[llength $pads] < $stages} {
      set net [[$load findITerm A] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf_pad_* [$driver getName]]} {
        break
      }
      lappend pads [$driver getName]
      set load $driver
    }
    if {[llength $pads] > 0} {
      lappend trimmed {*}$pads
      puts $summary [format "port tap %s: %.3f ns at ss against its side's median %.3f ns; %d padding buffers taken out" \
        [$inst getName] $mean $median [llength $pads]]
    }
  }
}
if {[llength $trimmed] > 0} {
  routed_edits_begin
  foreach name $trimmed {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
  remove_buffers {*}$trimmed
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after trimming port taps: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
  report_corner_slack $summary "after trimming port taps, extracted"
}
puts $summary "padding buffers taken out ahead of late port taps: [llength $trimmed]"

# The register-port clock is brought to the core registers' mean on the routed tree in the same way,
# by padding buffers at its own root: the tree stage leaves it $cfg_clock_early early on estimates,
# and the routed balance makes the core later by about 0.4 ns (trial run 51: cfg_clk 0.32 ns
# ahead of the core at the slow corner, against an aim of 0.3 ns).
set core_sum 0.0
set core_count 0
dict for {inst pins} $routed_taps {
  foreach pin $pins {
    set core_sum [expr {$core_sum + [get_property $pin arrival_max_rise]}]
    incr core_count
  }
}
set core_mean [expr {$core_sum / max(1, $core_count)}]
set cfg_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "cfg_clk"} {
    lappend cfg_pins $pin
  }
}
set cfg_sum 0.0
foreach pin $cfg_pins {
  set cfg_sum [expr {$cfg_sum + [get_property $pin arrival_max_rise]}]
}
set cfg_mean [expr {$cfg_sum / max(1, [llength $cfg_pins])}]
set stages [expr {int(floor(($core_mean - $cfg_mean) / $routed_tap_pad_delay + 0.5))}]
if {$stages > 0} {
  set root [lindex [get_pins -of_objects [get_cells clkbuf_0_cfg_clk] -filter "direction == input"] 0]
  lassign [[[sta::sta_to_db_pin $root] getInst] getLocation] x y
  routed_edits_begin
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -load_pins [get_pins clkbuf_0_cfg_clk/A] -buffer_cell $pad_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_rpad_cfg -net_name clknet_rpad_cfg
  }
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after the register-port clock's routed balance: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
}
set cfg_sum 0.0
foreach pin $cfg_pins {
  set cfg_sum [expr {$cfg_sum + [get_property $pin arrival_max_rise]}]
}
puts $summary [format "register-port clock: %d padding buffers at its root; its registers at %.3f ns, the core's mean %.3f ns at ss" \
  [expr {max(0, $stages)}] [expr {$cfg_sum / max(1, [llength $cfg_pins])}] $core_mean]

# Routed repair undoes a round that loses more than it gains, and stops there. A second call starts
# again from the kept rounds: on one layout the first call ended at -0.027 ns and the second reached
# +0.061 ns in one round. Its hold repair pads only the ends under the margin: on run 52, which let
# it pad the others too, four ends were under it and it added 2,005 hold buffers, taking the worst
# end from +0.043 to +0.102 ns.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack >= $routed_setup_margin && $hold_slack >= 0.0} {
  puts $summary "routed repair skipped: setup and hold are met at both corners"
}
for {set pass 1} {$pass <= $routed_repair_passes && ($setup_slack < $routed_setup_margin || $hold_slack < 0.0)} \
    {incr pass} {
  routed_repair $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
    [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin] $route_args $extract_args
  puts $summary "markers and rings left after mending the repaired routes: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
  report_corner_slack $summary "after routed repair $pass, extracted"
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
}

# SLEW MARGIN
# Sign-off extracts with another engine, which reads some long nets heavier than this one, and pins
# at 0.65 ns of slew here read up to 0.76 ns there against the 0.75 ns limit. Slew is mended once
# with a wider margin, and only the nets that changed are routed again. Nets on paths within
# $margin_kept_slack of failing keep their buffering, since a wider margin in routed repair itself
# cost 0.4 ns of setup on one layout.
set kept_nets {}
foreach path_end [find_timing_paths -path_delay max -slack_max $margin_kept_slack -group_path_count 100000 \
    -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    lappend kept_nets [get_nets -quiet -of_objects $pin]
  }
}
set kept_nets [lsort -unique [concat {*}$kept_nets]]
set_dont_touch $kept_nets
routed_edits_begin
repair_design -slew_margin $extraction_slew_margin -cap_margin $routed_cap_margin
routed_edits_end $route_args $extract_args
unset_dont_touch $kept_nets
puts $summary "nets kept from mending slew with a margin: [llength $kept_nets]"
puts $summary "markers and rings left after mending slew with a margin: [routed_finish]"
write_db $results/4_route.odb
routed_extract $extract_args
report_corner_slack $summary "after mending slew with a margin, extracted"

# HOLD BUFFERS ON SETUP ENDS
# Hold repair after routing can pad a path beyond what the fast corner needs: on one layout a scan
# input kept 0.40 ns of hold slack behind two hold buffers while setup missed by 2 ps. On each path
# short of the setup margin, the slowest hold buffer whose fast delay the hold slack after it can
# spare with the hold margin left goes. One a path at most, since the others may be needed as
# repeaters: taking two on one path let its wire's slew pass the limit.
# A path from an input port is mended on the delay cells behind the port instead, which the tree
# stage sizes on placement estimates and remove_buffers refuses (RSZ-0097). They step down
# $input_delay_sizes, each time by the step that keeps the most hold, until the path meets the
# setup margin or no step keeps the input hold margin, and keep their dont_touch so that no later
# repair changes them.
proc output_slack {cell kind} {
  set pin [get_pins $cell/X]
  return [expr {min([$pin slack rise $kind], [$pin slack fall $kind]) * 1e9}]
}

set surplus {}
set input_paths [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $routed_setup_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  set best ""
  set best_gain 0.0
  set delay_cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $cell]
    if {[string match input_hold* $name] &&
        [lsearch -exact [lrange $input_delay_sizes 0 end-1] [get_property $cell ref_name]] >= 0} {
      lappend delay_cells $name
    }
    if {![string match hold* $name]} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set delay [expr {max([$pin arrival rise min] - [$input arrival rise min], [$pin arrival fall min] - [$input arrival fall min])}]
    set hold_slack [expr {min([$pin slack rise min], [$pin slack fall min])}]
    set gain [expr {[$pin arrival rise max] - [$input arrival rise max]}]
    if {$hold_slack - $delay >= $routed_hold_margin * 1e-9 && $gain > $best_gain} {
      set best $name
      set best_gain $gain
    }
  }
  if {[llength $delay_cells] > 0} {
    dict set input_paths [get_full_name [get_property $path_end startpoint]] $delay_cells
  } elseif {$best ne ""} {
    lappend surplus $best
  }
}
set surplus [lsort -unique $surplus]
set resized {}

if {[llength $surplus] > 0 || [dict size $input_paths] > 0} {
  routed_edits_begin

  # Input delay cells
  dict for {port cells} $input_paths {
    set last [lindex $cells end]
    set setup_before [output_slack $last max]
    set hold_before [output_slack $last min]
    set old_masters [dict create]
    foreach name $cells {
      dict set old_masters $name [get_property [get_cells $name] ref_name]
      [[ord::get_db_block] findInst $name] setDoNotTouch 0
    }
    while {[output_slack $last max] < $routed_setup_margin} {
      set step ""
      set step_hold 0.0
      foreach name $cells {
        set size [lsearch -exact $input_delay_sizes [get_property [get_cells $name] ref_name]]
        if {$size < 0 || $size == [llength $input_delay_sizes] - 1} {
          continue
        }
        replace_cell $name [lindex $input_delay_sizes [expr {$size + 1}]]
        set hold [output_slack $last min]
        replace_cell $name [lindex $input_delay_sizes $size]
        if {$hold >= $input_hold_margin && ($step eq "" || $hold > $step_hold)} {
          set step [list $name [lindex $input_delay_sizes [expr {$size + 1}]]]
          set step_hold $hold
        }
      }
      if {$step eq ""} {
        break
      }
      replace_cell {*}$step
    }
    foreach name $cells {
      [[ord::get_db_block] findInst $name] setDoNotTouch 1
      set old_master [dict get $old_masters $name]
      set new_master [get_property [get_cells $name] ref_name]
      if {$new_master ne $old_master} {
        lappend resized [list $name $port $old_master $new_master $last $setup_before $hold_before]
      }
    }
  }

  # Hold buffers
  foreach name $surplus {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
  }
  if {[llength $surplus] > 0} {
    remove_buffers {*}$surplus
  }

  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after the surplus hold step: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
  report_corner_slack $summary "after the surplus hold step, extracted"
  foreach change $resized {
    lassign $change name port old_master new_master last setup_before hold_before
    puts $summary [format "input delay cell %s on %s: %s to %s; setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
      $name $port [string map {sky130_fd_sc_hd__ ""} $old_master] [string map {sky130_fd_sc_hd__ ""} $new_master] \
      $setup_before [output_slack $last max] $hold_before [output_slack $last min]]
  }
}
puts $summary "surplus hold buffers taken from paths short of the setup margin: [llength $surplus]"
puts $summary "input ports short of the setup margin: [dict size $input_paths], delay cells resized: [llength $resized]"

# SHIFT MODE HOLD
# The functional SDC cuts hold between clk and cfg_clk, which the tester drives in phase in shift
# mode. The crossing into the register port's synchronizers then missed hold by 17 ps at ss in
# sign-off's shift mode on one layout, so hold is repaired once more under the shift SDC. The
# functional bounds of set_max_delay stay loaded in this session, so its setup figures are not read
# as shift mode's, and functional timing is read again after it. The limits of the nets it touched
# are mended with those of the scan enable tree below.
read_sdc $::env(PNR_SHIFT_SDC)
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_propagated_clock [all_clocks]
routed_repair 1 0.0 $routed_hold_margin {} $route_args $extract_args
puts $summary "markers and rings left after shift mode hold repair: [routed_finish]"
report_corner_slack $summary "shift mode, after its hold repair, extracted"
# The shift SDC's case analysis and port delays on ports that the functional SDC leaves free go
# before that SDC is read again.
unset_case_analysis [get_ports {rst_n cfg_rst_n}]
unset_input_delay -clock [get_clocks clk] [get_ports {rst_n cfg_rst_n scan_en scan_mode}]
unset_output_delay -clock [get_clocks clk] [get_ports scan_out*]
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]
write_db $results/4_route.odb
routed_extract $extract_args
report_corner_slack $summary "functional mode again, extracted"

# LIMITS AND THE SCAN ENABLE TREE
# The scan enable and scan mode are constants under the functional SDC, so neither repair sees the
# slew on their nets, which sign-off reads in every mode. The scan enable's trunk wires span the
# die. Once timing is repaired, up to three rounds mend the limits with both ports free and the
# fanout trees' buffers released from placement's keep. Hold is left alone, because with scan_en
# free the timer would also ask for hold delay on the chains' own hops. The rounds go on while a pin
# reads over $scan_tree_slew_aim here: counted against the limit itself, trial run 50 stopped with
# none over and sign-off's extraction then read two scan enable buffers' inputs at 0.77 ns.
report_limit_violations $summary "after routed repair" $reports/4_route_limits_routed.rpt
set over_limits [report_limit_violations $summary "after routed repair" $reports/4_route_limits_margin.rpt \
  $scan_tree_slew_aim]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fanout_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
for {set pass 1} {$pass <= $scan_tree_passes && $over_limits > 0} {incr pass} {
  # With scan_mode free the raw resets reach every register through the synchronizers' bypass
  # muxes, which happens only in shift mode. Those paths are cut while the limits are mended, or
  # their recovery misses (2 ns on one layout) would undo every round.
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -from [get_ports {rst_n cfg_rst_n}]
  routed_repair 1 0.0 {} [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin] \
    $route_args $extract_args
  unset_path_exceptions -from [get_ports {rst_n cfg_rst_n}]
  read_sdc $::env(PNR_FUNC_SDC)
  set_propagated_clock [all_clocks]
  puts $summary "markers and rings left after mending the scan enable tree: [routed_finish]"
  write_db $results/4_route.odb
  routed_extract $extract_args
  report_corner_slack $summary "after mending the scan enable tree $pass, extracted"
  report_limit_violations $summary "after mending the scan enable tree $pass" $reports/4_route_limits_routed.rpt
  set over_limits [report_limit_violations $summary "after mending the scan enable tree $pass" \
    $reports/4_route_limits_margin.rpt $scan_tree_slew_aim]
}

# HOLD ON THE FINAL EXTRACTION
# This stage's extraction reads some long data paths slower than sign-off's: on trial runs 80 and 84
# the path from ew_addr[2] to u_est_ram3's address met hold by 0.16 ns here and missed it by 0.02 ns
# on the final extraction. The routed layout is extracted here as sign-off extracts, and each end under
# $final_hold_margin at the fast corner gets delay cells ahead of its pin, as far as its setup at the
# slow corner can spare them.
write_def $results/4_route_hold.def
set ::env(EXTRACT_DEF) $results/4_route_hold.def
set ::env(FINAL_SPEFS) [list slow $results/4_route_hold_slow.spef fast $results/4_route_hold_fast.spef]
foreach corner {slow fast} {
  set ::env(FINAL_CORNER) $corner
  exec {*}$::env(PNR_EXTRACT) [file dirname [info script]]/extract.tcl > $results/4_route_hold_$corner.log 2>@1
  read_spef -corner $corner [dict get $::env(FINAL_SPEFS) $corner]
}
report_corner_slack $summary "routed, extracted as sign-off extracts"
set held {}
routed_edits_begin
foreach path_end [find_timing_paths -path_delay min -slack_max $final_hold_margin -group_path_count 1000 \
    -endpoint_path_count 1] {
  # The delay goes ahead of the last input on the path whose net and cell repair may change: the
  # SRAM address inverters and their nets are held.
  set pin ""
  foreach candidate [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $candidate]
    if {$iterm ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      break
    }
    if {$iterm ne "NULL" && [$iterm isInputSignal] && ![[$iterm getNet] isDoNotTouch]
        && ([[[$iterm getInst] getMaster] isBlock] || ![[$iterm getInst] isDoNotTouch])} {
      set pin $candidate
      break
    }
  }
  set name [get_full_name [$path_end pin]]
  set hold [get_property $path_end slack]
  if {$pin eq ""} {
    puts $summary [format "final hold: %s %.3f ns, no pin on its path takes a delay cell" $name $hold]
    continue
  }
  set setup [expr {min([$pin slack rise max], [$pin slack fall max]) * 1e9}]
  set added 0.0
  set cells {}
  while {$hold + $added < $final_hold_margin} {
    set cell [expr {$final_hold_margin - $hold - $added > $short_delay_fast ? $long_delay_cell : $short_delay_cell}]
    set fast_delay [expr {$cell eq $long_delay_cell ? $long_delay_fast : $short_delay_fast}]
    if {$setup - $slow_to_fast * ($added + $fast_delay) < $routed_setup_margin} {
      break
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend cells [insert_buffer -load_pins [list $pin] -buffer_cell $cell \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name final_hold -net_name final_hold_net]
    set added [expr {$added + $fast_delay}]
  }
  if {[llength $cells] > 0} {
    set_dont_touch $cells
    lappend held $name
  }
  puts $summary [format "final hold: %s %.3f ns, setup %.3f ns, %d delay cells ahead of %s" $name $hold $setup \
    [llength $cells] [get_full_name $pin]]
}
routed_edits_end $route_args $extract_args
puts $summary "markers and rings left after hold on the final extraction: [routed_finish]"
puts $summary "ends given delay cells on the final extraction: [llength $held]"
write_db $results/4_route.odb
routed_extract $extract_args
report_corner_slack $summary "after hold on the final extraction, extracted"

# REPORTS
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow -format full_clock_expanded \
  > $reports/4_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast -format full_clock_expanded \
  > $reports/4_route_hold.rpt
report_clock_skew -setup -digits 3 > $reports/4_route_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/4_route_skew.rpt
report_design_area
source [file dirname [info script]]/spares.tcl
puts $summary [spare_check [ord::get_db_block] $results/2_place_spares.txt]
report_runtime $summary $started
close $summary
puts [exec cat $reports/4_route.txt]
