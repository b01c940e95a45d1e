# Synthesis names only registers and hand-placed cells after their unit, so every other cell takes
# the unit of the cells it feeds, found by a breadth-first walk backwards from them. The result is a
# dict from instance to unit name, without the escapes of the instance names.
proc cell_units {block} {
  set unit_of [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {![string match {_*} $name]} {
      set path [split $name ./]
      dict set unit_of $inst [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
      lappend queue $inst
    }
  }

  for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        if {[$source isOutputSignal] && ![dict exists $unit_of $driver] && ![[$driver getMaster] isBlock]} {
          dict set unit_of $driver $unit
          lappend queue $driver
        }
      }
    }
  }
  return $unit_of
}

# The capture registers of one strip go under their own read data pins, the rows of the group's
# region taking the pins in turn from the macro outwards, and the enable register goes to
# the middle of the far row. Timing-driven placement adds its buffers to the group of the cell that
# they drive, and they leave the group here. The result is the largest distance in um from a pin to
# the centre of its register.
proc place_capture_strip {group status} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  set members [$group getInsts]

  # Read pins
  set captures {}
  set enables {}
  foreach inst $members {
    set pin_x ""
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      foreach source [[$data getNet] getITerms] {
        if {[[[$source getInst] getMaster] isBlock]} {
          set macro_box [[$source getInst] getBBox]
          set pin [$source getBBox]
          set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        }
      }
    }
    if {$pin_x ne ""} {
      lappend captures [list $pin_x $inst]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend enables $inst
    } else {
      $group removeInst $inst
    }
  }
  set members [$group getInsts]
  set captures [lsort -integer -index 0 $captures]
  set below [expr {[$strip yMax] <= [$macro_box yMin]}]
  set edge_y [expr {$below ? [$macro_box yMin] : [$macro_box yMax]}]

  # Rows, nearest the macro first
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]
        && [$box xMin] <= [$strip xMin] && [$box xMax] >= [$strip xMax]} {
      dict set rows [$box yMin] [$row getOrient]
      set site [[$row getSite] getWidth]
    }
  }
  set row_ys [lsort -integer [dict keys $rows]]
  if {$below} {
    set row_ys [lreverse $row_ys]
  }

  # Taps and other fixed cells in the strip. Movable cells that placement left there are moved out by
  # the legalizer, because the fence is exclusive.
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $members || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$strip xMin] && [$box xMin] < [$strip xMax]
        && [$box yMax] > [$strip yMin] && [$box yMin] < [$strip yMax]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set farthest 0
  set index 0
  set next_free [dict create]
  foreach capture [concat $captures [lmap enable $enables {list "" $enable}]] {
    lassign $capture pin_x inst
    set master [$inst getMaster]
    set width [$master getWidth]
    if {$pin_x eq ""} {
      set row_y [lindex $row_ys end]
      set target [expr {([$strip xMin] + [$strip xMax] - $width) / 2}]
      set left [$strip xMin]
    } else {
      set row_y [lindex $row_ys [expr {$index % [llength $row_ys]}]]
      set data [[$master findMTerm D] getBBox]
      set target [expr {$pin_x - ([$data xMin] + [$data xMax]) / 2}]
      set left [expr {[dict exists $next_free $row_y] ? [dict get $next_free $row_y] : [$strip xMin]}]
      incr index
    }
    set target [expr {[$strip xMin] + round(double($target - [$strip xMin]) / $site) * $site}]
    set x ""
    for {set step 0} {$step < 400 && $x eq ""} {incr step} {
      set candidate [expr {$target + ($step + 1) / 2 * ($step % 2 ? 1 : -1) * $site}]
      if {$candidate < $left || $candidate + $width > [$strip xMax]} {
        continue
      }
      set x $candidate
      if {[dict exists $taken $row_y]} {
        foreach span [dict get $taken $row_y] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set x ""
            break
          }
        }
      }
    }
    if {$x eq ""} {
      error "no room for [$inst getName] in capture strip [$group getName]"
    }
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $x $row_y
    $inst setPlacementStatus $status
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
    if {$pin_x ne ""} {
      dict set next_free $row_y [expr {$x + $width}]
      set distance [expr {abs($x + $width / 2.0 - $pin_x) + abs($row_y + [$master getHeight] / 2.0 - $edge_y)}]
      set farthest [expr {max($farthest, $distance / $dbu)}]
    }
  }
  return $farthest
}
