proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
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

proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        foreach pin {CLK A A0} {
          set next [[$source getInst] findITerm $pin]
          if {$next ne "NULL"} {
            break
          }
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc net_of_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Index of the member to put at one end of a chain: the flop nearest the pin, clocked straight from a
# clock port and in the same clock as the member now at that end (index 0 or end). Where none
# qualifies, the member at that end stays, or at the far end the nearest earlier one that the
# excluded pattern passes. Members before the index given as from are passed over.
proc chain_end {members end location excluded from} {
  set domain [lindex $members $end 1]
  set best [expr {$end eq "end" ? [llength $members] - 1 : 0}]
  set best_distance ""
  lassign $location pin_x pin_y
  for {set index $from} {$index < [llength $members]} {incr index} {
    lassign [lindex $members $index] inst flop_domain
    set net [[$inst findITerm CLK] getNet]
    if {$flop_domain ne $domain || [llength [$net getBTerms]] == 0} {
      continue
    }
    if {$excluded ne "" && [regexp $excluded [string map {"\\" ""} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  while {$best_distance eq "" && $excluded ne "" && $best > $from
         && [regexp $excluded [string map {"\\" ""} [[lindex $members $best 0] getName]]]} {
    incr best -1
  }
  return $best
}

# Flops are ordered along a serpentine of horizontal bands and cut into equal chains. The second
# clock's flops come first, so that one chain at most changes clock, and there a lock-up latch
# holds the last flop's data until the next clock edge has passed.
proc scan_stitch_chains {chains band first_stage lockup_master enable_port report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_dbu [expr {round($band * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {![regexp {__se?df} [[$inst getMaster] getName]] || $scd eq "NULL" || [$scd getNet] ne "NULL"} {
      continue
    }
    set domain [clock_root [$inst findITerm CLK]]
    set location [$inst getLocation]
    set x [lindex $location 0]
    set row [expr {[lindex $location 1] / $band_dbu}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $inst $domain $row $key]
  }
  if {[llength $flops] < $chains} {
    error "only [llength $flops] unstitched scan flops"
  }

  set domains [lsort -unique [lmap flop $flops {lindex $flop 1}]]
  set main_domain [lindex [lsort -decreasing -integer -index 1 [lmap domain $domains {
    list $domain [llength [lsearch -all -index 1 $flops $domain]]
  }]] 0 0]
  set order {}
  foreach domain [concat [lsearch -all -inline -not $domains $main_domain] [list $main_domain]] {
    set members [lsearch -all -inline -index 1 $flops $domain]
    set members [lsort -integer -index 3 $members]
    set members [lsort -integer -index 2 $members]
    lappend order {*}$members
  }

  set total [llength $order]
  set enable [port_net $enable_port]
  set report [open $report_file w]
  set latches 0
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    # The chain's first and last flops are on the scan ports' paths, which are timed against the
    # clock at the pin, so they must hang on the early tree that the clock stage gives port
    # registers. Each end is therefore the flop nearest its scan pin that its clock port drives
    # directly, of the same clock as the end it replaces. A chain never ends on the first flop of
    # a synchronizer.
    set first [chain_end $members 0 [pin_location "scan_in\[$chain\]"] "" 0]
    set members [concat [list [lindex $members $first]] [lreplace $members $first $first]]
    set last [chain_end $members end [pin_location "scan_out\[$chain\]"] $first_stage 1]
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [port_net "scan_in\[$chain\]"]
    set previous_domain ""
    set previous_inst ""
    foreach flop $members {
      lassign $flop inst domain
      if {$previous_domain ne "" && $domain ne $previous_domain} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous
        set location [$previous_inst getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        incr latches
      }
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $enable
      set previous [net_of_pin $inst Q]
      set previous_domain $domain
      set previous_inst $inst
    }

    # The scan output leaves its tie in the netlist and takes the last flop's output.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set readers 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach iterm [$old getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          set used 0
          foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old
      }
    }
    puts $report [format "chain %d: %d flops, %s to %s" $chain [llength $members] \
      [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  }
  puts $report "lock-up latches: $latches"
  close $report
  puts "scan chains: $chains chains over $total flops, $latches lock-up latches"
}
