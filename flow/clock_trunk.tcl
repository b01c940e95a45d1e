# CORRIDORS
# Bands of the core that no macro or halo crosses, as the centre lines of the free x bands (vertical
# corridors) and of the free y bands (horizontal corridors). Macros block met1 to met4, so every
# trunk wire runs along these lines.
proc free_band_centres {intervals low high min_width} {
  set centres {}
  set edge $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval start end
    if {$start - $edge >= $min_width} {
      lappend centres [expr {($edge + $start) / 2.0}]
    }
    set edge [expr {max($edge, $end)}]
  }
  if {$high - $edge >= $min_width} {
    lappend centres [expr {($edge + $high) / 2.0}]
  }
  return $centres
}

proc clock_corridors {halo min_width} {
  global trunk
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set trunk(core) [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
  lassign $trunk(core) x0 y0 x1 y1
  set trunk(macros) {}
  set spans_x {}
  set spans_y {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set macro [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
      [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
    lappend trunk(macros) $macro
    lappend spans_x [list [lindex $macro 0] [lindex $macro 2]]
    lappend spans_y [list [lindex $macro 1] [lindex $macro 3]]
  }
  set trunk(vertical) [free_band_centres $spans_x $x0 $x1 $min_width]
  set trunk(horizontal) [free_band_centres $spans_y $y0 $y1 $min_width]

  # Corridor crossings and corridor ends are the nodes of the trunk's graph.
  set trunk(nodes) {}
  set trunk(edges) {}
  foreach x $trunk(vertical) {
    set column [concat [list $y0] $trunk(horizontal) [list $y1]]
    foreach low [lrange $column 0 end-1] high [lrange $column 1 end] {
      lappend trunk(edges) [list [point_key $x $low] [point_key $x $high]]
    }
    foreach y $column {
      lappend trunk(nodes) [point_key $x $y]
    }
  }
  foreach y $trunk(horizontal) {
    foreach low [lrange $trunk(vertical) 0 end-1] high [lrange $trunk(vertical) 1 end] {
      lappend trunk(edges) [list [point_key $low $y] [point_key $high $y]]
    }
  }
}

proc point_key {x y} {
  return [format "%.2f %.2f" $x $y]
}

proc distance {a b} {
  lassign $a xa ya
  lassign $b xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc segment_is_free {a b} {
  global trunk
  lassign $a xa ya
  lassign $b xb yb
  foreach macro $trunk(macros) {
    lassign $macro mx0 my0 mx1 my1
    if {max($xa, $xb) > $mx0 && min($xa, $xb) < $mx1 && max($ya, $yb) > $my0 && min($ya, $yb) < $my1} {
      return 0
    }
  }
  return 1
}

# Shortest ways from the hub over the corridor graph.
proc corridor_distances {hub} {
  global trunk
  array set neighbours {}
  foreach edge $trunk(edges) {
    lassign $edge a b
    lappend neighbours($a) $b
    lappend neighbours($b) $a
  }
  set best [dict create $hub 0.0]
  set previous [dict create]
  set done [dict create]
  while 1 {
    set node ""
    dict for {candidate way} $best {
      if {![dict exists $done $candidate] && ($node eq "" || $way < $node_way)} {
        set node $candidate
        set node_way $way
      }
    }
    if {$node eq ""} {
      break
    }
    dict set done $node 1
    foreach next $neighbours($node) {
      set way [expr {$node_way + [distance $node $next]}]
      if {![dict exists $best $next] || $way < [dict get $best $next] - 1e-6} {
        dict set best $next $way
        dict set previous $next $node
      }
    }
  }
  return [list $best $previous]
}

# Where a tap joins a corridor: the shorter of a straight leg to the nearest vertical corridor
# and one to the nearest horizontal corridor that crosses no macro. Returns the joining point
# and the corridor edge under it.
proc corridor_join {point} {
  global trunk
  lassign $point px py
  set best ""
  foreach edge $trunk(edges) {
    lassign $edge a b
    lassign $a xa ya
    lassign $b xb yb
    if {$xa == $xb && $py >= min($ya, $yb) && $py <= max($ya, $yb)} {
      set join [point_key $xa $py]
    } elseif {$ya == $yb && $px >= min($xa, $xb) && $px <= max($xa, $xb)} {
      set join [point_key $px $ya]
    } else {
      continue
    }
    set leg [distance $point $join]
    if {($best eq "" || $leg < [lindex $best 0]) && [segment_is_free $point $join]} {
      set best [list $leg $join $edge]
    }
  }
  if {$best eq ""} {
    error "clock trunk: no corridor reaches the tap at $point"
  }
  return [lrange $best 1 2]
}

# TRUNK
# Builds a buffered tree from the driver net at the hub to the input pin of every target along
# the corridors. Each target is {name point iterm}. Repeaters go along every edge whose wire would
# exceed the spacing, counted from its far end.
proc build_trunk {label driver_net hub targets spacing pin_length buffer_master} {
  set best_previous [corridor_distances $hub]
  lassign $best_previous best previous

  # Tree: parent of each point, from corridor paths, chains along shared edges and the legs.
  set parent [dict create]
  set chains [dict create]
  foreach target $targets {
    lassign $target name point iterm
    lassign [corridor_join $point] join edge
    lassign $edge a b
    set via_a [expr {[dict get $best $a] + [distance $a $join]}]
    set via_b [expr {[dict get $best $b] + [distance $b $join]}]
    set entry [expr {$via_a <= $via_b ? $a : $b}]
    set node $entry
    while {$node ne $hub && ![dict exists $parent $node]} {
      dict set parent $node [dict get $previous $node]
      set node [dict get $previous $node]
    }
    dict lappend chains [list $entry $edge] [list [distance $entry $join] $join]
    dict set parent "tap $name" $join
  }
  dict for {key joins} $chains {
    set last [lindex $key 0]
    foreach join [lsort -real -index 0 -unique $joins] {
      set point [lindex $join 1]
      if {$point ne $last} {
        dict set parent $point $last
        set last $point
      }
    }
  }
  set children [dict create]
  dict for {child up} $parent {
    dict lappend children $up $child
  }
  set position [dict create]
  set iterms [dict create]
  foreach target $targets {
    lassign $target name point iterm
    dict set position "tap $name" $point
    dict set iterms "tap $name" $iterm
  }

  # Loads, from the targets up. An edge longer than the spacing gets repeaters from its far end.
  set order {}
  set stack [list $hub]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    if {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
    }
  }
  set load [dict create]
  set depth [dict create]
  set repeaters [dict create]
  set buffered [dict create]
  foreach node [lreverse $order] {
    if {![dict exists $children $node]} {
      dict set load $node $pin_length
      dict set depth $node 0.0
      continue
    }
    set here [expr {[dict exists $position $node] ? [dict get $position $node] : $node}]
    set stubs {}
    set deepest 0.0
    foreach child [dict get $children $node] {
      set there [expr {[dict exists $position $child] ? [dict get $position $child] : $child}]
      set length [distance $here $there]
      set below [dict get $load $child]
      set points {}
      set at [expr {max(0.0, $spacing - $below)}]
      while {$at < $length} {
        lappend points [point_along $there $here $at]
        set last $at
        set at [expr {$at + $spacing - $pin_length}]
      }
      if {[llength $points] > 0} {
        set stub [expr {$length - $last + $pin_length}]
      } else {
        set stub [expr {$length + $below}]
      }
      dict set repeaters [list $node $child] [lreverse $points]
      set reach [expr {$length + [dict get $depth $child]}]
      set deepest [expr {max($deepest, $reach)}]
      lappend stubs [list $child $stub $reach]
    }
    dict set depth $node $deepest

    # Where the branches together are too much for one buffer, the shorter branches get buffers
    # of their own first, so far taps pass as few stages as may be.
    set total 0.0
    foreach stub $stubs {
      set total [expr {$total + [lindex $stub 1]}]
    }
    foreach stub [lsort -real -index 2 $stubs] {
      lassign $stub child length
      if {$node ne $hub && $total <= $spacing} {
        break
      }
      dict set buffered [list $node $child] 1
      set total [expr {$total - $length + $pin_length}]
    }
    dict set load $node $total
  }

  # Buffers and nets, from the hub down.
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set count 0
  set stack [list [list $hub $driver_net]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] node net
    set stack [lrange $stack 0 end-1]
    if {![dict exists $children $node]} {
      [dict get $iterms $node] connect $net
      continue
    }
    set here [expr {[dict exists $position $node] ? [dict get $position $node] : $node}]
    foreach child [dict get $children $node] {
      set drive $net
      set points [dict get $repeaters [list $node $child]]
      if {[dict exists $buffered [list $node $child]]} {
        set points [linsert $points 0 $here]
      }
      foreach point $points {
        set drive [place_clock_buffer $block $master clkbuf_trunk_${label}_$count clknet_trunk_${label}_$count \
          $drive $point]
        incr count
      }
      lappend stack [list $child $drive]
    }
  }
  return $count
}

proc point_along {from to length} {
  lassign $from xa ya
  lassign $to xb yb
  set dx [expr {min(abs($xb - $xa), $length)}]
  set rest [expr {$length - $dx}]
  set x [expr {$xa + ($xb >= $xa ? $dx : -$dx)}]
  set y [expr {$ya + ($yb >= $ya ? $rest : -$rest)}]
  return [point_key $x $y]
}

proc place_clock_buffer {block master name net_name input point} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lassign $point x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# TAPS
# Halves a group across its longer side until no part has more than the given sinks.
proc split_group {members most {widest 0}} {
  set xs [lmap sink $members {lindex $sink 1}]
  set ys [lmap sink $members {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set too_wide [expr {$widest > 0 && max($width, $height) > $widest && [llength $members] > 1}]
  if {[llength $members] <= $most && !$too_wide} {
    return [list $members]
  }
  set axis [expr {$width > $height ? 1 : 2}]
  set members [lsort -real -index $axis $members]
  set half [expr {[llength $members] / 2}]
  return [concat [split_group [lrange $members 0 [expr {$half - 1}]] $most $widest] \
    [split_group [lrange $members $half end] $most $widest]]
}

# Groups the sinks of one source by squares of the region grid, joins groups too small for a tap
# to a neighbouring square, halves groups too large for a shallow tree or wider than widest um,
# and hangs each group on a clock buffer of its own that stands on the sink nearest the group's
# centre. Each sink is {iterm x y}. Returns {name point iterm net} for each tap.
# A small square joins only a square that touches it (sides or corners). Joined to the nearest
# large square however far, on run 45 the sparse squares along the channels made 14 taps whose
# registers spread over 500 to 1,160 um, the tree builder put their roots in the middle of that
# span, and their registers came 0.3 to 0.6 ns later than the rest at the slow corner. Small
# squares that touch no large one join each other where they touch.
proc build_taps {label sinks grid min_sinks max_sinks buffer_master {widest 0}} {
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend groups [list [expr {int($x / $grid)}] [expr {int($y / $grid)}]] $sink
  }
  set small {}
  set large [dict create]
  dict for {square members} $groups {
    if {[llength $members] < $min_sinks} {
      lappend small $square
    } else {
      dict set large $square $members
    }
  }
  if {[dict size $large] == 0} {
    set large [dict create all $sinks]
    set small {}
  }
  set lonely {}
  foreach square $small {
    lassign $square col row
    set nearest ""
    dict for {other members} $large {
      lassign $other other_col other_row
      set way [expr {max(abs($other_col - $col), abs($other_row - $row))}]
      if {$way <= 1 && ($nearest eq "" || [llength $members] > $most_members)} {
        set nearest $other
        set most_members [llength $members]
      }
    }
    if {$nearest eq ""} {
      lappend lonely $square
    } else {
      dict lappend large $nearest {*}[dict get $groups $square]
    }
  }
  # Lonely small squares that touch form one group, square by square.
  while {[llength $lonely] > 0} {
    set open [list [lindex $lonely 0]]
    set lonely [lrange $lonely 1 end]
    set cluster {}
    while {[llength $open] > 0} {
      set square [lindex $open 0]
      set open [lrange $open 1 end]
      lappend cluster $square
      lassign $square col row
      set rest {}
      foreach other $lonely {
        lassign $other other_col other_row
        if {max(abs($other_col - $col), abs($other_row - $row)) <= 1} {
          lappend open $other
        } else {
          lappend rest $other
        }
      }
      set lonely $rest
    }
    set members {}
    foreach square $cluster {
      lappend members {*}[dict get $groups $square]
    }
    dict set large [list lonely {*}[lindex $cluster 0]] $members
  }

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set taps {}
  set index 0
  set parts {}
  dict for {square members} $large {
    lappend parts {*}[split_group $members $max_sinks $widest]
  }
  foreach members $parts {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $members {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    # The tap and its padding buffers stand on the free register nearest the centre: a register in
    # a capture strip's fence is passed over, since the strip is sized for its own registers only
    # (with compact groups, a tap standing there left a capture register no room in legalization).
    set middle ""
    foreach sink $members {
      set way [distance $centre [lrange $sink 1 2]]
      if {[[[lindex $sink 0] getInst] getGroup] ne "NULL" && [llength $members] > 1} {
        set way [expr {$way + 1e6}]
      }
      if {$middle eq "" || $way < $middle_way} {
        set middle [lrange $sink 1 2]
        set middle_way $way
      }
    }
    set name ${label}_$index
    incr index
    set inst [odb::dbInst_create $block $master clkbuf_tap_$name]
    set net [odb::dbNet_create $block clknet_tap_$name]
    $net setSigType CLOCK
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$inst findITerm X] connect $net
    set dbu [$block getDbUnitsPerMicron]
    lassign $middle x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend taps [list $name [point_key $x $y] [$inst findITerm A] $net [llength $members]]
  }
  return $taps
}
