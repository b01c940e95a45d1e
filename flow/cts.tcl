source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl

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
# or drive an output port are clocked early, from a tree of their own. Those behind a clock gate
# stay on their gate's tree.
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
foreach register [lsort -unique [lmap register $port_registers {get_full_name $register}]] {
  set iterm [[$block findInst $register] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk"} {
    lappend port_pins $iterm
  }
}
# The core reset synchronizer's release flop drives the reset of many port registers. Clocked on
# the main tree it launched up to 2.7 ns after them at the slow corner, and their recovery checks
# missed through the 6 ns of the reset tree. It is clocked with them instead.
foreach inst [$block getInsts] {
  if {[string match $core_reset_release [$inst getName]]} {
    lappend port_pins [$inst findITerm CLK]
  }
}
puts $summary "port registers on the free clock: [llength $port_pins]"
foreach iterm $port_pins {
  $iterm disconnect
}

# SRAM CLOCK PINS
# The tree builder gives macros a short branch of their own, well ahead of the registers that take
# their read data. Each macro clock pin is taken off the clock here and joined after the tree at the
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

# CLOCK TREE
# The gated branches of the lanes and the detector are balanced against the free tree. A skew bound
# of 0 spends no skew on data paths and has repair keep the tree as built. With a bound of 0.2 ns
# repair reshaped the tree, and on one placement the registers came out 0.38 ns later (mean 4.22
# against 3.84 ns at the slow corner).
# Leaves drive at most 32 pins within 60 um. With the builder's own clusters of up to 64 pins, 164
# register and macro clock pins had over 150 ps of slew at the typical corner after routing.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -sink_clustering_size $clock_leaf_sinks -sink_clustering_max_diameter $clock_leaf_diameter

# SRAM CLOCK PINS AGAIN
# Every leaf of one source has about the same latency, so a macro pin joins the leaf of that source
# whose buffer stands nearest to the pin, where the source is the clock port or the gate above the
# registers of its read data. Joined to those registers' own leaf, a pin hung at the end of a wire
# of several hundred microns, and a leaf buffer of its own beside them still left 693 ps of slew at
# the pin at the typical corner.
proc clock_source {net} {
  while 1 {
    set driver ""
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

array unset leaves
foreach net [$block getNets] {
  foreach source [$net getITerms] {
    if {[$source isOutputSignal] && [string match clkbuf_leaf_* [[$source getInst] getName]]} {
      lappend leaves([clock_source $net]) [$source getInst]
    }
  }
}

set sram_report [open $reports/3_cts_sram_clock.txt w]
puts $sram_report [format "%-28s %-7s %-9s %-14s %-22s %s" pin side registers source "leaf net" "distance um"]
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach entry $macro_clocks {
  lassign $entry iterm root side clock_pins
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[llength $clock_pins] == 0} {
    error "$pin: no registers take its read data or launch its inputs"
  }
  set source [clock_source [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]]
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
  # The pin gets a clock buffer of its own beside it, in parallel with that leaf's buffer. Hung on
  # the leaf itself, one pin's detour round its macro made the leaf 839 um of wire, and the leaf's
  # registers and the pin reached 208 and 285 ps of slew at the typical corner.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$sram_buffers]
  set leaf [odb::dbNet_create $block clknet_sram_$sram_buffers]
  incr sram_buffers
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm X] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts $sram_report [format "%-28s %-7s %-9d %-14s %-22s %.0f" $pin $side [llength $clock_pins] $source \
    [$leaf getName] [expr {double($distance) / $dbu}]]
}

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

# PORT TREE
# The port registers get a tree of their own from a root buffer at the clock pin. It is built after
# the main tree, which then stays as it is, so the port registers are not balanced against the
# clock gates' branches and arrive well before the other registers.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_master [[ord::get_db] findMaster $clock_root_buffer]
set port_root [odb::dbInst_create $block $root_master clkbuf_port_root]
set port_net [odb::dbNet_create $block clknet_port_root]
$port_net setSigType CLOCK
[$port_root findITerm A] connect [[$block findBTerm clk] getNet]
[$port_root findITerm X] connect $port_net
foreach iterm $port_pins {
  $iterm connect $port_net
}
$port_root setLocation [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}] \
  [expr {[$clock_pin yMax] + 4 * [$root_master getHeight]}]
$port_root setPlacementStatus PLACED
global_connect
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_buffer $clock_root_buffer -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -clk_nets clknet_port_root

# REGISTER PORT CLOCK
# In shift mode the tester drives both clocks in phase, and the register port's crossings are timed
# between them. The register-port tree is small and arrives about 3 ns before the core tree, so it
# is delayed by a chain of clock buffers at its root until its registers arrive with the core
# registers that they exchange data with.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}
set cfg_pins {}
set core_pins {}
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {$clocks eq "cfg_clk"} {
    lappend cfg_pins $pin
  } elseif {$clocks eq "clk" && [[[sta::sta_to_db_pin $pin] getNet] getName] ne "clknet_port_root"
            && ![string match clknet_*_clknet_port_root [[[sta::sta_to_db_pin $pin] getNet] getName]]} {
    lappend core_pins $pin
  }
}
estimate_parasitics -placement
set core_arrival [mean_arrival $core_pins]
set cfg_pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set delay_master [[ord::get_db] findMaster $delay_clock_buffer]
set delays 0
while {[mean_arrival $cfg_pins] < $core_arrival - 0.1 && $delays < 40} {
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

# TIMING REPAIR
# Hold is repaired with scan_en free, so that the scan chains' hops between the two trees get their
# hold delay too, which the functional constraints would hide.
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
check_placement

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
