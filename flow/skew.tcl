source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/backend_settings.tcl
source [file dirname [info script]]/backend_report.tcl
source [file dirname [info script]]/signoff_extraction.tcl
source $::env(PNR_HOOKS)

set flow_dir [file dirname [info script]]
set results $::env(PNR_RESULTS)
set reports $::env(PNR_REPORTS)
set_thread_count $::env(PNR_THREADS)
set started [clock seconds]

# SETTINGS
set skew_margin 0.05                   ;# ns at ss: ends under it get a later clock
set skew_target 0.10                   ;# ns at ss that the later clock aims to leave
set skew_paths 50                      ;# ends read at most
set skew_pad_fast 0.10                 ;# ns at ff, one padding buffer, counted high (0.06 to 0.09 read)
set skew_hold_margin 0.06              ;# ns at ff left on the register's own inputs
set shift_hold_margin 0.04             ;# ns at ff in shift mode, for the 0.020 ns aim on sign-off's extraction

# READ DESIGN
define_corners slow fast
foreach lib [concat $slow_libs $sram_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $sram_libs] { read_liberty -corner fast $lib }
read_db $results/4_mend.odb
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set summary [open $reports/4_skew.txt w]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set extract_args [list -ext_model_file $rcx_rules]

# The mending stage's last extraction is of this database, so its SPEFs are read here.
foreach corner {slow fast} {
  read_spef -corner $corner $results/4_mend_end_$corner.spef
}
report_corner_slack $summary "mended, extracted as sign-off extracts"

# USEFUL SKEW
# The tree is built with no skew spent on purpose, and each end is then timed against a clock that
# routing, the tap balance and 5% derates on a 5.6 ns deep tree have moved. On run 125 one pulse_det
# adder end, metric_x[0][17], stayed at -0.138 ns after every repair, while the paths that start at
# that register had 5.2 ns to spare and its own inputs kept 0.50 ns (data) and 0.27 ns (scan) of
# hold at ff. An end short of the margin whose register is a core register (on a core or gated
# tap, not a port register's) therefore gets its clock later by padding buffers on its own clock
# pin, as many as bring it to the target, where its outgoing paths keep that much more than the
# target at ss and both its inputs keep the pads' fast delay and the hold margin at ff. The pads
# are the tap balance's buffers, so each counts routed_tap_pad_delay at ss.
proc core_register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set name [[$driver getInst] getName]
    if {[string match clkbuf_tap_core_* $name] || [string match clkbuf_tap_gate* $name]} {
      return 1
    }
    if {[string match clkbuf_tap_* $name]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm GCLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return 0
}

proc pin_slack {inst pin kind} {
  set pins [get_pins -quiet [$inst getName]/$pin]
  if {[llength $pins] == 0} {
    return ""
  }
  return [get_property $pins slack_$kind]
}

set skewed {}
set skipped 0
foreach path_end [find_timing_paths -path_delay max -slack_max $skew_margin -group_path_count $skew_paths \
    -endpoint_path_count 1] {
  set end_pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  set iterm [$block findITerm [get_full_name $end_pin]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
    puts $summary "skew: [get_full_name $end_pin] at [format %.3f $slack] ns is not a register's data pin, left"
    incr skipped
    continue
  }
  set inst [$iterm getInst]
  if {![core_register_clock $inst]} {
    puts $summary "skew: [$inst getName] at [format %.3f $slack] ns is not on a core tap, left"
    incr skipped
    continue
  }
  set stages [expr {int(ceil(($skew_target - $slack) / $routed_tap_pad_delay))}]
  set out [pin_slack $inst Q max]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set hold_d [pin_slack $inst D min]
  set hold_scan [pin_slack $inst SCD min]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set hold_need [expr {$stages * $skew_pad_fast + $skew_hold_margin}]
  set line [format "skew: %s at %.3f ns, %d pads; out %.3f ns, hold at D %.3f ns, at SCD %s ns" [$inst getName] \
    $slack $stages $out $hold_d [expr {$hold_scan eq "" ? "none" : [format %.3f $hold_scan]}]]
  if {$out eq "" || $out < $stages * $routed_tap_pad_delay + $skew_target || $hold_d < $hold_need
      || ($hold_scan ne "" && $hold_scan < $hold_need)} {
    puts $summary "$line: left"
    incr skipped
    continue
  }
  puts $summary "$line: padded"
  lappend skewed [list $inst $stages]
}
puts $summary "ends given a later clock: [llength $skewed], left: $skipped"

# SHIFT MODE HOLD
# The route stage repairs shift-mode hold on the router's extraction, and run 125's crossing from
# u_pim_regs.req_port into u_req_sync.meta kept 0.011 ns at ff on sign-off's. With sign-off's
# extraction loaded, ends under the shift margin get hold delay, as the route stage's shift step
# does, and the functional SDC is read again after it.
read_sdc $::env(PNR_SHIFT_SDC)
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_propagated_clock [all_clocks]
report_corner_slack $summary "shift mode, mended, extracted as sign-off extracts"
set shift_hold [expr {[sta::worst_slack_cmd min] < $shift_hold_margin}]

# EDITS
# The pads and the hold delay are placed and routed in one incremental session.
if {[llength $skewed] > 0 || $shift_hold} {
  routed_edits_begin
  if {$shift_hold} {
    missed_hold_repair $shift_hold_margin
  }
  foreach item $skewed {
    lassign $item inst stages
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell $pad_buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clkbuf_skew -net_name clknet_skew
    }
  }
  routed_edits_end $route_args $extract_args
  puts $summary "markers and rings left after the edits: [routed_finish]"
}
if {!$shift_hold} {
  puts $summary "shift mode hold keeps the margin: nothing added"
}
unset_case_analysis [get_ports {rst_n cfg_rst_n}]
unset_input_delay -clock [get_clocks clk] [get_ports {rst_n cfg_rst_n scan_en scan_mode}]
unset_output_delay -clock [get_clocks clk] [get_ports scan_out*]
read_sdc $::env(PNR_FUNC_SDC)
set_propagated_clock [all_clocks]

# RESULT
write_db $results/4_skew.odb
read_final_extraction 4_skew_end
report_corner_slack $summary "skewed, extracted as sign-off extracts"
report_limit_violations $summary "skewed, extracted as sign-off extracts" $reports/4_skew_limits.rpt
puts $summary "antenna violations: [check_antennas -report_file $reports/4_skew_antenna.rpt]"
source $flow_dir/spares.tcl
puts $summary [spare_check $block $results/2_place_spares.txt]
report_runtime $summary $started
close $summary
puts [exec cat $reports/4_skew.txt]
