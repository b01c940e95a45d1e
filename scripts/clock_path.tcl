proc lib_cell {instance} {
  set cell [get_lib_cells -quiet -of_objects $instance]
  if {[llength $cell] != 1 || $cell eq "NULL"} {
    error "[get_full_name $instance] has no Liberty view"
  }
  return $cell
}

proc passing_arcs {cell} {
  global arcs_of_cell
  if {![info exists arcs_of_cell($cell)]} {
    set through {}
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] eq "combinational"} {
        dict lappend through [[$arc_set from] bus_name] [[$arc_set to] bus_name]
      }
    }
    set arcs_of_cell($cell) $through
  }
  return $arcs_of_cell($cell)
}

proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    return [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet] getName]]
  }
  return [get_nets -of_objects $pin]
}

proc db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Stages of the clock path to a register clock pin, from the clock pin on.
proc clock_stages {pin} {
  set block [ord::get_db_block]
  set stages {}
  while {1} {
    set net [net_of $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      foreach bterm [[$block findNet [get_full_name $net]] getBTerms] {
        foreach clock [all_clocks] {
          foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq [$bterm getName]} {
              set driver $source
            }
          }
        }
      }
    }
    if {$driver eq ""} {
      error "net [get_full_name $net] has no driver"
    }
    set stages [linsert $stages 0 [list $driver $pin $net]]
    if {[$driver is_top_level_port]} {
      return $stages
    }
    set instance [get_cells -of_objects $driver]
    set output [get_property $driver lib_pin_name]
    set pin ""
    dict for {from outputs} [passing_arcs [lib_cell $instance]] {
      if {$output in $outputs} {
        set candidate [get_pins [get_full_name $instance]/$from]
        if {[llength [get_property $candidate clocks]] > 0} {
          set pin $candidate
        }
      }
    }
    if {$pin eq ""} {
      error "no clock input leads to [get_full_name $driver]"
    }
  }
}

proc write_pin {out net_name role pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set owner port
    set ref -
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "shape $net_name $role [[$box getTechLayer] getName] [box_text $box]"
      }
    }
  } else {
    set owner [get_full_name [get_cells -of_objects $pin]]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set iterm [[db_inst $owner] findITerm [get_property $pin lib_pin_name]]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach layer [lsort -unique $layers] {
      puts $out "shape $net_name $role $layer [box_text [$iterm getBBox]]"
    }
  }
  puts $out "pin $net_name $role $name $owner $ref [format %.4f [get_property $pin arrival_max_rise]]\
 [format %.4f [get_property $pin slew_max_rise]]"
}

# The wire is written as stored, segments and vias without junctions, so the
# script joins them by their coordinates.
proc write_wire {out net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$net eq "NULL"} {
    error "no net $net_name in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "net $net_name is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  set points [dict create]
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH - \
      $::odb::dbWireDecoder_SHORT - \
      $::odb::dbWireDecoder_VWIRE {
        set layer [[$decoder getLayer] getName]
        set last ""
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set layer [[$decoder getLayer] getName]
        set last [dict get $points [$decoder getJunctionValue]]
      } \
      $::odb::dbWireDecoder_POINT - \
      $::odb::dbWireDecoder_POINT_EXT {
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne ""} {
          puts $out "segment $net_name $layer $last $point"
        }
        set last $point
        dict set points [$decoder getJunctionId] $point
      } \
      $::odb::dbWireDecoder_VIA - \
      $::odb::dbWireDecoder_TECH_VIA {
        if {$opcode == $::odb::dbWireDecoder_VIA} {
          set via [$decoder getVia]
        } else {
          set via [$decoder getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        puts $out "via $net_name $bottom $top $last"
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
        dict set points [$decoder getJunctionId] $last
      }
  }
}

set_thread_count $::env(PATH_THREADS)

# READ LAYOUT
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_db $::env(PATH_DB)
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATH_SPEF)
# The worst slack is read first to build the timing graph. Arrivals read as
# properties before it crash the timer.
report_worst_slack -max

set block [ord::get_db_block]
set out [open $::env(PATH_OUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

# CORE TAPS
# Each core tap's flops are found by following its output through the tree
# builder's buffers. Of the gated taps and of the free ones, the tap whose
# flops arrive latest on average is taken.
set latest [dict create]
foreach inst [$block getInsts] {
  set tap [$inst getName]
  if {![regexp {^clkbuf_tap_(gate[0-9]+|core)_[0-9]+$} $tap]} {
    continue
  }
  set arrivals {}
  set latest_pin ""
  set frontier [list [get_pins $tap/X]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set instance [get_cells -of_objects $pin]
        set cell [lib_cell $instance]
        set through [passing_arcs $cell]
        set port [get_property $pin lib_pin_name]
        if {[dict exists $through $port]} {
          foreach output [dict get $through $port] {
            set output_pin [get_pins [get_full_name $instance]/$output]
            set output_net [get_nets -quiet -of_objects $output_pin]
            if {[llength $output_net] == 1 && $output_net ne "NULL"} {
              lappend next $output_pin
            }
          }
        } elseif {[get_property $pin is_register_clock] && ![get_property $cell is_memory]} {
          set arrival [get_property $pin arrival_max_rise]
          if {$latest_pin eq "" || $arrival > $latest_arrival} {
            set latest_pin $pin
            set latest_arrival $arrival
          }
          lappend arrivals $arrival
        }
      }
    }
    set frontier $next
  }
  if {[llength $arrivals] == 0} {
    error "tap $tap reaches no flop"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out "tap $tap [llength $arrivals] [format %.4f $mean] [format %.4f $latest_arrival]"
  set group [expr {[string match clkbuf_tap_gate* $tap] ? "gated" : "free"}]
  if {![dict exists $latest $group] || $mean > [lindex [dict get $latest $group] 1]} {
    dict set latest $group [list $tap $mean $latest_pin]
  }
}

# PATHS
# Each path is written from its latest flop back to the clock pin: each load
# pin and the driver of its net with late arrival and slew in ns, the pins'
# shapes, and the routed wire of every net once.
set written [dict create]
dict for {group entry} $latest {
  lassign $entry tap mean path_end
  puts $out "path $group $tap [format %.4f $mean]"
  foreach stage [clock_stages $path_end] {
    lassign $stage driver load net
    set net_name [get_full_name $net]
    write_pin $out $net_name driver $driver
    write_pin $out $net_name load $load
    if {![dict exists $written $net_name]} {
      write_wire $out $net_name
      dict set written $net_name 1
    }
  }
}
close $out
