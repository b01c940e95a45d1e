proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
    set twin ${prefix}s${kind}_$drive
    if {[[ord::get_db] findMaster $twin] ne "NULL"} {
      return $twin
    }
  }
  return ""
}

# The twins carry two more pins, so the database refuses swapMaster. Each flop is rebuilt under its
# own name with the same connections instead.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set keep [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    $flop setDoNotTouch $keep
    incr swapped
  }
  puts "scan flops: $swapped swapped for their scan twins"
  return $swapped
}
