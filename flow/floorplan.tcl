source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/units.tcl

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
file mkdir $results $reports
set_thread_count $::env(PNR_THREADS)

# READ DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_verilog $::env(PNR_NETLIST)
link_design $::env(PNR_TOP)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap {value pitch} { return [expr {floor($value / $pitch + 1e-6) * $pitch}] }

# MEASURED AREA
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
set west_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set extra 0.0
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set extra [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]] - $area}]
  }
  set cell_area [expr {$cell_area + $area}]
  set scan_area [expr {$scan_area + $extra}]
  set cell_size($inst) [expr {$area + $extra}]
}

# UNIT AREAS
set unit_of [cell_units $block]
foreach inst [array names cell_size] {
  set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "unassigned"}]
  if {![info exists unit_area($unit)]} {
    set unit_area($unit) 0.0
  }
  set unit_area($unit) [expr {$unit_area($unit) + $cell_size($inst)}]
}
foreach unit $west_units {
  if {![info exists unit_area($unit)]} {
    error "west unit $unit has no cells in the netlist"
  }
  set west_area [expr {$west_area + $unit_area($unit)}]
}

# Taps take one site every two tap distances of every row, so they are counted as a share of the row area.
set tap_width [um [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share [expr {$tap_width / (2.0 * $tap_distance)}]
set free_util [expr {$std_cell_utilization * (1.0 - $tap_share)}]

set logic_area [expr {($cell_area + $scan_area) / $free_util}]
set core_area [expr {$macro_area + $logic_area}]

# DIE SIZE
set slot_width 0.0
set slot_height 0.0
foreach name $sram_masters {
  set master [[ord::get_db] findMaster $name]
  set slot_width [expr {max($slot_width, [um [$master getWidth]])}]
  set slot_height [expr {max($slot_height, [um [$master getHeight]])}]
}

# The core starts on the row grid. Row D sits less than a row above it, so that its top edge, and
# through the gap rule below every macro top edge, lies at the chosen phase above a gcell line.
set y0 [expr {ceil($core_margin_y / $row_height - 1e-6) * $row_height}]
set row_d_shift [expr {fmod($macro_top_phase - $y0 - $slot_height, $gcell_pitch)}]
set row_d_shift [expr {fmod($row_d_shift + 2 * $gcell_pitch, $gcell_pitch)}]
if {$row_d_shift >= $row_height} {
  error "row D would stand [format %.2f $row_d_shift] um above the core edge"
}

# Every gap between macro rows is a whole number of gcells plus this offset.
set gap_phase [expr {fmod(-$slot_height, $gcell_pitch)}]
set gap_phase [expr {$gap_phase < 0 ? $gap_phase + $gcell_pitch : $gap_phase}]

# The core height solves W H = core area with (W + 2 mx) = aspect (H + 2 my). From there whole gcells
# are added to the channels until the snapped outline holds the area.
set margin_y [expr {$y0 + $core_margin_y}]
set b [expr {2.0 * $die_aspect * $margin_y - 2.0 * $core_margin_x}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $core_area)) / (2.0 * $die_aspect)}]
set gcells [expr {int(floor(($core_height - 4 * $slot_height - 3 * $gap_phase) / $gcell_pitch))}]
while {1} {
  set channel_ab_gcells [expr {($gcells - $back_to_back_gcells + 1) / 2}]
  set channel_cd_gcells [expr {$gcells - $back_to_back_gcells - $channel_ab_gcells}]
  set channel_ab [expr {$gap_phase + $channel_ab_gcells * $gcell_pitch}]
  set channel_cd [expr {$gap_phase + $channel_cd_gcells * $gcell_pitch}]
  set back_to_back [expr {$gap_phase + $back_to_back_gcells * $gcell_pitch}]

  set slot_y(D) [expr {$y0 + $row_d_shift}]
  set slot_y(C) [expr {$slot_y(D) + $slot_height + $channel_cd}]
  set slot_y(B) [expr {$slot_y(C) + $slot_height + $back_to_back}]
  set slot_y(A) [expr {$slot_y(B) + $slot_height + $channel_ab}]
  set rows [expr {ceil(($slot_y(A) + $slot_height - $y0) / $row_height - 1e-6)}]
  set y1 [expr {$y0 + $rows * $row_height}]
  set core_height [expr {$y1 - $y0}]
  set die_height [expr {$y1 + $core_margin_y}]

  set die_width [expr {$die_aspect * $die_height}]
  set core_width [snap [expr {$die_width - 2 * $core_margin_x}] $site_width]
  if {$core_width * $core_height >= $core_area} {
    break
  }
  incr gcells
}
set x0 $core_margin_x
set x1 [expr {$x0 + $core_width}]
set die_width [expr {$x1 + $core_margin_x}]

# COLUMNS
set west_width [snap [expr {$west_area / $free_util / $core_height}] $site_width]
set gap_width [snap [expr {($core_width - $west_width - 3 * $slot_width - $east_strip_width) / 2.0}] $site_width]
if {$gap_width < $vertical_gap_min} {
  error "vertical gaps of [format %.1f $gap_width] um are under $vertical_gap_min um"
}
set slot_x(1) [expr {$x0 + $west_width}]
set slot_x(2) [expr {$slot_x(1) + $slot_width + $gap_width}]
set slot_x(3) [expr {$slot_x(2) + $slot_width + $gap_width}]
set east_width [expr {$x1 - $slot_x(3) - $slot_width}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $x0 $y0 $x1 $y1]
source $platform_dir/make_tracks.tcl

# MACROS
array set orient_of $row_orient
foreach {unit slot} $macro_slots {
  set macro ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters
        && [regexp "^[string map {. \\.} $unit]\[./\]" [$inst getName]]} {
      set macro $inst
    }
  }
  if {$macro eq ""} {
    error "no SRAM macro under $unit"
  }
  set row [string index $slot 0]
  set column [string index $slot 1]
  set width [um [[$macro getMaster] getWidth]]
  set height [um [[$macro getMaster] getHeight]]
  set x $slot_x($column)
  set y $slot_y($row)

  # A shorter macro keeps its port 0 edge near the channel and leaves a strip on the far side.
  if {$height < $slot_height} {
    if {$orient_of($row) eq "R0"} {
      set y [expr {$slot_y($row) + $slot_height - $strip_above_out_ram - $height}]
    } else {
      set y [expr {$slot_y($row) + $strip_above_out_ram}]
    }
  }
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient_of($row) -exact
  $macro setPlacementStatus FIRM
  set placed_macro($unit) $macro
}

# KEEP-OUTS
# Soft blockages cover the ends of the vertical gaps where they open onto a channel, so that the
# placer leaves routing room there.
foreach {row edge} $mouth_edges {
  if {$edge eq "bottom"} {
    set mouth_y1 $slot_y($row)
    set mouth_y2 [expr {$slot_y($row) + $mouth_depth}]
  } else {
    set mouth_y1 [expr {$slot_y($row) + $slot_height - $mouth_depth}]
    set mouth_y2 [expr {$slot_y($row) + $slot_height}]
  }
  foreach column {1 2 3} {
    set gap_x1 [expr {$slot_x($column) + $slot_width + $macro_halo}]
    set gap_x2 [expr {$column < 3 ? $slot_x([expr {$column + 1}]) - $macro_halo : $x1}]
    if {$row eq "A" && $column == 3} {
      continue
    }
    create_blockage -soft -region [list $gap_x1 $mouth_y1 $gap_x2 $mouth_y2]
  }
}

# TAPS
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ADDRESS DRIVERS
# Each SRAM address pin has its own inverter, placed in the nearest free spot beside the pin and then
# fixed and kept, because only a strong driver within about 15 um meets the pin's 40 ps slew limit.
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set driver_distance {}

foreach unit [array names placed_macro] {
  set macro $placed_macro($unit)
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver [$load getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] eq $tie_cell} {
      continue
    }
    if {![regexp {__inv_(12|16)$} [[$driver getMaster] getName]]} {
      error "[$macro getName]/[[$iterm getMTerm] getName] is driven by [[$driver getMaster] getName]"
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    if {[$pin xMin] <= [$macro_box xMin]} {
      set side left
    } elseif {[$pin xMax] >= [$macro_box xMax]} {
      set side right
    } elseif {[$pin yMin] <= [$macro_box yMin]} {
      set side bottom
    } else {
      set side top
    }

    # Candidate spots run away from the macro edge, over the rows nearest the pin.
    set best ""
    set best_cost 0
    dict for {row_y segments} $rows_at {
      if {abs($row_y + $height / 2 - $pin_y) > 8 * $height} {
        continue
      }
      foreach segment $segments {
        lassign $segment seg_x1 seg_x2 orient
        for {set step 0} {$step < 40} {incr step} {
          switch $side {
            left   { set x [expr {[$macro_box xMin] - $halo_dbu - $width - $step * $site_dbu}] }
            right  { set x [expr {[$macro_box xMax] + $halo_dbu + $step * $site_dbu}] }
            default {
              set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site_dbu}]
              set x [expr {$pin_x - $width / 2 + $offset}]
            }
          }
          set x [expr {$seg_x1 + (($x - $seg_x1) / $site_dbu) * $site_dbu}]
          if {$x < $seg_x1 || $x + $width > $seg_x2} {
            continue
          }
          set free 1
          if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
                break
              }
            }
          }
          if {!$free} {
            continue
          }
          set cost [expr {abs($x + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $x $row_y $orient]
            set best_cost $cost
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "no free spot beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
    lassign $best x y orient
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    $driver setDoNotTouch 1
    $net setDoNotTouch 1
    dict lappend taken $y [list $x [expr {$x + $width}]]
    lappend driver_distance [um $best_cost]
  }
}
puts "address drivers placed: [llength $driver_distance], farthest [format %.1f [tcl::mathfunc::max {*}$driver_distance]] um"

# PINS
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

set clock_x [expr {$slot_x(1) + $slot_width + $gap_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary

set row_a_bottom $slot_y(A)
set middle [expr {$slot_y(C) + $slot_height + $back_to_back / 2.0}]
set smp_span [expr {$slot_height / 2.0}]
set_io_pin_constraint -pin_names [ports_matching est_*] -region left:$row_a_bottom-$y1
set_io_pin_constraint -pin_names [ports_matching smp_*] \
  -region left:[expr {$middle - $smp_span}]-[expr {$middle + $smp_span}]
set_io_pin_constraint -pin_names [ports_matching bin_*] -region right:$row_a_bottom-$y1 -group -order
set_io_pin_constraint -pin_names [ports_matching cfg_*] -region bottom:$x0-$slot_x(1)
set_io_pin_constraint -pin_names [concat rst_n [ports_matching scan_*]] \
  -region bottom:[expr {$slot_x(1) + $slot_width}]-$slot_x(2)
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SCAN FLOPS
scan_swap_flops

# CAPTURE STRIPS
# The registers that take each macro's read data stand in a strip along its data-pin edge, beyond
# the halo and a free row kept for the pins' vias. The strip has as many rows as hold its registers
# at the capture density over the span of the pins, with room for repair to upsize them. The strip
# is an exclusive region, so that no other cell crowds the pins and repair buffers go outside it. The
# free row is a soft blockage, because its taps stay. The read data nets are kept as they are, so that
# no buffer comes between a pin and its register.
proc row_floor {value} {
  return [expr {$::y0 + floor(($value - $::y0) / $::row_height + 1e-6) * $::row_height}]
}

set strip_report {}
foreach unit [lsort [array names placed_macro]] {
  set macro $placed_macro($unit)
  set macro_box [$macro getBBox]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![regexp {^dout[01]\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$flop findITerm CLK] ne "NULL"} {
        set pin [$iterm getBBox]
        lappend captures [list [um [expr {([$pin xMin] + [$pin xMax]) / 2}]] $flop]
        set edge [expr {[$pin yMin] <= [$macro_box yMin] ? "bottom" : "top"}]
      }
    }
  }
  if {[llength $captures] == 0} {
    error "no capture register on the read data of [$macro getName]"
  }
  set captures [lsort -real -index 0 $captures]
  set members [lmap capture $captures {lindex $capture 1}]
  foreach load [[[[lindex $members 0] findITerm DE] getNet] getITerms] {
    if {[$load isOutputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
      lappend members [$load getInst]
    }
  }

  # Size
  set flop_width [um [[[lindex $members 0] getMaster] getWidth]]
  set span [expr {[lindex $captures end 0] - [lindex $captures 0 0] + $flop_width}]
  set strip_rows [expr {int(ceil([llength $captures] * $flop_width / ($capture_density * $span) - 1e-6))}]
  set strip_x1 [snap [expr {[lindex $captures 0 0] - $flop_width - $capture_margin}] $site_width]
  set strip_x2 [snap [expr {[lindex $captures end 0] + $flop_width + $capture_margin}] $site_width]
  if {$edge eq "bottom"} {
    set keepout_y2 [expr {[um [$macro_box yMin]] - $macro_halo}]
    set keepout_y1 [row_floor [expr {$keepout_y2 - $capture_keepout}]]
    set strip_y2 $keepout_y1
    set strip_y1 [expr {$strip_y2 - $strip_rows * $row_height}]
  } else {
    set keepout_y1 [expr {[um [$macro_box yMax]] + $macro_halo}]
    set keepout_y2 [row_floor [expr {$keepout_y1 + $capture_keepout + $row_height - 1e-6}]]
    set strip_y1 $keepout_y2
    set strip_y2 [expr {$strip_y1 + $strip_rows * $row_height}]
  }

  # Fence
  set region [odb::dbRegion_create $block capture_$unit]
  odb::dbBox_create $region [expr {round($strip_x1 * $dbu)}] [expr {round($strip_y1 * $dbu)}] \
    [expr {round($strip_x2 * $dbu)}] [expr {round($strip_y2 * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region capture_$unit]
  foreach member $members {
    $group addInst $member
  }
  foreach capture $captures {
    [[[lindex $capture 1] findITerm D] getNet] setDoNotTouch 1
  }
  create_blockage -soft -region [list $strip_x1 $keepout_y1 $strip_x2 $keepout_y2]

  set farthest [place_capture_strip $group FIRM]
  lappend strip_report [format "capture strip %-12s %s edge, %2d registers in %d rows, x %.2f..%.2f, y %.2f..%.2f,\
    farthest %.1f um" $unit $edge [llength $captures] $strip_rows $strip_x1 $strip_x2 $strip_y1 $strip_y2 $farthest]
}
puts [join $strip_report \n]

# POWER GRID
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $m4_strap_width -pitch $m4_strap_pitch -offset [expr {$m4_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer met5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells $sram_masters -halo [lrepeat 4 $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers

# REPORT
set placed_cells 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $tap_master} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set placed_cells [expr {$placed_cells + $area}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set report [open $reports/1_floorplan.txt w]
puts $report [format "die %.2f x %.2f um (aspect %.4f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts $report [format "cells %.0f um2, scan overhead %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $tap_area $macro_area]
puts $report [format "standard-cell utilization %.2f %% (cells and taps over core less macros)" \
  [expr {100.0 * ($placed_cells + $tap_area) / $free_area}]]
foreach unit [lsort [array names unit_area]] {
  puts $report [format "unit %-16s %9.0f um2 %s" $unit $unit_area($unit) [expr {$unit in $west_units ? "west" : ""}]]
}
puts $report [format "west column %.2f um for %.0f um2 of west units" $west_width $west_area]
puts $report [format "vertical gaps %.2f um, east strip %.2f um" $gap_width $east_width]
puts $report [format "channel AB %.2f um, channel CD %.2f um, rows B to C %.2f um" \
  $channel_ab $channel_cd $back_to_back]
foreach {unit slot} $macro_slots {
  set macro $placed_macro($unit)
  set box [$macro getBBox]
  puts $report [format "%-12s %s %-3s at %.2f %.2f" $unit $slot [$macro getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
puts $report [join $strip_report \n]
close $report
puts [exec cat $reports/1_floorplan.txt]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
