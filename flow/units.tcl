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
