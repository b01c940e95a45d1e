source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl
source [file dirname [info script]]/spares.tcl
source $::env(PNR_HOOKS)

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)
set started [clock seconds]

# READ DESIGN
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $results/2_place.odb
read_sdc $::env(PNR_FUNC_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set summary [open $reports/3_cts.txt w]

# CLOCK GATES
set gates [get_cells -filter "ref_name =~ $clock_gate_pattern"]
puts $summary "clock gates: [llength $gates]"
foreach gate $gates {
  puts $summary "  [get_full_name $gate] ([get_property $gate ref_name])"
}

# The gates keep their size through the tree and repair. Left free, the tree builder resized them
# and the tree came out 0.7 ns later at the slow corner (4.6 ns against 3.9 ns).
set_dont_touch $gates

# PORT REGISTERS
# Port budgets count from the clock at the pin, so the registers that take data from an input port
# or drive an output port hang on taps of their own, which get no padding and so arrive as early as
# their distance from the clock pin allows. Those behind a clock gate stay with their gate.
set port_pins {}
set inputs [all_inputs -no_clocks]
set port_ends [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
set port_starts [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set port_registers {}
foreach path_end $port_ends {
  if {[$path_end is_check] && [$path_end check_role] eq "setup"} {
    lappend port_registers [get_cells -of_objects [$path_end pin]]
  }
}
foreach path_end $port_starts {
  if {[$path_end is_output_delay] && ![[$path_end startpoint] is_top_level_port]} {
    lappend port_registers [get_cells -of_objects [$path_end startpoint]]
  }
}
set clock_net [[$block findBTerm clk] getNet]
foreach register [lsort -unique [lmap register $port_registers {get_full_name $register}]] {
  set iterm [[$block findInst $register] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
    lappend port_pins $iterm
  }
}
# The core reset synchronizer's release flop drives the reset of many port registers. Clocked with
# the core registers it launched up to 2.7 ns after them at the slow corner, and their recovery
# checks missed through the 6 ns of the reset tree. It is clocked with them instead.
foreach inst [$block getInsts] {
  if {[string match $core_reset_release [$inst getName]]} {
    lappend port_pins [$inst findITerm CLK]
  }
}
puts $summary "port registers on taps of their own: [llength $port_pins]"

# SRAM CLOCK PINS
# The tree builder gives macros a short branch of their own, well ahead of the registers that take
# their read data. Each macro clock pin is taken off the clock here and joined after the tree at a
# leaf of the registers that capture its read data, or that launch its inputs on a write-only port.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    if {![regexp {^clk([0-9])$} [[$iterm getMTerm] getName] -> port] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal]} {
        set driver [[[$source getInst] getMaster] getName]
      }
    }
    if {$driver eq $tie_cell} {
      continue
    }
    set registers [get_fanout -from [get_pins -quiet $name/dout${port}*] -endpoints_only -only_cells]
    set side capture
    if {[llength $registers] == 0} {
      set inputs [get_pins -quiet "$name/addr${port}* $name/din${port}* $name/csb${port}"]
      set registers [get_fanin -to $inputs -startpoints_only -only_cells]
      set side launch
    }
    set clock_pins {}
    foreach register $registers {
      set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
      if {$clock_pin ne ""} {
        lappend clock_pins $clock_pin
      }
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName] $side $clock_pins]
    $iterm disconnect
  }
}

# CLOCK ROOT
# One trunk takes the clock from the pin to a root at the corridor crossing nearest the centre of the
# register mass, where the gates and the free branch start. Each branch drives hubs at the corridor
# crossings, and each hub the taps that join the corridors nearest to it. The hubs are balanced by
# padding ahead of them, which serves all of a hub's taps: padded tap by tap from five gated trunks
# at the pin, run 67 took 1,677 padding buffers and 16 mW.
source [file dirname [info script]]/clock_trunk.tcl
clock_corridors $macro_halo $corridor_min_width
set dbu [$block getDbUnitsPerMicron]
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2.0 / $dbu}]
set hub_x ""
foreach x $trunk(vertical) {
  if {$hub_x eq "" || abs($x - $pin_x) < abs($hub_x - $pin_x)} {
    set hub_x $x
  }
}
set pin_hub [point_key $hub_x [lindex $trunk(core) 1]]

# SINKS BY SOURCE
proc sink_of {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core_x [expr {([lindex $trunk(core) 0] + [lindex $trunk(core) 2]) / 2.0}]
set port_west {}
set port_east {}
foreach iterm $port_pins {
  set sink [sink_of $iterm]
  if {[lindex $sink 1] < $core_x} {
    lappend port_west $sink
  } else {
    lappend port_east $sink
  }
}
set port_iterms [dict create]
foreach iterm $port_pins {
  dict set port_iterms $iterm 1
}
set gate_clock_pins [dict create]
foreach gate $gates {
  dict set gate_clock_pins [[$block findInst [get_full_name $gate]] findITerm CLK] 1
}
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal] || [dict exists $port_iterms $iterm] || [dict exists $gate_clock_pins $iterm]} {
    continue
  }
  lappend free_sinks [sink_of $iterm]
}
set gated_sinks [dict create]
foreach gate $gates {
  set inst [$block findInst [get_full_name $gate]]
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks [sink_of $iterm]
    }
  }
  dict set gated_sinks [get_full_name $gate] $sinks
}

set sum_x 0.0
set sum_y 0.0
set count 0
foreach sink [concat $free_sinks {*}[dict values $gated_sinks]] {
  set sum_x [expr {$sum_x + [lindex $sink 1]}]
  set sum_y [expr {$sum_y + [lindex $sink 2]}]
  incr count
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set root ""
foreach node $trunk(nodes) {
  if {$root eq "" || [distance $node $centre] < [distance $root $centre]} {
    set root $node
  }
}
puts $summary "corridors: x [join [lmap x $trunk(vertical) {format %.1f $x}] {, }] um;\
  y [join [lmap y $trunk(horizontal) {format %.1f $y}] {, }] um; pin at $pin_hub"
puts $summary [format "register mass centred at %.0f %.0f um, clock root at %s" {*}$centre $root]

set trunk_buffers 0
lassign $root root_x root_y
set root_targets {}
set row 0
foreach gate $gates {
  set inst [$block findInst [get_full_name $gate]]
  $inst setDoNotTouch 0
  [$inst findITerm CLK] disconnect
  $inst setLocation [expr {round($root_x * $dbu)}] [expr {round(($root_y + $row_height * (2 + $row)) * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend root_targets [list gate$row $root [$inst findITerm CLK]]
  incr row
}
set root_master [[ord::get_db] findMaster $trunk_buffer]
set free_root [odb::dbInst_create $block $root_master clkbuf_root_free]
set free_net [odb::dbNet_create $block clknet_root_free]
$free_net setSigType CLOCK
[$free_root findITerm X] connect $free_net
$free_root setLocation [expr {round($root_x * $dbu)}] [expr {round(($root_y - $row_height * 2) * $dbu)}]
$free_root setPlacementStatus PLACED
lappend root_targets [list free $root [$free_root findITerm A]]
incr trunk_buffers [build_trunk root $clock_net $pin_hub $root_targets $trunk_spacing $trunk_pin_length $trunk_buffer]
set_dont_touch $gates

# TAPS, HUBS AND TRUNKS
set core_taps {}
set tap_sinks [dict create]
set tap_hub [dict create]
set hub_inputs [dict create]
proc remember_taps {taps} {
  global tap_sinks
  foreach tap $taps {
    lassign $tap name point input net
    set iterms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend iterms $iterm
      }
    }
    dict set tap_sinks $name $iterms
  }
}

# The corridor crossing nearest a tap, along the corridor that the tap joins.
proc hub_node {point} {
  lassign [corridor_join $point] join edge
  lassign $edge a b
  return [expr {[distance $join $a] <= [distance $join $b] ? $a : $b}]
}

# A branch from driver_net at the root to a hub at each crossing that has taps, and from each hub to
# its taps. Returns the number of trunk buffers.
proc build_branch {label driver_net taps} {
  global root trunk_spacing trunk_pin_length trunk_buffer tap_hub hub_inputs
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $trunk_buffer]
  set by_node [dict create]
  foreach tap $taps {
    dict lappend by_node [hub_node [lindex $tap 1]] $tap
  }
  set hubs {}
  set count 0
  set index 0
  dict for {node members} $by_node {
    set name ${label}_$index
    incr index
    set inst [odb::dbInst_create $block $master clkbuf_hub_$name]
    set net [odb::dbNet_create $block clknet_hub_$name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lassign $node x y
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    lappend hubs [list $name $node [$inst findITerm A]]
    dict set hub_inputs $name [list [$inst findITerm A] $node]
    foreach tap $members {
      dict set tap_hub [lindex $tap 0] $name
    }
    incr count [build_trunk $name $net $node [lmap tap $members {lrange $tap 0 2}] $trunk_spacing $trunk_pin_length \
      $trunk_buffer]
  }
  incr count [build_trunk $label $driver_net $root $hubs $trunk_spacing $trunk_pin_length $trunk_buffer]
  return $count
}

# Hubs stand at most $hub_spacing um apart along the corridors, so that no tap is far from its hub.
set plain_nodes $trunk(nodes)
set plain_edges $trunk(edges)
set edges {}
foreach edge $plain_edges {
  lassign $edge a b
  set pieces [expr {max(1, int(ceil([distance $a $b] / $hub_spacing)))}]
  set last $a
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set next [expr {$piece == $pieces ? $b : [point_along $a $b [expr {[distance $a $b] * $piece / $pieces}]]}]
    lappend edges [list $last $next]
    if {$next ne $b} {
      lappend trunk(nodes) $next
    }
    set last $next
  }
}
set trunk(edges) $edges

set index 0
foreach gate $gates {
  set inst [$block findInst [get_full_name $gate]]
  set sinks [dict get $gated_sinks [get_full_name $gate]]
  set taps [build_taps gate$index $sinks $tap_grid $tap_min_sinks $tap_max_sinks $tap_buffer $tap_widest]
  remember_taps $taps
  lappend core_taps {*}$taps
  incr trunk_buffers [build_branch gate$index [[$inst findITerm GCLK] getNet] $taps]
  puts $summary "[get_full_name $gate]: [llength $sinks] sinks on [llength $taps] taps"
  incr index
}
set free_taps [build_taps core $free_sinks $tap_grid $tap_min_sinks $tap_max_sinks $tap_buffer $tap_widest]
remember_taps $free_taps
lappend core_taps {*}$free_taps
incr trunk_buffers [build_branch core $free_net $free_taps]
puts $summary "hubs: [dict size $hub_inputs]"
set trunk(nodes) $plain_nodes
set trunk(edges) $plain_edges

# The port registers stand near their pins, so their taps drive them directly, without a tree, in
# squares of the port grid and at most $port_tap_sinks to a tap, on trunks of their own from the pin.
# A tree under one tap for the west group put 2.0 ns of stages between its tap and the registers at
# the slow corner.
set port_taps {}
set direct_taps {}
foreach {side sinks} [list west $port_west east $port_east] {
  if {[llength $sinks] > 0} {
    lappend direct_taps {*}[build_taps $side $sinks $port_tap_grid 1 $port_tap_sinks $tap_buffer]
  }
}
remember_taps [concat $port_taps $direct_taps]
foreach side {west east} {
  set targets {}
  foreach tap $direct_taps {
    if {[string match $side* [lindex $tap 0]]} {
      lappend targets [lrange $tap 0 2]
    }
  }
  if {[llength $targets] > 0} {
    incr trunk_buffers [build_trunk $side $clock_net $pin_hub $targets $port_trunk_spacing $trunk_pin_length \
      $trunk_buffer]
  }
}
puts $summary "free sinks: [llength $free_sinks] on [llength $free_taps] taps; port registers: [llength $port_west] west,\
  [llength $port_east] east"
puts $summary "trunk buffers: $trunk_buffers"

# LEAVES
# Leaves drive at most 32 pins within 60 um. With the builder's own clusters of up to 64 pins, 164
# register and macro clock pins had over 150 ps of slew at the typical corner after routing.
# A skew bound of 0 spends no skew on data paths.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set tap_nets [lmap tap [concat $core_taps $port_taps] {[lindex $tap 3] getName}]
bounded_clock_tree $clock_max_skew $clock_max_slew [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_leaf_buffer \
  -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter \
  -clk_nets [concat $tap_nets [list [$cfg_net getName]]]]

# BALANCE
# The taps are brought to the latest tap of their set on placement estimates: first by clock buffers
# ahead of each tap buffer, then by the size of the tap buffer. Routed, each tap came out 0.2 to 0.5
# ns later than estimated, the same within 0.09 ns (one standard deviation) from tap to tap. Balanced
# on a trial global route instead, whose wires are longer than the router's on the long trunk runs,
# the taps spread by 0.18 ns after routing.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc tap_arrivals {taps} {
  global tap_sinks
  set arrivals [dict create]
  foreach tap $taps {
    set name [lindex $tap 0]
    dict set arrivals $name [mean_arrival [lmap iterm [dict get $tap_sinks $name] {sta::db_to_sta_pin $iterm}]]
  }
  return $arrivals
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cfg_pins {}
foreach pin [all_registers -clock_pins] {
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] eq "cfg_clk"} {
    lappend cfg_pins $pin
  }
}
# SRAM CLOCK PINS AGAIN
# A macro pin gets a clock buffer of its own beside the pin, fed from the tree of the tap that
# clocks most of its registers: from the net on the way from that tap down to the leaf nearest the
# pin whose estimated arrival puts the pin closest to $sram_clock_lead ahead of its registers.
# Hung on the leaf itself, one pin's detour round its macro made the leaf 839 um of wire, and the
# leaf's registers and the pin reached 208 and 285 ps of slew at the typical corner. Fed always
# from the leaf's input, run 45's u_sym_ram0 pin, 298 um from that leaf, lagged its registers by
# 0.315 ns at the slow corner. The pins are hung before the taps are balanced, since a feed from high
# in a tap's tree loads the whole tree: hung after the balance, four taps that fed a pin from their
# own net came 0.5 ns later than the rest after routing.
array unset leaves
foreach tap $core_taps {
  set name [lindex $tap 0]
  set leaves($name) {}
  set frontier [list [lindex $tap 3]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
          continue
        }
        set output [[[$iterm getInst] findITerm X] getNet]
        set drives_registers 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && ![string match *__clkbuf_* [[[$load getInst] getMaster] getName]]} {
            set drives_registers 1
          }
        }
        if {$drives_registers} {
          lappend leaves($name) [$iterm getInst]
        } else {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
}
set tap_of [dict create]
dict for {name iterms} $tap_sinks {
  foreach iterm $iterms {
    dict set tap_of $iterm $name
  }
}

# The nets from a tap's own net down to the input net of one of its leaves.
proc feed_nets {tap_net leaf} {
  set nets {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    set nets [linsert $nets 0 $net]
    if {[$net getId] == [$tap_net getId]} {
      return $nets
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  error "leaf [$leaf getName] does not hang below [$tap_net getName]"
}

set sram_report [open $reports/3_cts_sram_clock.txt w]
puts $sram_report [format "%-28s %-7s %-9s %-14s %-6s %-26s %8s %s" pin side registers tap level "feed net" "lead ns" \
  "distance um"]
set sram_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm root side clock_pins
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[llength $clock_pins] == 0} {
    error "$pin: no registers take its read data or launch its inputs"
  }
  set votes [dict create]
  foreach clock_pin $clock_pins {
    set register_iterm [sta::sta_to_db_pin $clock_pin]
    if {[dict exists $tap_of $register_iterm] && [info exists leaves([dict get $tap_of $register_iterm])]} {
      dict incr votes [dict get $tap_of $register_iterm]
    }
  }
  if {[dict size $votes] == 0} {
    error "$pin: none of its registers hangs on a core tap"
  }
  set source [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set tap_net ""
  foreach tap $core_taps {
    if {[lindex $tap 0] eq $source} {
      set tap_net [lindex $tap 3]
    }
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach buffer $leaves($source) {
    lassign [$buffer getLocation] x y
    set way [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $way < $distance} {
      set nearest $buffer
      set distance $way
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$sram_buffers]
  set leaf [odb::dbNet_create $block clknet_sram_$sram_buffers]
  incr sram_buffers
  $leaf setSigType CLOCK
  [$buffer findITerm X] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set sta_pin [get_pins $pin]
  set best ""
  set level 0
  foreach net [feed_nets $tap_net $nearest] {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $clock_pins] - [get_property $sta_pin arrival_max_rise]}]
    if {$best eq "" || abs($lead - $sram_clock_lead) < abs($best_lead - $sram_clock_lead)} {
      set best $net
      set best_lead $lead
      set best_level $level
    }
    incr level
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $best
  puts $sram_report [format "%-28s %-7s %-9d %-14s %-6d %-26s %8.3f %.0f" $pin $side [llength $clock_pins] $source \
    $best_level [$best getName] $best_lead [expr {double($distance) / $dbu}]]
}
estimate_parasitics -placement

set raw_arrivals [tap_arrivals [concat $core_taps $direct_taps]]

# HUB PADDING
# Each hub gets padding buffers ahead of it until its latest tap comes within a padding step of the
# latest core tap. What is left differs within a hub only, and is mended at the taps below.
set core_latest 0.0
foreach tap $core_taps {
  set core_latest [expr {max($core_latest, [dict get $raw_arrivals [lindex $tap 0]])}]
}
set hub_pads [dict create]
set hub_padding 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set arrivals [tap_arrivals $core_taps]
  set hub_latest [dict create]
  foreach tap $core_taps {
    set name [lindex $tap 0]
    set hub [dict get $tap_hub $name]
    if {![dict exists $hub_latest $hub] || [dict get $arrivals $name] > [dict get $hub_latest $hub]} {
      dict set hub_latest $hub [dict get $arrivals $name]
    }
  }
  dict for {hub latest} $hub_latest {
    lassign [dict get $hub_inputs $hub] input node
    set stages [expr {int(floor(($core_latest - $latest) / $pad_stage_delay + 0.3))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins [get_pins [[$input getInst] getName]/A] -buffer_cell $pad_buffer \
        -location $node -buffer_name clkbuf_hubpad_$hub -net_name clknet_hubpad_$hub
      dict incr hub_pads $hub
      incr hub_padding
    }
  }
  estimate_parasitics -placement
}
puts $summary "hub padding: $hub_padding buffers ahead of [dict size $hub_pads] of [dict size $hub_inputs] hubs"
set built_arrivals [tap_arrivals [concat $core_taps $direct_taps]]

# Each set of taps is moved by what it lacks of its latest tap, first by whole padding buffers and
# then by the size of each tap buffer, from the sizes given. The port taps keep their largest size,
# since they drive registers directly. Returns the latest arrival.
proc balance_taps {taps tap_sizes} {
  global first_arrivals pad_stages padding pad_stage_delay pad_buffer pad_rounds built_arrivals
  set latest 0.0
  foreach tap $taps {
    set latest [expr {max($latest, [dict get $built_arrivals [lindex $tap 0]])}]
  }
  set before [tap_arrivals $taps]
  set aims [dict create]
  foreach tap $taps {
    set name [lindex $tap 0]
    dict set first_arrivals $name [dict get $built_arrivals $name]
    dict set aims $name [expr {[dict get $before $name] + $latest - [dict get $built_arrivals $name]}]
    dict set pad_stages $name 0
  }
  # A padding buffer's delay depends on what follows it, so the buffers go in over a few rounds.
  for {set round 0} {$round < $pad_rounds} {incr round} {
    set arrivals [tap_arrivals $taps]
    foreach tap $taps {
      lassign $tap name point input
      set stages [expr {int(floor(([dict get $aims $name] - [dict get $arrivals $name]) / $pad_stage_delay + 0.3))}]
      dict incr pad_stages $name $stages
      lassign $point x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -load_pins [get_pins [[$input getInst] getName]/A] -buffer_cell $pad_buffer \
          -location [list $x $y] -buffer_name clkbuf_pad_$name -net_name clknet_pad_$name
        incr padding
      }
    }
    estimate_parasitics -placement
  }
  set arrivals [dict create]
  foreach size $tap_sizes {
    foreach tap $taps {
      [[lindex $tap 2] getInst] swapMaster [[ord::get_db] findMaster $size]
    }
    dict set arrivals $size [tap_arrivals $taps]
  }
  # The smallest size within a tolerance of the best fit is taken, because a tap drives one buffer
  # and the larger sizes cost power for no delay.
  global tap_size_tolerance
  foreach tap $taps {
    set name [lindex $tap 0]
    set errors [lmap size $tap_sizes {expr {abs([dict get $aims $name] - [dict get $arrivals $size $name])}}]
    set best_error [tcl::mathfunc::min {*}$errors]
    foreach size $tap_sizes error $errors {
      if {$error <= $best_error + $tap_size_tolerance} {
        set choice $size
      }
    }
    [[lindex $tap 2] getInst] swapMaster [[ord::get_db] findMaster $choice]
  }
  return $latest
}

set first_arrivals [dict create]
set pad_stages [dict create]
set padding 0
set latest [balance_taps $core_taps $tap_sizes]
foreach side {west east} {
  set side_taps {}
  foreach tap $direct_taps {
    if {[string match ${side}_* [lindex $tap 0]]} {
      lappend side_taps $tap
    }
  }
  if {[llength $side_taps] > 0} {
    puts $summary [format "%s port taps aimed at %.3f ns at ss" $side [balance_taps $side_taps [lrange $tap_sizes 0 0]]]
  }
}
puts $summary "balance: $padding padding buffers, taps aimed at [format %.3f $latest] ns at ss"
estimate_parasitics -placement
set final_arrivals [tap_arrivals [concat $core_taps $port_taps $direct_taps]]
set tap_report [open $reports/3_cts_taps.txt w]
puts $tap_report [format "%-10s %6s %16s %-10s %8s %8s %8s %6s %-26s %8s" tap sinks "place um" hub input raw built \
  pads size "mean ns"]
foreach tap [concat $core_taps $port_taps $direct_taps] {
  lassign $tap name point input net
  set raw [expr {[dict exists $raw_arrivals $name] ? [format %.3f [dict get $raw_arrivals $name]] : "-"}]
  set first [expr {[dict exists $first_arrivals $name] ? [format %.3f [dict get $first_arrivals $name]] : "-"}]
  set stages [expr {[dict exists $pad_stages $name] ? [dict get $pad_stages $name] : 0}]
  set hub [expr {[dict exists $tap_hub $name] ? [dict get $tap_hub $name] : "pin"}]
  puts $tap_report [format "%-10s %6d %16s %-10s %8.3f %8s %8s %6d %-26s %8.3f" $name [llength [dict get $tap_sinks $name]] \
    [join [lmap value $point {format %.0f $value}] ,] $hub [get_property [sta::db_to_sta_pin $input] arrival_max_rise] \
    $raw $first $stages [[[$input getInst] getMaster] getName] [dict get $final_arrivals $name]]
}
close $tap_report

# SMALL CLOCKS
# The tree builder can leave a clock of ten registers or fewer on its source. Every clock pin that is
# still driven straight from a port or a clock gate gets a clock buffer of its own net.
set sinks [concat [get_pins -of_objects $gates -filter "direction == input && name == CLK"] \
  [all_registers -clock_pins]]
array unset bare
foreach pin $sinks {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  if {[dict exists $gate_clock_pins $iterm]} {
    continue
  }
  set driver ""
  foreach source [$net getITerms] {
    if {[$source isOutputSignal]} {
      set driver [[$source getInst] getMaster]
    }
  }
  if {$driver ne "" && ([string match *__conb_* [$driver getName]] || [string match *__clk* [$driver getName]])} {
    continue
  }
  lappend bare([$net getName]) $pin
}
set small_clocks 0
foreach net [lsort [array names bare]] {
  if {[llength $bare($net)] > $small_clock_sinks} {
    error "clock net $net drives [llength $bare($net)] clock pins without a tree"
  }
  insert_buffer -buffer_cell $small_clock_buffer -load_pins $bare($net) \
    -buffer_name clkbuf_small -net_name clknet_small
  puts $summary "clock buffer added on $net for [llength $bare($net)] sinks"
  incr small_clocks
}
puts $summary "small clock nets buffered: $small_clocks"

# REGISTER PORT CLOCK
# In shift mode the tester drives both clocks in phase, and the register port's crossings are timed
# between them. The register-port tree is small and arrives about 3 ns before the core tree, so it
# is delayed by a chain of clock buffers at its root until its registers arrive with the core
# registers that they exchange data with. The chain stops $cfg_clock_early ahead of the core's mean
# on placement estimates: stopped 0.1 ns ahead on run 45, it came 0.50 ns behind the core after
# routing at the slow corner and 0.08 ns behind at the fast one, since its buffers spread out in
# legalization and the chain slows more than the wire-heavy core tree does at the slow corner.
set core_pins {}
foreach tap $core_taps {
  lappend core_pins {*}[lmap iterm [dict get $tap_sinks [lindex $tap 0]] {sta::db_to_sta_pin $iterm}]
}
estimate_parasitics -placement
set core_arrival [mean_arrival $core_pins]
set cfg_pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set delays 0
while {[mean_arrival $cfg_pins] < $core_arrival - $cfg_clock_early && $delays < 40} {
  insert_buffer -net [get_nets -of_objects [get_ports cfg_clk]] -buffer_cell $delay_clock_buffer \
    -location [list [expr {([$cfg_pin_box xMin] + [$cfg_pin_box xMax]) / 2.0 / $dbu}] \
      [expr {[$cfg_pin_box yMax] / double($dbu) + 10.0 + 2.72 * ($delays % 8)}]] \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delayed
  incr delays
  estimate_parasitics -placement
}
puts $summary [format "register-port clock delayed by %d buffers: %.2f ns against %.2f ns for the core registers" \
  $delays [mean_arrival $cfg_pins] $core_arrival]

# CONSTRAINTS ON THE BUILT TREE
# Port delays are referenced to the clock at the pin, so they are read again with propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_corner_slack $summary "after the tree, placement parasitics"
report_clock_skew -setup -digits 3 > $reports/3_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/3_cts_skew.rpt
report_clock_latency -digits 3 >> $reports/3_cts_skew.rpt

# Clock arrival at each SRAM clock pin against the registers on its leaf, late at the slow corner
# and early at the fast one.
puts $sram_report ""
puts $sram_report [format "%-28s %8s %8s %8s %8s  ns" pin "late" "leaf" "early" "leaf"]
foreach entry $macro_clocks {
  lassign $entry iterm root side clock_pins
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set late [[get_pins $pin] arrival rise max]
  set early [[get_pins $pin] arrival rise min]
  set leaf_late 0.0
  set leaf_early 0.0
  foreach clock_pin $clock_pins {
    set leaf_late [expr {$leaf_late + [$clock_pin arrival rise max]}]
    set leaf_early [expr {$leaf_early + [$clock_pin arrival rise min]}]
  }
  set count [expr {max([llength $clock_pins], 1)}]
  puts $sram_report [format "%-28s %8s %8s %8s %8s" $pin [ns $late] [ns [expr {$leaf_late / $count}]] \
    [ns $early] [ns [expr {$leaf_early / $count}]]]
}
close $sram_report

# INPUT HOLD DELAY
# Minimum input delays are 0, so every input path must last as long as its capture registers' clock
# arrival at the fast corner. The delay goes on the port's own net behind its port buffer, where it
# serves that port alone, and repair keeps it. Left to hold repair, it went onto logic that the port shares with register
# paths, and those paths then missed setup at the slow corner.
proc path_slack {port kind} {
  set ends [find_timing_paths -from $port -path_delay $kind -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set delay_report [open $reports/3_cts_input_delay.txt w]
puts $delay_report [format "%-16s %9s %9s %6s %9s %9s" port "hold ns" "setup ns" cells "hold ns" "setup ns"]
set delay_cells 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set hold [path_slack $port min]
  if {$hold eq "" || $hold >= $input_hold_margin} {
    continue
  }
  set setup [path_slack $port max]
  set hold_before $hold
  set setup_before $setup
  set port_net [[$block findBTerm $name] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "input $name has no port buffer"
  }
  lassign [$buffer getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set cells 0
  while {$hold < $input_hold_margin} {
    set cell [expr {$input_hold_margin - $hold > $long_delay_fast ? $long_delay_cell : $short_delay_cell}]
    set fast_delay [expr {$cell eq $long_delay_cell ? $long_delay_fast : $short_delay_fast}]
    if {$setup - $slow_to_fast * $fast_delay < $input_setup_reserve} {
      break
    }
    set_dont_touch [insert_buffer -net [[[$buffer findITerm X] getNet] getName] -buffer_cell $cell \
      -location $location -buffer_name input_hold -net_name input_hold_net]
    incr cells
    set hold [path_slack $port min]
    set setup [path_slack $port max]
  }
  incr delay_cells $cells
  puts $delay_report [format "%-16s %9.3f %9.3f %6d %9.3f %9.3f" $name $hold_before $setup_before $cells $hold $setup]
}
close $delay_report
puts $summary "input hold delay: $delay_cells cells behind the port buffers"

# BIN PORT REGISTERS
# Each bin output register takes the smallest drive of its kind again and keeps it, and its port
# buffer stands beside it, so that the register drives a few microns and the buffer the wire to the
# pin. Upsized by repair, or 90 um from a buffer at the east pin, a register took 1.1 to 1.2 ns from
# clock to Q at the slow corner, against 0.9 ns into a buffer beside it.
foreach port [get_ports {bin_valid bin_data* bin_rel* bin_stream* bin_index*}] {
  set buffer ""
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set register [$iterm getInst]
    }
  }
  regsub {_[0-9]+$} [[$register getMaster] getName] _1 smallest
  $register swapMaster [[ord::get_db] findMaster $smallest]
  lassign [$register getLocation] x y
  $buffer setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
  $register setDoNotTouch 1
}

# SCAN OUTPUTS
# Each scan output gets a port buffer at its pin, behind its gate with scan_mode. The outputs are
# constant in the functional constraints, so buffer_ports passed them over, and a short one was left
# driven straight from its gate.
foreach port [get_ports scan_out*] {
  set net [get_nets -of_objects $port]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  if {![string match *__buf_* [get_property $driver ref_name]]} {
    set pin [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
    set_dont_touch [insert_buffer -net [get_full_name $net] -buffer_cell $port_buffer \
      -location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {[$pin yMax] / double($dbu) + 5.0}]] \
      -buffer_name scan_out_buffer -net_name scan_out_buffered]
  }
}

# TIMING REPAIR

# The scan enable and scan mode are constants under the functional SDC, so no repair sees the slew
# on their fanout trees, which sign-off reads in shift mode. Their limits are mended here on
# placement estimates. Left to the rounds after routing, one tree net of 1.5 mm kept 1.7 ns of slew,
# because each round that buffered it also cost setup elsewhere and was undone.
set kept {}
foreach inst [$block getInsts] {
  if {[string match fanout_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Hold is repaired with scan_en free, so that the scan chains' hops between the two trees get their
# hold delay too, which the functional constraints would hide.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# CAPTURE REGISTERS
# Repair resizes the SRAM capture registers where they stand, and the last legalization then moved
# one of them 27.6 um along its strip on run 52, to 41.0 um from its read data pin against 40. Their
# strips' rows next to the macro hold a tap every 13.8 um, which leaves room for a register of
# 13.34 um at most, so a register at size 2 or 4 goes in one of the rows farther out, where a gap
# between taps holds one register of size 4. The registers are placed again here at their final
# sizes, and stand FIRM through the legalization, which moves the other cells round them.
#
# capture_fit places the registers of one strip, in the order of their pins, each within bound um
# of its pin: in each row the leftmost free, site-aligned place right of the registers already in
# that row, and of those the row where it ends first. It returns the places, or "" where one does
# not fit.
proc capture_fit {registers rows taken strip bound} {
  set places {}
  set next_free [dict create]
  foreach register $registers {
    lassign $register width pin_x pin_y inst
    set height [[$inst getMaster] getHeight]
    set best ""
    foreach row $rows {
      lassign $row row_y row_x site orient
      set reach [expr {$bound - abs($row_y + $height / 2.0 - $pin_y)}]
      if {$reach < 0} {
        continue
      }
      set left [expr {max([dict exists $next_free $row_y] ? [dict get $next_free $row_y] : [$strip xMin],
        $pin_x - $width / 2.0 - $reach)}]
      set right [expr {min([$strip xMax] - $width, $pin_x - $width / 2.0 + $reach)}]
      set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
      for {set k [expr {int(ceil(($left - $row_x) / double($site) - 1e-9))}]} {$row_x + $k * $site <= $right} {incr k} {
        set x [expr {$row_x + $k * $site}]
        set free 1
        foreach span $spans {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          if {$best eq "" || $x + $width < [lindex $best 0] + $width} {
            set distance [expr {abs($x + $width / 2.0 - $pin_x) + abs($row_y + $height / 2.0 - $pin_y)}]
            set best [list $x $row_y $orient $distance]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      return ""
    }
    lappend places [concat [list $inst] $best]
    dict set next_free [lindex $best 1] [expr {[lindex $best 0] + $width}]
  }
  return $places
}

# Places the registers of one strip with the smallest bound that fits, found to 0.25 um, and its
# enable register in the row farthest from the macro, nearest the middle. Returns the largest
# distance in um from a read data pin to the centre of its register.
proc settle_capture_strip {group} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  set registers {}
  set enables {}
  foreach inst [$group getInsts] {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin ""
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      foreach source [[$data getNet] getITerms] {
        if {[[[$source getInst] getMaster] isBlock]} {
          set pin [$source getBBox]
        }
      }
    }
    if {$pin eq ""} {
      lappend enables $inst
    } else {
      lappend registers [list [[$inst getMaster] getWidth] [expr {([$pin xMin] + [$pin xMax]) / 2.0}] \
        [expr {([$pin yMin] + [$pin yMax]) / 2.0}] $inst]
    }
  }
  set registers [lsort -real -index 1 $registers]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$strip yMin] && [$box yMax] <= [$strip yMax]
        && [$box xMin] <= [$strip xMin] && [$box xMax] >= [$strip xMax]} {
      lappend rows [list [$box yMin] [$box xMin] [[$row getSite] getWidth] [$row getOrient]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set members [$group getInsts]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {$inst in $members || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$strip xMin] && [$box xMin] < [$strip xMax]
        && [$box yMax] > [$strip yMin] && [$box yMin] < [$strip yMax]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set low 0
  # Where repair has upsized more registers than the strip holds, the widest goes back a size until
  # they fit, and the route stage's repair mends its paths.
  set high [expr {200 * $dbu}]
  set places [capture_fit $registers $rows $taken $strip $high]
  while {$places eq ""} {
    set widest [lindex [lsort -integer -index 0 -decreasing $registers] 0]
    lassign $widest width pin_x pin_y inst
    set size [regexp -inline {[0-9]+$} [[$inst getMaster] getName]]
    set smaller ""
    foreach candidate {4 2 1} {
      if {$candidate < $size && $smaller eq ""} {
        set smaller [[ord::get_db] findMaster [regsub {[0-9]+$} [[$inst getMaster] getName] $candidate]]
      }
    }
    if {$smaller eq "" || $smaller eq "NULL"} {
      error "no room for the registers of capture strip [$group getName]"
    }
    puts "[$group getName]: [$inst getName] goes from [[$inst getMaster] getName] to [$smaller getName] to fit"
    $inst swapMaster $smaller
    set registers [lmap register $registers {
      expr {[lindex $register 3] eq $inst ? [lreplace $register 0 0 [$smaller getWidth]] : $register}
    }]
    set places [capture_fit $registers $rows $taken $strip $high]
  }
  while {$high - $low > $dbu / 4} {
    set middle [expr {($low + $high) / 2}]
    set fit [capture_fit $registers $rows $taken $strip $middle]
    if {$fit eq ""} {
      set low $middle
    } else {
      set high $middle
      set places $fit
    }
  }
  set farthest 0.0
  foreach place $places {
    lassign $place inst x y orient distance
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    set farthest [expr {max($farthest, $distance / $dbu)}]
  }

  set far_row [expr {[$strip yMax] <= [lindex $registers 0 2] ? [lindex $rows 0] : [lindex $rows end]}]
  lassign $far_row row_y row_x site orient
  foreach inst $enables {
    set width [[$inst getMaster] getWidth]
    set aim [expr {int(round((([$strip xMin] + [$strip xMax] - $width) / 2.0 - $row_x) / $site))}]
    set first [expr {int(ceil(([$strip xMin] - $row_x) / double($site)))}]
    set final [expr {int(floor(([$strip xMax] - $width - $row_x) / double($site)))}]
    set x ""
    for {set step 0} {$step <= 2 * ($final - $first) + 1 && $x eq ""} {incr step} {
      set k [expr {$aim + ($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
      if {$k < $first || $k > $final} {
        continue
      }
      set x [expr {$row_x + $k * $site}]
      foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set x ""
          break
        }
      }
    }
    if {$x eq ""} {
      error "no room for [$inst getName] in capture strip [$group getName]"
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + $width}]]
  }
  return $farthest
}

set settled {}
foreach group [$block getGroups] {
  if {[string match capture_* [$group getName]]} {
    set farthest [settle_capture_strip $group]
    puts $summary [format "%s: registers settled, farthest %.1f um from its pin" [$group getName] $farthest]
    lappend settled $group
  }
}

# DETAILED PLACEMENT
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
check_placement
foreach group $settled {
  foreach inst [$group getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

puts $summary [spare_check $block $results/2_place_spares.txt]
write_db $results/3_cts.odb

# REPORTS
estimate_parasitics -placement
report_corner_slack $summary "after repair and legalization, placement parasitics"
report_checks -path_delay max -group_path_count 5 -sort_by_slack -scenes slow -format full_clock_expanded \
  > $reports/3_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -scenes fast -format full_clock_expanded \
  > $reports/3_cts_hold.rpt
report_clock_skew -setup -digits 3 >> $reports/3_cts_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/3_cts_skew.rpt
report_design_area
report_runtime $summary $started
close $summary
puts [exec cat $reports/3_cts.txt]
