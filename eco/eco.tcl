source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/backend_settings.tcl
source [file dirname [info script]]/../flow/backend_report.tcl
source $::env(PNR_HOOKS)

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set_thread_count $::env(ECO_THREADS)
set started [clock seconds]

# READ DESIGN
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $reports/eco.txt w]

# ECO PORTS
set moved_ports bin_*
set port_groups {
  "smp_* inputs"  {smp_valid smp_sos smp_stream* smp_data*}
  "bin_* outputs" {bin_valid bin_data* bin_rel* bin_stream* bin_index*}
  "bin_ready"     {bin_ready}
}
# The repair aims 0.1 ns past zero, because port slack moved by up to 35 ps once neighbouring sizes
# changed and their nets were rerouted.
set eco_setup_margin 0.1
set eco_hold_margin $routed_hold_margin
set filler_masters [concat $decap_cells $fill_cells]
set port_record [dict create]

proc usable {name} {
  global dont_use_cells
  foreach pattern $dont_use_cells {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

set buffer_masters {}
foreach lib_cell [get_lib_cells *] {
  if {[get_property $lib_cell is_buffer] && [usable [get_name $lib_cell]]} {
    lappend buffer_masters [get_name $lib_cell]
  }
}
set buffer_masters [lsort -unique $buffer_masters]

proc group_ports {patterns} {
  return [lsort -dictionary [lmap port [get_ports $patterns] {get_full_name $port}]]
}

# Worst slack of the paths that start or end at a port, or an empty string where none is timed.
proc port_slack {port delay scene} {
  set port_object [get_ports $port]
  set side [expr {[get_property $port_object direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port_object -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format %+.3f $slack]
}

# One line a group with the worst setup and hold slack at each corner, and one row a port in the table.
proc report_port_slack {summary title table} {
  global port_groups port_record
  puts $summary $title
  foreach {group patterns} $port_groups {
    set line [format "  %-14s" $group]
    foreach {check delay} {setup max hold min} {
      foreach scene {slow fast} {
        set worst ""
        foreach port [group_ports $patterns] {
          set slack [port_slack $port $delay $scene]
          dict set port_record $port $table $check $scene $slack
          if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
          }
        }
        append line [format "  %s %s %7s" $check [expr {$scene eq "slow" ? "ss" : "ff"}] [slack_text $worst]]
      }
    }
    puts $summary $line
  }
}

# Each corner's parasitics come from its own extraction, maximum RC at the slow corner and minimum
# at the fast one, as at the base's finish.
proc extract_corners {slow_spef fast_spef} {
  global rcx_rules rcx_rules_fast
  routed_extract [list -ext_model_file $rcx_rules_fast]
  write_spef $fast_spef
  routed_extract [list -ext_model_file $rcx_rules]
  write_spef $slow_spef
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
}

proc net_signature {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "none" : "[$wire getLength] [$wire length]"}]
}

proc destroy_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}

proc route_changed_nets {summary title reports name} {
  global route_bottom_layer route_top_layer
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $reports/${name}_drc.rpt -verbose 1
  set violations [llength [regexp -all -inline {violation type} [exec cat $reports/${name}_drc.rpt]]]
  puts $summary "$title: router violations $violations"
  return $violations
}

# BASE LAYOUT
# Every cell but fill and decap is recorded with its place, and every net with its wiring, so that
# the report can count what the ECO changed.
set base_cells [dict create]
set base_status [dict create]
set base_fillers {}
set base_placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $filler_masters $master] >= 0} {
    lappend base_fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  dict set base_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  dict set base_status [$inst getName] [$inst getPlacementStatus]
  if {![[$inst getMaster] isBlock] && $master ne $tap_master} {
    incr base_placed
  }
}
set base_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_wires [$net getName] [net_signature $net]
  }
}
puts $summary "base: $base_placed placed cells (fill, decap, taps and macros aside), [llength $base_fillers] fill and decap cells"

# SLACK BEFORE
read_spef -corner slow $::env(ECO_BASE_SPEF)
read_spef -corner fast $::env(ECO_BASE_SPEF_FAST)
report_port_slack $summary "ECO port slack on the base layout, ECO budgets" before

# NORTH-EDGE PIN ZONE
# The moved pins keep their counter-clockwise order around the die, so the south-most pin of the
# east edge becomes the east-most of the north edge, and they keep their pitch. The row is centred
# over the registers that drive the bin outputs.
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
proc perimeter_position {x y width height} {
  set distances [dict create south $y east [expr {$width - $x}] north [expr {$height - $y}] west $x]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  return [dict get [dict create south $x east [expr {$width + $y}] north [expr {2 * $width + $height - $x}] \
    west [expr {2 * $width + 2 * $height - $y}]] $edge]
}

set pins {}
foreach bterm [$block getBTerms] {
  if {![string match $moved_ports [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend pins [list $bterm [perimeter_position $x $y $die_width $die_height]]
}
set pins [lsort -integer -index 1 $pins]
set steps [lmap first [lrange $pins 0 end-1] second [lrange $pins 1 end] {
  expr {[lindex $second 1] - [lindex $first 1]}
}]
set pitch [lindex [lsort -integer $steps] [expr {[llength $steps] / 2}]]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each bin output is followed back through its buffers to the cell that drives it, normally the
# port register.
set register_x {}
foreach item $pins {
  set bterm [lindex $item 0]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [driver_of [$bterm getNet]]
  for {set depth 0} {$depth < 4 && $driver ne "NULL"
      && [lsearch -exact $buffer_masters [[$driver getMaster] getName]] >= 0} {incr depth} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    error "[$bterm getName] has no driver"
  }
  set box [$driver getBBox]
  lappend register_x [$box xMin] [$box xMax]
}
set span [expr {([llength $pins] - 1) * $pitch}]
set core [$block getCoreArea]
set east [expr {([tcl::mathfunc::min {*}$register_x] + [tcl::mathfunc::max {*}$register_x]) / 2 + $span / 2}]
set east [expr {min($east, [$core xMax] - $pitch)}]
set east [expr {max($east, [$core xMin] + $span + $pitch)}]

# The zone, the row and one pitch each side, 50 um deep, must hold no macro with its halo.
set zone [list [expr {$east - $span - $pitch}] [expr {$east + $pitch}]]
set zone_depth 50.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    if {[$box yMax] + $halo > $die_height - $zone_depth * $dbu && [$box xMin] - $halo < [lindex $zone 1] \
        && [$box xMax] + $halo > [lindex $zone 0]} {
      error "macro [$inst getName] reaches into the ECO pin zone"
    }
  }
}
puts $summary [format "pin zone: %d pins, pitch %.2f um, x %.1f to %.1f um on the north edge" [llength $pins] \
  [expr {double($pitch) / $dbu}] [expr {double([lindex $zone 0]) / $dbu}] [expr {double([lindex $zone 1]) / $dbu}]]

# MOVE PINS
global_route -start_incremental
set index 0
set pin_nets {}
foreach item $pins {
  set bterm [lindex $item 0]
  set x [expr {double($east - $index * $pitch) / $dbu}]
  place_pin -pin_name [$bterm getName] -layer $pin_layer_vertical -location [list $x [expr {double($die_height) / $dbu}]] \
    -force_to_die_boundary
  lappend pin_nets [$bterm getNet]
  incr index
}
set order [lmap item $pins {
  set box [[lindex [[lindex $item 0] getBPins] 0] getBBox]
  expr {-[$box xMin]}
}]
if {$order ne [lsort -integer $order] || [llength [lsort -unique $order]] != [llength $order]} {
  error "the moved pins lost their order along the north edge"
}
puts $summary "pin nets rerouted: [destroy_wires $pin_nets]"
route_changed_nets $summary "pins moved" $reports eco_pins

set pin_spef $results/pins_moved.spef
set pin_spef_fast $results/pins_moved_fast.spef
extract_corners $pin_spef $pin_spef_fast
report_port_slack $summary "ECO port slack with the pins moved" pins_moved

# PORT PATH REPAIR
# Cells on the worst setup path of each failing ECO port take another size of their own kind: a
# buffer any buffer, other cells the same cell at another drive. A size is kept only where it
# gains setup slack at the port, leaves no path through the cell worse in setup than the port, keeps
# hold at every path through it (fast corner) above the margin or no worse than before, and fits in
# place once fill and decap give way, so that no cell moves. Only sizes change, so the extracted
# wires stay valid while sizes are tried.
proc size_alternatives {master} {
  global buffer_masters
  if {[lsearch -exact $buffer_masters $master] >= 0} {
    return [lsearch -all -inline -not -exact $buffer_masters $master]
  }
  if {![regexp {^(.*_)\d+$} $master -> stem]} {
    return {}
  }
  set names {}
  foreach lib_cell [get_lib_cells */${stem}*] {
    set name [get_name $lib_cell]
    if {$name ne $master && [regexp {^\d+$} [string range $name [string length $stem] end]]
        && [usable $name] && [lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

# Worst setup (slow) and hold (fast) slack over the paths through a cell's outputs and, for a
# register, into its data inputs. A cell with no such path reads 1e9.
proc cell_slack {name} {
  global block
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set register [expr {[[[$block findInst $name] getMaster] findMTerm CLK] ne "NULL"}]
  set result {}
  foreach {delay scene} {max slow min fast} {
    set worst 1e9
    set ends [find_timing_paths -through $outputs -path_delay $delay -scenes $scene -group_path_count 20 \
      -endpoint_path_count 1]
    if {$register} {
      lappend ends {*}[find_timing_paths -to $inputs -path_delay $delay -scenes $scene -group_path_count 20 \
        -endpoint_path_count 1]
    }
    foreach path_end $ends {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    lappend result $worst
  }
  return $result
}

# Rows hold the boxes of every cell but fill and decap. A cell that needs a one-site gap (npc.2) is
# counted one site wider on each side.
set row_cells [dict create]
set site_dbu [expr {round($site_width * $dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $filler_masters $master] >= 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pad [expr {[lsearch -exact $spaced_cells $master] >= 0 ? $site_dbu : 0}]
  dict lappend row_cells [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
}

proc fits_in_place {inst master} {
  global row_cells block site_dbu spaced_cells
  set box [$inst getBBox]
  set width [[[ord::get_db] findMaster $master] getWidth]
  set x0 [$box xMin]
  set x1 [expr {$x0 + $width}]
  if {[lsearch -exact $spaced_cells $master] >= 0} {
    set x0 [expr {$x0 - $site_dbu}]
    set x1 [expr {$x1 + $site_dbu}]
  }
  if {$x1 > [[$block getCoreArea] xMax]} {
    return 0
  }
  foreach item [dict get $row_cells [$box yMin]] {
    lassign $item left right name
    if {$name ne [$inst getName] && $left < $x1 && $right > $x0} {
      return 0
    }
  }
  return 1
}

proc row_update {inst} {
  global row_cells site_dbu spaced_cells
  set box [$inst getBBox]
  set row [dict get $row_cells [$box yMin]]
  set row [lsearch -all -inline -not -index 2 -exact $row [$inst getName]]
  set pad [expr {[lsearch -exact $spaced_cells [[$inst getMaster] getName]] >= 0 ? $site_dbu : 0}]
  lappend row [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] [$inst getName]]
  dict set row_cells [$box yMin] $row
}

proc path_cells {port} {
  set port_object [get_ports $port]
  set side [expr {[get_property $port_object direction] eq "input" ? "-from" : "-to"}]
  set path_end [lindex [find_timing_paths $side $port_object -path_delay max -scenes slow -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

proc hold_or_none {port} {
  set slack [port_slack $port min fast]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# Of the sizes that pass, one that reaches the margin with the least loss of hold at the port is
# taken, and failing that the one with the most setup slack.
set resized [dict create]
set repair_rounds 3
foreach {group patterns} $port_groups {
  foreach port [group_ports $patterns] {
    for {set round 0} {$round < $repair_rounds} {incr round} {
      set port_setup [port_slack $port max slow]
      if {$port_setup eq "" || $port_setup >= $eco_setup_margin} {
        break
      }
      set gained 0
      foreach name [path_cells $port] {
        if {[port_slack $port max slow] >= $eco_setup_margin} {
          break
        }
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
          continue
        }
        set master [[$inst getMaster] getName]
        lassign [cell_slack $name] setup_before hold_before
        set hold_floor [expr {min($hold_before, $eco_hold_margin)}]
        set port_setup [port_slack $port max slow]
        set port_hold_floor [expr {min([hold_or_none $port], $eco_hold_margin)}]
        set best {}
        foreach candidate [size_alternatives $master] {
          if {![fits_in_place $inst $candidate]} {
            continue
          }
          replace_cell $name $candidate
          set setup [port_slack $port max slow]
          set port_hold [hold_or_none $port]
          lassign [cell_slack $name] cell_setup cell_hold
          replace_cell $name $master
          if {$setup <= $port_setup + 0.005 || $cell_setup < min($setup, $setup_before) - 1e-4
              || $cell_hold < $hold_floor || $port_hold < $port_hold_floor} {
            continue
          }
          set reaches [expr {$setup >= $eco_setup_margin}]
          set score [expr {$reaches ? $port_hold : $setup}]
          if {$best eq "" || $reaches > [lindex $best 1] || ($reaches == [lindex $best 1] && $score > [lindex $best 2])} {
            set best [list $candidate $reaches $score]
          }
        }
        if {$best ne ""} {
          replace_cell $name [lindex $best 0]
          row_update $inst
          if {![dict exists $resized $name]} {
            dict set resized $name $master
          }
          set gained 1
        }
      }
      if {!$gained} {
        break
      }
    }
  }
}

# The chosen sizes are made again inside an incremental routing session, which then reroutes the
# nets they touch.
set chosen [dict create]
set sizes [open $reports/eco_sizes.txt w]
dict for {name master} $resized {
  set final [[[$block findInst $name] getMaster] getName]
  if {$final ne $master} {
    dict set chosen $name $final
    puts $sizes "$name $master $final"
  }
  replace_cell $name $master
}
close $sizes
global_route -start_incremental
dict for {name final} $chosen {
  replace_cell $name $final
}
set resized $chosen
puts $summary "cells resized on ECO port paths: [dict size $resized]"

# LEGALIZE
# Fill and decap give way, unchanged cells are locked, and only resized cells may move.
foreach filler $base_fillers {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}
foreach inst [$block getInsts] {
  if {![dict exists $resized [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
set_placement_padding -masters $spaced_cells -left 0 -right 0
foreach inst [$block getInsts] {
  if {[dict exists $base_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $base_status [$inst getName]]
  }
}

set resized_nets {}
dict for {name master} $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend resized_nets [$iterm getNet]
    }
  }
}
puts $summary "nets of resized cells rerouted: [destroy_wires $resized_nets]"
route_changed_nets $summary "cells resized" $reports eco_resize

# ANTENNAS
set antenna_rounds 2
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
  global_route -start_incremental
  repair_antennas $antenna_diode -diode_only -ratio_margin $antenna_ratio_margin
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters $spaced_cells -left 1 -right 1
  detailed_placement
  set_placement_padding -masters $spaced_cells -left 0 -right 0
  foreach inst [$block getInsts] {
    if {[dict exists $base_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $base_status [$inst getName]]
    }
  }
  route_changed_nets $summary "antenna repair $round" $reports eco_antenna
}
puts $summary "antenna violations: [check_antennas -report_file $reports/eco_antenna.rpt]"

# FILL
# Base fill and decap cells return to their places wherever the ECO left the sites free, and the
# remaining gaps get new ones. A new decap cell that abuts an and2_0 gives way to fill cells, as at
# the base's finish.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]]} {
    lassign [dict get $base_cells [$inst getName]] master x y orient
    set box [$inst getBBox]
    if {$master eq [[$inst getMaster] getName] && $x == [$box xMin] && $y == [$box yMin]} {
      continue
    }
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $base_fillers {
  lassign $filler name master x y orient
  set width [[[ord::get_db] findMaster $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix eco_fill_ $filler_masters
set edges {}
foreach inst [$block getInsts] {
  if {[string match $npc_spaced_cell [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict set edges [list [$box xMin] [$box yMin]] 1
    dict set edges [list [$box xMax] [$box yMin]] 1
  }
}
set replaced 0
foreach inst [$block getInsts] {
  if {![string match eco_fill_* [$inst getName]] || [lsearch -exact $decap_cells [[$inst getMaster] getName]] < 0} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $edges [list [$box xMin] [$box yMin]]] || [dict exists $edges [list [$box xMax] [$box yMin]]]} {
    odb::dbInst_destroy $inst
    incr replaced
  }
}
filler_placement -prefix eco_fill_ $fill_cells
global_connect
check_placement
puts $summary "fill and decap cells: $restored of [llength $base_fillers] back in place, new decaps beside $npc_spaced_cell replaced: $replaced"

# CHECKS
routing_rule_check $reports/eco_final_drc.rpt
set violations [llength [regexp -all -inline {violation type} [exec cat $reports/eco_final_drc.rpt]]]
puts $summary "router violations: $violations"

# OUTPUTS
set name $::env(ECO_NAME)
write_db $results/$name.odb
write_def $results/$name.def
write_verilog -remove_cells $filler_masters $results/$name.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $results/${name}_supplies.v
extract_corners $results/$name.spef $results/${name}_fast.spef
file delete $pin_spef $pin_spef_fast

# SLACK AFTER
report_port_slack $summary "ECO port slack on the ECO layout, ECO budgets" after
report_corner_slack $summary "whole design, extracted"

# CHANGES
set added 0
set moved 0
set resized_final 0
set eco_placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $filler_masters $master] >= 0} {
    continue
  }
  if {![[$inst getMaster] isBlock] && $master ne $tap_master} {
    incr eco_placed
  }
  if {![dict exists $base_cells [$inst getName]]} {
    incr added
    continue
  }
  lassign [dict get $base_cells [$inst getName]] base_master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {$master ne $base_master} {
    incr resized_final
  }
}
set removed 0
foreach name [dict keys $base_cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $base_wires [$net getName]]
      || [dict get $base_wires [$net getName]] ne [net_signature $net])} {
    incr rerouted
  }
}
puts $summary "cells added: $added"
puts $summary "cells removed: $removed"
puts $summary "cells moved: $moved"
puts $summary "cells resized: $resized_final"
puts $summary "nets rerouted: $rerouted"
puts $summary [format "cells added, moved or resized: %.3f%% of the base's %d placed cells" \
  [expr {100.0 * ($added + $moved + $resized_final) / $base_placed}] $base_placed]

# PORT TABLE
set table [open $reports/eco_ports.txt w]
puts $table [format "%-14s %9s %9s %9s %9s %9s %9s" port "setup ss" "hold ff" "setup ss" "hold ff" "setup ss" "hold ff"]
puts $table [format "%-14s %19s %19s %19s" "" "base" "pins moved" "ECO"]
foreach {group patterns} $port_groups {
  foreach port [group_ports $patterns] {
    set line [format "%-14s" $port]
    foreach table_name {before pins_moved after} {
      foreach {check scene} {setup slow hold fast} {
        append line [format " %9s" [slack_text [dict get $port_record $port $table_name $check $scene]]]
      }
    }
    puts $table $line
  }
}
close $table

report_runtime $summary $started
close $summary
puts [exec cat $reports/eco.txt]
