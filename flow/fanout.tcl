# Loads are cut in two across the longer side of their box, at the median, until no group holds
# more than the fanout. Each item is a list {object x y}.
proc fanout_groups {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fanout_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [fanout_groups [lrange $sorted $half end] $fanout]]
}

# A net with thousands of loads is given a balanced buffer tree, built from the loads upwards: each
# group of nearby loads gets a buffer at its centre, and the buffers are grouped in turn until the
# driver has no more than the fanout. Left to repair, such a net became a chain of twenty to forty
# buffers across the die, so the tree's buffers are kept from repair. A net must not share its
# instance's name, because a SPEF's name map then points both at one object.
proc build_fanout_tree {net fanout leaf_master trunk_master} {
  set block [ord::get_db_block]
  set name [string map {"\\" "" "\[" "_" "\]" "_" "." "_" "$" "_"} [$net getName]]
  set level {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend level [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set created {}
  set depth 0
  while {[llength $level] > $fanout} {
    incr depth
    set master [[ord::get_db] findMaster [expr {$depth == 1 ? $leaf_master : $trunk_master}]]
    set next {}
    set index 0
    foreach group [fanout_groups $level $fanout] {
      set x 0
      set y 0
      foreach item $group {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set buffer [odb::dbInst_create $block $master fanout_${name}_${depth}_$index]
      set output [odb::dbNet_create $block fanout_${name}_${depth}_${index}_net]
      [$buffer findITerm X] connect $output
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      lappend created $buffer
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set level $next
  }
  foreach item $level {
    set iterm [lindex $item 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  foreach buffer $created {
    $buffer setDoNotTouch 1
  }
  return [list [llength $created] $depth]
}

