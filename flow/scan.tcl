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

# A flop that takes its data straight from an input port or drives an output port. Scan ports do not
# count: the scan outputs still share the tie net of constant inputs until the chains are stitched.
proc at_port {inst} {
  foreach {pin direction} {D INPUT Q OUTPUT} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq $direction && ![string match scan_* [$bterm getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Each end of each chain takes the flop that is nearest its scan pin among those of the end's own
# clock that sit at a port, or where none is left, among those that a clock port drives directly.
# The flop trades places with the end, in its own chain or another, so that chain lengths and the
# order of clocks stay as they are. Ends already settled are not taken again, and the last flop is
# never one that the excluded pattern matches.
proc settle_chain_ends {chain_members first_stage} {
  set chains [llength $chain_members]
  set settled [dict create]
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach {end port excluded} [list 0 "scan_in\[$chain\]" "" end "scan_out\[$chain\]" $first_stage] {
      set members [lindex $chain_members $chain]
      set end_index [expr {$end eq "end" ? [llength $members] - 1 : 0}]
      set domain [lindex $members $end_index 1]
      lassign [pin_location $port] pin_x pin_y
      set best ""
      set best_cost ""
      for {set other 0} {$other < $chains} {incr other} {
        set index -1
        foreach flop [lindex $chain_members $other] {
          incr index
          lassign $flop inst flop_domain
          if {$flop_domain ne $domain || [dict exists $settled $other,$index]
              || [llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} {
            continue
          }
          if {$excluded ne "" && [regexp $excluded [string map {"\\" ""} [$inst getName]]]} {
            continue
          }
          lassign [$inst getLocation] x y
          set cost [list [expr {[at_port $inst] ? 0 : 1}] [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
          if {$best_cost eq "" || [lindex $cost 0] < [lindex $best_cost 0]
              || [lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1]} {
            set best [list $other $index]
            set best_cost $cost
          }
        }
      }
      if {$best ne ""} {
        lassign $best other index
        set taken [lindex $chain_members $other $index]
        lset chain_members $other $index [lindex $chain_members $chain $end_index]
        lset chain_members $chain $end_index $taken
      }
      dict set settled $chain,$end_index 1
    }
  }
  return $chain_members
}

# Flops are ordered along a serpentine of horizontal bands and cut into equal chains. The main
# clock's flops come first and the register port's last, so that one chain at most changes clock,
# and there a lock-up latch holds the last flop's data until the next clock edge has passed. The
# register port's flops end the last chain rather than start the first: its tree is delayed to the
# core's, and a scan input straight into it would need 4 ns of hold delay at the slow corner.
proc scan_stitch_chains {chains band first_stage lockup_master gate_master enable_port mode_port report_file} {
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
  foreach domain [concat [list $main_domain] [lsearch -all -inline -not $domains $main_domain]] {
    set members [lsearch -all -inline -index 1 $flops $domain]
    set members [lsort -integer -index 3 $members]
    set members [lsort -integer -index 2 $members]
    lappend order {*}$members
  }

  set total [llength $order]
  set chain_members {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    lappend chain_members [lrange $order $start [expr {$end - 1}]]
    set start $end
  }

  # The first and last flops of a chain are on the scan ports' paths, which are timed against the
  # clock at the pin, so they hang on the early tree that the clock stage gives port registers.
  # Flops that are on port paths anyway take these places, so that no internal register is
  # clocked early against its neighbours.
  set chain_members [settle_chain_ends $chain_members $first_stage]

  set enable [port_net $enable_port]
  set report [open $report_file w]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $chain_members $chain]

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

    # The scan output leaves its tie in the netlist and takes the last flop's output through an AND
    # gate with scan_mode. In functional mode the pin then stays at 0, as the RTL ties it, and does
    # not carry a chain end's clock domain out of the block.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $gate_master] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net $mode_port]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gated
    $bterm connect $gated
    set location [$previous_inst getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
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
