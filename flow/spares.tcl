proc spare_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {__(s|se|e)?df} [$master getName]]
    && ![string match spare_* [$inst getName]]}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc spare_mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# K-means of points {x y}, started from equal slices along the longer side of their box, so that the
# same placement always gives the same centres.
proc spare_kmeans {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $points]
  set total [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centres [spare_mean [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]]
  }

  for {set round 0} {$round < 30} {incr round} {
    array unset members
    foreach point $sorted {
      lassign $point x y
      set best 0
      set best_distance Inf
      set k 0
      foreach centre $centres {
        set distance [expr {($x - [lindex $centre 0]) ** 2 + ($y - [lindex $centre 1]) ** 2}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
        incr k
      }
      lappend members($best) $point
    }
    set moved {}
    for {set k 0} {$k < $count} {incr k} {
      lappend moved [expr {[info exists members($k)] ? [spare_mean $members($k)] : [lindex $centres $k]}]
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# Cluster places from the registers' places. Each unit gets clusters in proportion to its cell area
# (cells outside the RTL's units, such as port buffers, count in none),
# at the k-means centres of its registers, and a cover cluster then goes to the register farthest from
# every cluster until all are within the reach less a cluster's own spread. A cluster stands at the
# register nearest its centre, which is always a legal place outside macros and capture strips.
# The result is a list of {unit register}.
proc spare_plan {block units} {
  set dbu [$block getDbUnitsPerMicron]
  set area [dict create]
  set total 0.0
  dict for {inst unit} $units {
    set master [$inst getMaster]
    if {$unit eq "top" || [$master getName] eq $::tap_master} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![dict exists $area $unit]} {
      dict set area $unit 0.0
    }
    dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
    set total [expr {$total + $cell_area}]
  }

  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[spare_is_register $inst] && [$inst getGroup] eq "NULL" && [dict exists $units $inst]} {
      dict lappend registers [dict get $units $inst] [concat [spare_centre $inst] $inst]
    }
  }

  # Unit clusters
  set anchors {}
  foreach unit [lsort [dict keys $area]] {
    if {![dict exists $registers $unit]} {
      continue
    }
    set count [expr {int(round($::spare_clusters * [dict get $area $unit] / $total))}]
    foreach {pattern least} $::spare_units {
      if {[string match $pattern $unit]} {
        set count [expr {max($count, $least)}]
      }
    }
    set points [dict get $registers $unit]
    if {$count == 0} {
      continue
    }
    foreach centre [spare_kmeans $points $count] {
      lassign $centre x y
      set nearest ""
      set nearest_distance Inf
      foreach point $points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $nearest_distance} {
          set nearest [lindex $point 2]
          set nearest_distance $distance
        }
      }
      lappend anchors [list $unit $nearest]
    }
  }

  # Cover clusters
  set all {}
  dict for {unit points} $registers {
    foreach point $points {
      lappend all [concat $point $unit]
    }
  }
  set limit [expr {($::spare_reach - $::spare_spread) * $dbu}]
  set nearest [lrepeat [llength $all] Inf]
  set added {}
  foreach anchor $anchors {
    lappend added [spare_centre [lindex $anchor 1]]
  }
  while {1} {
    set farthest -1
    set farthest_distance -1
    set index 0
    foreach point $all {
      set distance [lindex $nearest $index]
      foreach centre $added {
        set distance [expr {min($distance, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
      }
      lset nearest $index $distance
      if {$distance > $farthest_distance} {
        set farthest $index
        set farthest_distance $distance
      }
      incr index
    }
    if {$farthest_distance <= $limit} {
      break
    }
    set point [lindex $all $farthest]
    lappend anchors [list [lindex $point 3] [lindex $point 2]]
    set added [list [lrange $point 0 1]]
    puts [format "spare cover cluster at %s, %.1f um from the nearest cluster" [[lindex $point 2] getName] \
      [expr {$farthest_distance / $dbu}]]
  }
  return $anchors
}

# One cluster's cells are stacked in rows about the anchor register and left to legalization. Every
# input goes to a tie net of its own cluster: resets and sets to a HI net, the flops' other pins
# (the clock among them) to a LO net, and logic inputs to whichever tie net has the fewest loads.
# Outputs stay open.
proc spare_insert {block cluster anchor} {
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {int(round($::site_width * $dbu))}]
  set row_height [expr {int(round($::row_height * $dbu))}]
  set orients [dict create]
  foreach row [$block getRows] {
    dict set orients [lindex [$row getOrigin] 1] [$row getOrient]
  }

  set kinds {}
  for {set tie 0} {$tie < $::spare_ties} {incr tie} {
    lappend kinds [list conb_1 tie_$tie]
  }
  foreach {kind count} $::spare_cluster {
    for {set n 0} {$n < $count} {incr n} {
      lappend kinds [list $kind ${kind}_$n]
    }
  }

  # Tie nets
  set tie_nets {lo {} hi {}}
  set loads [dict create]
  for {set tie 0} {$tie < $::spare_ties} {incr tie} {
    set suffix [expr {$tie == 0 ? "" : "_$tie"}]
    foreach level {lo hi} {
      set net [odb::dbNet_create $block spare_${cluster}_tie_$level$suffix]
      dict lappend tie_nets $level $net
      dict set loads $net 0
    }
  }

  # Cells
  # The anchor is not yet legal after global placement, so it is taken to the nearest row and site.
  lassign [[lindex $anchor 1] getLocation] anchor_x anchor_y
  set core [$block getCoreArea]
  set nearest_y ""
  foreach y [dict keys $orients] {
    if {$nearest_y eq "" || abs($y - $anchor_y) < abs($nearest_y - $anchor_y)} {
      set nearest_y $y
    }
  }
  set anchor_y $nearest_y
  set anchor_x [expr {[$core xMin] + int(round(double($anchor_x - [$core xMin]) / $site)) * $site}]
  set row_width [expr {int($::spare_row_width * $dbu / $site) * $site}]
  set first_x [expr {max([$core xMin], $anchor_x - $row_width / $site / 2 * $site)}]
  set first_x [expr {min($first_x, [$core xMin] + ([$core xMax] - [$core xMin] - 2 * $row_width) / $site * $site)}]
  set offsets {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6}
  set row 0
  set x $first_x
  set created {}
  foreach entry $kinds {
    lassign $entry kind suffix
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} {
      error "spare cells: no master sky130_fd_sc_hd__$kind"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
    set y [expr {$anchor_y + [lindex $offsets $row] * $row_height}]
    while {![dict exists $orients $y]} {
      incr row
      set y [expr {$anchor_y + [lindex $offsets $row] * $row_height}]
    }
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
    if {$x > $first_x + $row_width} {
      incr row
      set x $first_x
    }

    if {$kind eq "conb_1"} {
      set tie [string range $suffix 4 end]
      [$inst findITerm LO] connect [lindex [dict get $tie_nets lo] $tie]
      [$inst findITerm HI] connect [lindex [dict get $tie_nets hi] $tie]
      $inst setDoNotTouch 1
      lappend created $inst
      continue
    }
    set sequential [regexp {df} $kind]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in {RESET_B SET_B}} {
        set choices [dict get $tie_nets hi]
      } elseif {$sequential} {
        set choices [dict get $tie_nets lo]
      } else {
        set choices [concat [dict get $tie_nets lo] [dict get $tie_nets hi]]
      }
      set net [lindex [lsort -command [list spare_by_load $loads] $choices] 0]
      [$inst findITerm [$mterm getName]] connect $net
      dict incr loads $net
    }
    # A dont_touch flop stops the tree builder, so spare flops are kept by their FIXED place alone.
    if {!$sequential} {
      $inst setDoNotTouch 1
    }
    lappend created $inst
  }
  dict for {net count} $loads {
    if {$count > $::max_fanout} {
      error "spare cells: tie net [$net getName] has $count loads, over the fanout of $::max_fanout"
    }
    $net setDoNotTouch 1
  }
  return $created
}

proc spare_by_load {loads first second} {
  return [expr {[dict get $loads $first] - [dict get $loads $second]}]
}

# Each spare's master, place and orientation, as the placement left them, for the later stages.
proc spare_record {block path} {
  set stream [open $path w]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      puts $stream [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
    }
  }
  close $stream
}

# A stage that loses, resizes or moves a spare fails.
proc spare_check {block path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  set changed {}
  foreach line $lines {
    lassign $line name master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
      ne [list $master $x $y $orient $status]} {
      lappend changed "$name changed"
    }
  }
  if {[llength $changed] > 0} {
    error "spare cells: [llength $changed] of [llength $lines] not as placed ([lrange $changed 0 4])"
  }
  return "spare cells: [llength $lines] unchanged in master, place and orientation since placement"
}
