source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/units.tcl
source [file dirname [info script]]/fanout.tcl
source [file dirname [info script]]/spares.tcl

set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)

# READ DESIGN
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_db $results/1_floorplan.odb
read_sdc $::env(PNR_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# FIRST PLACEMENT
# Synthesis buffers were chosen without places, so they go before the cells spread.
remove_buffers

# The lanes carry about 4 um of wire for every um2 of their cells, against 3 in the FFT and 1.4 in
# the detector. Their cells keep a free site beside them, so that the lanes spread over more rows
# and their wires find tracks in the channels. Without it two of three placement seeds left 1,700
# to 2,100 gcell edges short of tracks in the trial route, and with it none left more than two.
set padded {}
dict for {inst unit} [cell_units [ord::get_db_block]] {
  if {[string match $padded_units $unit]} {
    lappend padded [$inst getName]
  }
}
set_placement_padding -instances [get_cells $padded] -right $unit_padding
puts "padded cells: [llength $padded] of units $padded_units"
set_placement_padding -masters $tie_cell -left 1 -right 1
global_placement -density $place_density

# SCAN CHAINS
scan_stitch_chains $scan_chains $scan_band $sync_first_stage $lockup_latch $scan_out_gate scan_en scan_mode \
  $reports/2_scan_chains.txt
global_connect

# TIE CELLS
# Every tied pin gets its own tie cell beside it, which keeps port 1 of each SRAM reachable.
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI

# PORT BUFFERS
# Every switching port gets its own buffer, so that the port sees one known
# load and the logic behind it one known driver.
buffer_ports -inputs -outputs

# The scan enable and scan mode are constant in the functional constraints, so buffer_ports passes
# them over. Both switch in shift mode and get their buffers here, after the chains are stitched.
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $port_buffer \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
  set_dont_touch [get_cells ${port}_port_buffer*]
}

# BIN PORT REGISTERS
# Each bin output register drives its port buffer alone, so that its clock to Q does not grow with
# other loads: the scan chain's next flop and the output stage's own logic move behind a buffer of
# their own. The register keeps the smallest drive of its kind, which has the shortest clock to Q into
# that load, and the port buffer can drive the pin on the east edge or on the north edge of the
# engineering change.
set bin_ports [get_ports {bin_valid bin_data* bin_rel* bin_stream* bin_index*}]
set bin_registers 0
foreach port $bin_ports {
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set register_net [[$buffer findITerm A] getNet]
  set register ""
  set others {}
  foreach iterm [$register_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set register [$iterm getInst]
    } elseif {[$iterm getInst] ne $buffer} {
      lappend others [sta::db_to_sta_pin $iterm]
    }
  }
  if {$register eq "" || [[$register getMaster] isSequential] == 0} {
    error "[get_full_name $port] is not driven by a register through one buffer"
  }
  if {[llength $others] > 0} {
    insert_buffer -load_pins $others -buffer_cell $bin_side_buffer -buffer_name bin_side -net_name bin_side_net
  }
  regsub {_[0-9]+$} [[$register getMaster] getName] _1 smallest
  $register swapMaster [[ord::get_db] findMaster $smallest]
  $buffer swapMaster [[ord::get_db] findMaster $bin_port_buffer]
  $buffer setDoNotTouch 1
  incr bin_registers
}
puts "bin port registers driving their port buffer alone: $bin_registers"

# WIDE NETS
# The core reset, the lanes' hold enable and the scan enable each reach thousands of pins. They get
# their trees once the cells have their places, and until then no step may buffer them, because
# timing-driven placement otherwise strings them through chains of buffers and inverter pairs.
# Clock nets are left to the tree builder.
set wide_drivers {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $fanout_tree_loads} {
    continue
  }
  set clocked 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE GATE_N clk0 clk1}} {
      set clocked 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  if {!$clocked && $driver ne ""} {
    lappend wide_drivers $driver
    $net setDoNotTouch 1
  }
}

# TIMING-DRIVEN PLACEMENT
# A fence whose cells are all fixed stops timing-driven placement, so the SRAM read capture registers
# move with it and go back under their pins afterwards, where repair and legalization may still
# resize and shift them inside their fences.
set capture_groups [lsearch -all -inline -glob [lmap group [[ord::get_db_block] getGroups] {$group getName}] capture_*]
foreach name $capture_groups {
  foreach inst [[[ord::get_db_block] findGroup $name] getInsts] {
    $inst setPlacementStatus PLACED
  }
}
global_placement -timing_driven -incremental -density $place_density
foreach name $capture_groups {
  set farthest [place_capture_strip [[ord::get_db_block] findGroup $name] PLACED]
  puts "$name: registers back under their pins, farthest [format %.1f $farthest] um"
}

# SPARE CELLS
# Spares go in after the chains are stitched, so that no spare flop joins a chain, and ahead of
# repair and legalization, which make room for them. They are fixed once legal.
set spare_cells {}
set cluster 0
foreach anchor [spare_plan [ord::get_db_block] [cell_units [ord::get_db_block]]] {
  lappend spare_cells {*}[spare_insert [ord::get_db_block] $cluster $anchor]
  puts "spare cluster $cluster: unit [lindex $anchor 0], at [[lindex $anchor 1] getName]"
  incr cluster
}
set spare_clusters_placed $cluster
global_connect

# FANOUT TREES
foreach driver $wide_drivers {
  lassign $driver name pin
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "fanout tree: driver $name was taken out by placement"
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  $net setDoNotTouch 0
  set loads [expr {[llength [$net getITerms]] - 1}]
  lassign [build_fanout_tree $net $max_fanout $fanout_leaf_buffer $fanout_trunk_buffer] buffers levels
  puts "fanout tree on [$net getName]: $loads loads, $buffers buffers in $levels levels"
}
global_connect

# REPAIR
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# DETAILED PLACEMENT
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $spare_cells {
  $inst setPlacementStatus LOCKED
}

# SETUP REPAIR
# Timing-driven placement leaves paths that sizing and buffering alone mend,
# so the placed database is repaired as well as legal. The slack before it is
# kept for the run records.
estimate_parasitics -placement
set unrepaired_wns [sta::worst_slack -max]
set unrepaired_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 40 -format full > $reports/2_place_unrepaired_setup.rpt
repair_timing -setup -setup_margin $place_setup_margin -skip_pin_swap
detailed_placement
check_placement

write_db $results/2_place.odb
write_def $results/2_place.def
write_verilog $results/2_place.v
spare_record [ord::get_db_block] $results/2_place_spares.txt

# REPORTS
estimate_parasitics -placement
set report [open $reports/2_place.txt w]
puts $report "placed, slow corner, 5% OCV, placement parasitics"
puts $report "before setup repair: wns [format %.3f $unrepaired_wns] ns, tns [format %.3f $unrepaired_tns] ns"
puts $report "wns [format %.3f [sta::worst_slack -max]] ns, tns [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "hold wns [format %.3f [sta::worst_slack -min]] ns"
set spare_area 0.0
foreach inst $spare_cells {
  set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
}
puts $report [format "spare cells: %d in %d clusters, %.0f um2, fixed" [llength $spare_cells] $spare_clusters_placed \
  $spare_area]

# The scan enable must reach its flops through a buffer tree, not straight from the port.
set level [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set depth 0
set widest 0
set sinks 0
while {[llength $level] > 0} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [$inst findITerm B] eq "NULL"} {
        lappend next [$output getNet]
      } else {
        incr sinks
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  set level $next
  incr depth
}
puts $report "scan_en tree: $sinks sinks, $depth levels, largest fanout $widest"
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/2_place_setup.rpt
report_design_area

# TRIAL GLOBAL ROUTE
# Capacity cuts go in only now: the placer reads them too and would inflate cells against them.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/2_place_congestion.rpt
estimate_parasitics -global_routing
set report [open $reports/2_place.txt a]
puts $report "after trial global route: wns [format %.3f [sta::worst_slack -max]] ns,\
  tns [format %.3f [sta::total_negative_slack -max]] ns"
close $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $reports/2_place_global_route_setup.rpt
puts [exec cat $reports/2_place.txt]
