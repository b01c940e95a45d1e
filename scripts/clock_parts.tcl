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

proc pin_load {cell port} {
  global load_of_port
  set key [get_full_name $cell]/$port
  if {![info exists load_of_port($key)]} {
    set lib_pin [get_lib_pins -quiet $key]
    if {[llength $lib_pin] != 1} {
      error "no Liberty pin $key"
    }
    set load_of_port($key) [get_property $lib_pin capacitance]
  }
  return $load_of_port($key)
}

proc pf {farads} {
  return [format %.6g [expr {$farads * 1e12}]]
}

set_thread_count $::env(PARTS_THREADS)

# READ LAYOUT
foreach lib $::env(PARTS_LIBS) {
  read_liberty $lib
}
read_db $::env(PARTS_DB)
read_sdc $::env(PARTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PARTS_SPEF)
set scene [sta::cmd_scene]

set out [open $::env(PARTS_OUT) w]
foreach clock [all_clocks] {
  if {[llength [get_property $clock sources]] > 0} {
    puts $out "clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]"
  }
}

# CLOCK NETWORK
# Each clock is followed from its pin through every cell arc that passes it
# on. A net is written with its wire and pin capacitance in pF, then its
# loads by kind: pass (the clock goes on through the cell), register, macro
# or other. Register clock pins carry their rise and fall slew in ns. A cell
# output that the clock reaches but that drives no net is written as open.
set visited [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set frontier [get_property $clock sources]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      if {[$driver is_top_level_port]} {
        set port_net [[[ord::get_db_block] findBTerm [get_full_name $driver]] getNet]
        set nets [get_nets [$port_net getName]]
      } else {
        set nets [get_nets -of_objects $driver]
      }
      foreach net $nets {
        if {$net eq "NULL"} {
          puts $out "open [get_full_name $driver]"
          continue
        }
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} {
          continue
        }
        dict set visited $net_name 1
        if {[$driver is_top_level_port]} {
          set driver_text "port [get_full_name $driver] -"
        } else {
          set driver_cell [get_cells -of_objects $driver]
          set driver_text "[get_full_name $driver_cell] [get_full_name $driver] [get_property $driver_cell ref_name]"
        }
        puts $out "net $net_name $clock_name $driver_text\
 [pf [sta::Net_wire_capacitance $net $scene max]] [pf [sta::Net_pin_capacitance $net $scene max]]"
        foreach pin [get_pins -of_objects $net] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set instance [get_cells -of_objects $pin]
          set cell [lib_cell $instance]
          set port [get_property $pin lib_pin_name]
          set load [pin_load $cell $port]
          set through [passing_arcs $cell]
          if {[dict exists $through $port]} {
            puts $out "load pass [get_full_name $pin] [get_name $cell] $load"
            foreach output [dict get $through $port] {
              lappend next [get_pins [get_full_name $instance]/$output]
            }
          } elseif {[get_property $cell is_memory]} {
            puts $out "load macro [get_full_name $pin] [get_name $cell] $load"
          } elseif {[get_property $pin is_register_clock]} {
            puts $out "load register [get_full_name $pin] [get_name $cell] $load\
 [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
          } else {
            puts $out "load other [get_full_name $pin] [get_name $cell] $load"
          }
        }
      }
    }
    set frontier $next
  }
}
close $out
