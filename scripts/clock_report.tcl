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

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc instance_of {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

proc ns {value} {
  return [format %.4f $value]
}

# READ LAYOUT
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

set out [open $::env(CLOCK_OUT) w]

# CLOCK TREE
# Each clock is followed from its source through every cell arc that passes
# it on (buffers, inverters, gates and muxes) down to the pins where it stops.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  set source_arrival [get_property [lindex $sources 0] arrival_max_rise]
  puts $out "clock $clock_name [ns $source_arrival]"

  set frontier [lmap source $sources {list $source 0}]
  set visited [dict create]
  set levels 0
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry driver level
      set levels [expr {max($levels, $level)}]
      foreach net [get_nets -of_objects $driver] {
        foreach pin [get_pins -of_objects $net] {
          set name [get_full_name $pin]
          if {[dict exists $visited $name] || $clock_name ni [clock_names $pin]} {
            continue
          }
          dict set visited $name 1
          puts $out "tree $name [ns [get_property $pin slew_max]]"
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
          set through [passing_arcs $cell]
          set port_name [$pin port_name]
          if {[dict exists $through $port_name]} {
            foreach output [dict get $through $port_name] {
              lappend next [list [get_pins [instance_of $pin]/$output] [expr {$level + 1}]]
            }
          }
        }
      }
    }
    set frontier $next
  }
  puts $out "levels $clock_name $levels"
}

# REGISTER CLOCK PINS
# Flops and macros count. Latches and clock gates are left out, since they
# are not the launch or capture points that skew is about.
set register_clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [clock_names $pin]
  if {[llength $clocks] == 1} {
    dict set register_clock_pin [instance_of $pin] [list $pin [lindex $clocks 0]]
  }
}

# REGISTERS AT PORTS
# A register is at a port where a timed path runs from an input port to its
# data pin, or from it to an output port. Constant inputs give no such path.
set at_port [dict create]
set inputs [all_inputs -no_clocks]
if {[llength $inputs] > 0} {
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_check] && [$path_end check_role] eq "setup"} {
      dict set at_port [instance_of [$path_end pin]] 1
    }
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [$path_end startpoint]
  if {[$path_end is_output_delay] && ![$start is_top_level_port]} {
    dict set at_port [instance_of $start] 1
  }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
dict for {instance entry} $register_clock_pin {
  lassign $entry pin clock_name
  set kind [expr {[get_property [get_lib_cells -of_objects [get_cells $instance]] is_memory] ? "macro" : "flop"}]
  set port [expr {[dict exists $at_port $instance] || [string match $::env(CLOCK_PORT_EXTRA) $instance]}]
  set box [[[ord::get_db_block] findInst $instance] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  puts $out "sink $clock_name [get_full_name $pin] [ns [get_property $pin arrival_max_rise]] $kind $port [format %.1f $x]"
}

# SRAM CLOCK PINS
# Each macro clock pin is paired with the registers that capture its read data, or with those that
# launch its inputs where the port only writes.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set instance [instance_of $pin]
  if {![get_property [get_lib_cells -of_objects [get_cells $instance]] is_memory]} {
    continue
  }
  if {![regexp {clk([0-9])$} [get_full_name $pin] -> port] || [llength [clock_names $pin]] != 1} {
    continue
  }
  set registers [get_fanout -from [get_pins -quiet $instance/dout${port}*] -endpoints_only -only_cells]
  set side capture
  if {[llength $registers] == 0} {
    set registers [get_fanin -to [get_pins -quiet "$instance/addr${port}* $instance/din${port}* $instance/csb${port}"] \
      -startpoints_only -only_cells]
    set side launch
  }
  set arrivals {}
  foreach register $registers {
    set clock_pin [get_pins -quiet -of_objects $register -filter "is_register_clock"]
    if {[llength $clock_pin] == 1} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  if {[llength $arrivals] == 0} {
    puts $out "pair [get_full_name $pin] [ns [get_property $pin arrival_max_rise]] $side 0 nan"
  } else {
    puts $out "pair [get_full_name $pin] [ns [get_property $pin arrival_max_rise]] $side [llength $arrivals]\
 [ns [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]"
  }
}

close $out
