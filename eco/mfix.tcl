source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/../flow/backend_settings.tcl
source [file dirname [info script]]/../flow/backend_report.tcl
source $::env(PNR_HOOKS)

set results $::env(MFIX_RESULTS)
set reports $::env(MFIX_REPORTS)
set name $::env(MFIX_NAME)
set_thread_count $::env(MFIX_THREADS)
set started [clock seconds]

# READ DESIGN
foreach lib [concat $slow_libs $sram_libs] { read_liberty $lib }
read_db $::env(MFIX_BASE)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set summary [open $reports/mfix.txt w]
set filler_masters [concat $decap_cells $fill_cells]

# BASE LAYOUT
# Every cell is recorded with its master and place, and every net with its wiring, so that the
# report can show that only the touched nets changed.
proc net_signature {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? "none" : "[$wire getLength] [$wire length]"}]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set base_wires [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set base_wires [$net getName] [net_signature $net]
  }
}

# REGISTERS BY NAME
# Synthesis keeps each register's RTL name and appends the kind of flop to it
# (g_lane[0].u_bin_lane.out_word[24]$_DFFE_PP_), and the database may escape the brackets.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set plain [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $plain -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  global registers
  if {![dict exists $registers $name]} {
    error "no register $name in the layout"
  }
  return [dict get $registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

proc is_buffer {inst} {
  set cell [get_lib_cells */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property $cell is_buffer]}]
}

proc is_inverter {inst} {
  set cell [get_lib_cells */[[$inst getMaster] getName]]
  return [expr {[llength $cell] > 0 && [get_property $cell is_inverter]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid_of_points {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The spread of the places in a dictionary of {net place} items along one axis.
proc spread {items axis} {
  set values [lmap {key item} $items {lindex $item 1 $axis}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# SPARE CELLS
# A spare is unused while its output is open and every input sits on its cluster's tie nets.
set spare_pattern {^spare_\d+_\w+_\d+$}
set tie_net_pattern {spare_*_tie_*}
set spares {}
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(.+)_(\d+)$} $master -> kind drive]} {
    continue
  }
  set unused 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set unused 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match $tie_net_pattern [$net getName]])} {
      set unused 0
    }
  }
  if {$unused} {
    lappend spares [list $inst $kind {*}[centre $inst] $drive]
  }
}
set spare_kinds [dict create]
foreach item $spares {
  dict incr spare_kinds [lindex $item 1]
}
puts $summary "unused spare cells: [llength $spares] ([join [lmap {kind count} [lsort -stride 2 $spare_kinds] {
  string cat $kind " " $count}] {, }])"

# A group of gates is taken from one cluster where it can be, so that the wide gates of drive 1
# drive only wires inside the cluster: the nearest cluster to the group's point that still holds
# every kind the group needs. A kind that the cluster lacks comes from the nearest spare. A kind
# may name its drive (inv_4) where a long wire needs it.
set group_cluster ""

proc spare_is {item kind} {
  lassign $item inst item_kind sx sy drive
  return [expr {$kind eq $item_kind || $kind eq "${item_kind}_$drive"}]
}

proc spare_cluster {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

# A tie net of the cluster, driven from a tie cell's HI or LO pin.
proc tie_net {cluster level} {
  global block
  foreach net [$block getNets] {
    if {![string match spare_${cluster}_tie_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq $level} {
        return $net
      }
    }
  }
  error "cluster $cluster has no $level tie net"
}

proc choose_cluster {kinds point} {
  global spares group_cluster
  lassign $point x y
  set needs [dict create]
  foreach kind $kinds {
    dict incr needs $kind
  }
  set holdings [dict create]
  set places [dict create]
  foreach item $spares {
    lassign $item inst kind sx sy drive
    set cluster [spare_cluster $inst]
    dict incr holdings "$cluster $kind"
    dict incr holdings "$cluster ${kind}_$drive"
    if {![dict exists $places $cluster]} {
      dict set places $cluster [expr {abs($sx - $x) + abs($sy - $y)}]
    }
  }
  set group_cluster ""
  set best_distance 0
  dict for {cluster distance} $places {
    set complete 1
    dict for {kind count} $needs {
      if {![dict exists $holdings "$cluster $kind"] || [dict get $holdings "$cluster $kind"] < $count} {
        set complete 0
      }
    }
    if {$complete && ($group_cluster eq "" || $distance < $best_distance)} {
      set group_cluster $cluster
      set best_distance $distance
    }
  }
  return $group_cluster
}

# The place of the spare that take_spare would give, which stays unused.
proc spare_place {kind point} {
  global spares
  return [centre [lindex $spares [find_spare $kind $point] 0]]
}

proc take_spare {kind point} {
  global spares
  set best [find_spare $kind $point]
  set inst [lindex $spares $best 0]
  set spares [lreplace $spares $best $best]
  return $inst
}

proc find_spare {kind point} {
  global spares group_cluster
  lassign $point x y
  set best -1
  set best_distance 0
  set index 0
  set in_cluster 0
  foreach item $spares {
    if {[spare_is $item $kind] && $group_cluster ne "" && [spare_cluster [lindex $item 0]] eq $group_cluster} {
      set in_cluster 1
    }
  }
  foreach item $spares {
    lassign $item inst item_kind sx sy
    if {$in_cluster && [spare_cluster $inst] ne $group_cluster} {
      incr index
      continue
    }
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {[spare_is $item $kind] && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no unused spare $kind is left"
  }
  return $best
}

# EDITS
# Every net that gains or loses a pin is touched and routed again, the spares' tie nets among
# them. A net that loses a pin loses its wires too, because a branch left on the pin would short
# to the pin's new net. A net that only gains a pin keeps its wires and gets a new branch.
set touched [dict create]
set stripped [dict create]
set patch_rows {}

# Spare cells and their tie nets are dont_touch in the base, which forbids their edits. The mark
# is lifted from each object that an edit reaches and put back once the patch is routed.
set dont_touch_marks [dict create]

proc release {object} {
  global dont_touch_marks
  if {$object eq "NULL" || [dict exists $dont_touch_marks $object]} {
    return
  }
  dict set dont_touch_marks $object [$object isDoNotTouch]
  $object setDoNotTouch 0
}

proc attach {iterm net} {
  global touched stripped
  set old [$iterm getNet]
  foreach object [list [$iterm getInst] $old $net] {
    release $object
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    dict set stripped [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}

# One patch gate: the nearest unused spare of the kind to the point drives a new net named for
# what it carries, from the given input nets in pin order.
set patch_gates [dict create]

proc patch_gate {group net_name kind inputs point} {
  global block patch_rows patch_gates dbu
  set spare [take_spare $kind $point]
  set net [odb::dbNet_create $block $net_name]
  if {$net eq "NULL"} {
    error "net $net_name exists already"
  }
  set pins [input_iterms $spare]
  if {[llength $pins] != [llength $inputs]} {
    error "[$spare getName] has [llength $pins] inputs where $kind needs [llength $inputs]"
  }
  set connections {}
  set ties {}
  foreach iterm $pins input $inputs {
    lappend ties [list [[$iterm getMTerm] getName] [$iterm getNet] $input]
    attach $iterm $input
    lappend connections "[[$iterm getMTerm] getName]=[$input getName]"
  }
  dict set patch_gates [$spare getName] [list $kind $net $ties [llength $patch_rows]]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      attach $iterm $net
    }
  }
  lassign [centre $spare] x y
  lappend patch_rows [list $group $net_name [$spare getName] $kind [format "%.1f %.1f" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] [join $connections " "]]
  return $net
}

# Long patch nets are driven through spare buffers at most about this far apart. Macros stand
# between the clusters, so each stage takes the buffer within reach of the last that lies
# nearest the destination.
set relay_span [expr {round(400.0 * $dbu)}]

proc relay {group net from to} {
  global relay_span spares
  lassign $to x1 y1
  set stem [$net getName]
  set stage 0

  # The first buffer stands beside the gate that drives the net, which may be of drive 1.
  set net [patch_gate $group ${stem}_relay[incr stage] buf [list $net] $from]
  set from [centre [[driver_of $net] getInst]]
  while {1} {
    lassign $from x0 y0
    set left [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$left <= $relay_span} {
      return $net
    }
    set best {}
    foreach item $spares {
      lassign $item inst kind sx sy
      if {$kind ne "buf"} {
        continue
      }
      set step [expr {abs($sx - $x0) + abs($sy - $y0)}]
      set rest [expr {abs($x1 - $sx) + abs($y1 - $sy)}]
      if {$rest >= $left} {
        continue
      }
      set score [expr {$step <= $relay_span ? $rest : 1e12 + $step}]
      if {$best eq {} || $score < [lindex $best 0]} {
        set best [list $score $sx $sy]
      }
    }
    if {$best eq {}} {
      return $net
    }
    set from [lrange $best 1 2]
    set net [patch_gate $group ${stem}_relay[incr stage] buf [list $net] $from]
  }
}

# RELIABILITY FLOOR
# Each lane's output word register out_word takes {rel, Q, I} while run and out_step are high and
# holds itself otherwise, and a null bin (out_null) clears the rel byte out_word[31:24]. A data bin
# whose byte is 0 must read 1, so bit 24 is set where the D pins of bits 25 to 31 are all low, the
# word is loaded and the bin is not null:
#   D24' = D24 | (~|D[31:25] & run & out_step & ~out_null)
# The D pins are taken rather than the byte bits inside the gates ahead of them, because
# synthesis and repair merge those bits into the hold logic in more than one way.

# The copy of a net nearest a point, through buffers and inverter pairs, so that a new load
# hangs on a nearby branch of a fanout tree. Only copies of the net's own polarity count.
# With a drive given, only copies driven by a cell of that drive or more count, where there is
# one, so that a new branch hardly slows the paths that the copy already carries.
proc cell_drive {inst} {
  return [expr {[regexp {_(\d+)$} [[$inst getMaster] getName] -> drive] ? $drive : 0}]
}

proc nearest_copy {net point {min_drive 0}} {
  lassign $point x y
  set best $net
  set best_distance inf
  set best_strong ""
  set best_strong_distance inf
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current polarity
    set queue [lrange $queue 1 end]
    set strong [expr {$min_drive > 0 && [cell_drive [[driver_of $current] getInst]] >= $min_drive}]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] ok px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$polarity == 0 && $distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
      if {$polarity == 0 && $strong && $distance < $best_strong_distance} {
        set best_strong $current
        set best_strong_distance $distance
      }
      set inst [$iterm getInst]
      set cell [get_lib_cells */[[$inst getMaster] getName]]
      if {[llength $cell] == 0 || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$polarity ^ [get_property $cell is_inverter]}]]
        }
      }
    }
  }
  return [expr {$best_strong ne "" ? $best_strong : $best}]
}

set rel_bits {24 25 26 27 28 29 30 31}
set lanes [lsort -integer -unique [lmap register [dict keys $registers] {
  if {![regexp {^g_lane\[(\d+)\]\.u_bin_lane\.out_word\[24\]$} $register -> lane]} continue
  set lane
}]]
if {[llength $lanes] == 0} {
  error "no lane output word register found"
}
set run_net [pin_net [register u_out_stage.run] Q]

foreach lane $lanes {
  set group "lane $lane"
  set unit "g_lane\[$lane\].u_bin_lane"
  set d_nets [dict create]
  set flops {}
  foreach bit $rel_bits {
    set flop [register "$unit.out_word\[$bit\]"]
    lappend flops $flop
    dict set d_nets $bit [pin_net $flop D]
  }
  set point [centroid [lmap bit $rel_bits {[driver_of [dict get $d_nets $bit]] getInst}]]
  set step_net [nearest_copy [pin_net [register $unit.out_step] Q] $point]
  set null_net [nearest_copy [pin_net [register $unit.out_null] Q] $point]
  set lane_run [nearest_copy $run_net $point]

  choose_cluster {nor4 nor3 nand2 nor2 a31o buf_4} $point
  set prefix "mfix_lane${lane}_rel"
  set low_zero [patch_gate $group ${prefix}_d25_to_d28_zero nor4 \
    [lmap bit {25 26 27 28} {dict get $d_nets $bit}] $point]
  set high_zero [patch_gate $group ${prefix}_d29_to_d31_zero nor3 \
    [lmap bit {29 30 31} {dict get $d_nets $bit}] $point]
  set load_n [patch_gate $group ${prefix}_load_n nand2 [list $lane_run $step_net] $point]
  set data_load [patch_gate $group ${prefix}_data_load nor2 [list $load_n $null_net] $point]
  set flop24 [lindex $flops 0]
  set floor [patch_gate $group ${prefix}_d24_floor a31o \
    [list $low_zero $high_zero $data_load [dict get $d_nets 24]] [centre $flop24]]

  # Beyond about 100 um the cluster's buf_4 drives the way back to the register, where the a31o_1
  # took 0.9 ns. Nearer, the buffer's own delay outweighs what it saves. The nor4_1 ahead of it
  # must drive no more than an a31o_1 input, or its rise slows by 0.3 ns and more.
  lassign [centre [[driver_of $floor] getInst]] x y
  lassign [centre $flop24] flop_x flop_y
  if {abs($x - $flop_x) + abs($y - $flop_y) > 100 * $dbu} {
    set floor [patch_gate $group ${prefix}_d24_floor_buffered buf_4 [list $floor] [centre $flop24]]
  }
  attach [$flop24 findITerm D] $floor
}

# REVISION FIELD
# ID[15:8] reads 2 in place of 1, so read_data[8] is cleared and read_data[9] set when the flops
# load while the held address is the ID word's (select = (hold_addr == 0)). The D paths of these
# bits run from hold_addr through the whole read multiplexer under the register port's bound and
# keep only 0.15 ns, so the constants enter through the flops' scan inputs and the D paths stay as
# they are. With scan_en low the flops then load D, or the constant where select is high:
#   SCE = scan_en | (DE & select)    SCD = scan_en ? chain : constant
# Shift keeps its chain, behind one more gate at the shift clock.
set id_group "revision field"
set address_bits [lsort -integer [lmap register [dict keys $registers] {
  if {![regexp {^u_pim_regs\.hold_addr\[(\d+)\]$} $register -> bit]} continue
  set bit
}]]
if {[llength $address_bits] != 10} {
  error "found [llength $address_bits] hold_addr registers, not 10"
}
set id_constants {8 0 9 1}
set id_flops [dict create]
foreach {bit constant} $id_constants {
  dict set id_flops $bit [register "u_pim_regs.read_data\[$bit\]"]
}
foreach pin {DE SCE} {
  if {[llength [lsort -unique [lmap flop [dict values $id_flops] {[pin_net $flop $pin] getName}]]] != 1} {
    error "read_data\[8\] and read_data\[9\] do not share their $pin net"
  }
}
set load_net [pin_net [dict get $id_flops 8] DE]
set flop_point [centroid [dict values $id_flops]]

# The decode taps, for each address bit, the copy of hold_addr nearest the registers among those
# driven with drive 4 or more. Weaker copies and the registers' own outputs carry the read
# multiplexer's path, whose bound leaves 0.15 ns, and a branch on them uses it up.
set register_point [centroid [lmap bit $address_bits {register "u_pim_regs.hold_addr\[$bit\]"}]]
set address_taps [dict create]
foreach bit $address_bits {
  set net [nearest_copy [pin_net [register "u_pim_regs.hold_addr\[$bit\]"] Q] $register_point 4]
  dict set address_taps $bit [list $net [centre [[driver_of $net] getInst]]]
}

# The zero test is the same for every bit, so the bits are grouped by where their copies lie,
# along the axis on which they spread most, and each group's gate is the nearest spare of its kind.
set axis [expr {[spread $address_taps 0] >= [spread $address_taps 1] ? 0 : 1}]
set ordered [lsort -real -index 1 [lmap {bit tap} $address_taps {
  list $bit [lindex $tap 1 $axis]
}]]
set best_split ""
foreach sizes {{4 4 2} {4 2 4} {2 4 4}} {
  set start 0
  set total 0
  set groups {}
  foreach size $sizes {
    set group [lrange $ordered $start [expr {$start + $size - 1}]]
    set total [expr {$total + [lindex $group end 1] - [lindex $group 0 1]}]
    lappend groups [list $size [lmap item $group {lindex $item 0}]]
    incr start $size
  }
  if {$best_split eq "" || $total < [lindex $best_split 0]} {
    set best_split [list $total $groups]
  }
}
set group_cluster ""
set zero_flags {}
set flops_distance {}
foreach group [lindex $best_split 1] {
  lassign $group size bits
  set kind [dict get {4 nor4 2 nor2} $size]
  set bits [lsort -integer $bits]
  set point [centroid_of_points [lmap bit $bits {lindex [dict get $address_taps $bit] 1}]]
  set flag [patch_gate $id_group mfix_id_address_[join $bits _]_zero $kind \
    [lmap bit $bits {lindex [dict get $address_taps $bit] 0}] $point]
  lassign [centre [[driver_of $flag] getInst]] x y
  lappend zero_flags $flag
  lappend flops_distance [expr {abs($x - [lindex $flop_point 0]) + abs($y - [lindex $flop_point 1])}]
}

# The NAND stands in the cluster of the flag nearest the flops, and a flag from a gate of drive 1
# in another cluster reaches it through a buffer of its own cluster.
set nearest_flag [lindex $zero_flags [lindex [lsort -real -indices $flops_distance] 0]]
set group_cluster [spare_cluster [[driver_of $nearest_flag] getInst]]
set address_point [centre [[driver_of $nearest_flag] getInst]]
set nand_point [spare_place nand3 $address_point]
set zero_flags [lmap flag $zero_flags {
  set driver [[driver_of $flag] getInst]
  lassign [centre $driver] x y
  if {abs($x - [lindex $nand_point 0]) + abs($y - [lindex $nand_point 1]) > 20 * $dbu} {
    set nand_cluster $group_cluster
    set group_cluster [spare_cluster $driver]
    set flag [patch_gate $id_group [$flag getName]_buffered buf [list $flag] [centre $driver]]
    set group_cluster $nand_cluster
  }
  set flag
}]
set select_n [patch_gate $id_group mfix_id_select_n nand3 $zero_flags $address_point]
set decode_cluster [spare_cluster [[driver_of $select_n] getInst]]
set group_cluster ""

# The scan input gates stand in the cluster nearest the midpoint of the decode and the flops, and
# the select reaches them through a buffer where that is another cluster.
set scan_kinds {inv_2 a21oi inv_4 and2 mux2}
set scan_point [centroid [list [[driver_of $select_n] getInst] [dict get $id_flops 8]]]
if {[choose_cluster $scan_kinds $scan_point] ne $decode_cluster} {
  set scan_cluster $group_cluster
  set group_cluster ""
  set select_n [relay $id_group $select_n [centre [[driver_of $select_n] getInst]] $scan_point]
  set group_cluster $scan_cluster
}
set scan_enable [nearest_copy [$block findNet scan_en] $scan_point]
set select [patch_gate $id_group mfix_id_select inv_2 [list $select_n] $scan_point]
set id_load_n [patch_gate $id_group mfix_id_load_n a21oi [list $load_net $select $scan_enable] $scan_point]
set id_load [patch_gate $id_group mfix_id_load inv_4 [list $id_load_n] $flop_point]

foreach {bit constant} $id_constants {
  set flop [dict get $id_flops $bit]
  set chain [nearest_copy [pin_net $flop SCD] $scan_point 4]
  if {$constant} {
    set scan_data [patch_gate $id_group mfix_read_data_bit_${bit}_scan_data mux2 \
      [list [tie_net $group_cluster HI] $chain $scan_enable] $scan_point]
  } else {
    set scan_data [patch_gate $id_group mfix_read_data_bit_${bit}_scan_data and2 [list $chain $scan_enable] $scan_point]
  }
  attach [$flop findITerm SCD] $scan_data
  attach [$flop findITerm SCE] $id_load
}
set group_cluster ""

# ROUTING
# Only the touched nets are routed. The router moves other wires to make way even under
# dont_touch, so every other wired net is held as a special net whose shapes copy its wires while
# the patch nets are routed, and is given back its own wires afterwards.
dict for {net_name net} $stripped {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held [dict create]
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  $net setSpecial
  if {[$net getWire] eq "NULL"} {
    lappend unwired $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
  set wire [$net getWire]
  $wire detach
  dict set held [$net getName] [list $net $wire]
}
puts $summary "touched nets: [dict size $touched], of them stripped of their wires: [dict size $stripped], nets held during routing: [dict size $held]"

# The patch nets are dont_touch while they are routed globally, so that global routing puts in
# no diodes. The detailed router may then mend their antennas with metal bridges alone.
proc unhold {net} {
  global held
  if {![dict exists $held [$net getName]]} {
    return
  }
  lassign [dict get $held [$net getName]] net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  dict unset held [$net getName]
}

# A gate whose spare the router cannot reach without a short moves to the next nearest spare of
# its kind: the first spare's inputs go back to their tie nets, and the nets that lose a pin are
# routed again.
proc swap_spare {spare_name} {
  global patch_gates patch_rows block stripped dbu group_cluster
  lassign [dict get $patch_gates $spare_name] kind net ties row
  set old [$block findInst $spare_name]
  set group_cluster [spare_cluster $old]
  set new [take_spare $kind [centre $old]]
  foreach iterm [$new getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      unhold [$iterm getNet]
    }
  }
  foreach item $ties {
    lassign $item pin tie input
    unhold $tie
    attach [$old findITerm $pin] $tie
    attach [$new findITerm $pin] $input
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      attach [lindex [lmap output [$new getITerms] {
        if {![$output isOutputSignal]} continue
        set output
      }] 0] $net
    }
  }
  dict set stripped [$net getName] $net
  dict set patch_gates [$new getName] [list $kind $net $ties $row]
  dict unset patch_gates $spare_name
  lassign [centre $new] x y
  lset patch_rows $row 2 [$new getName]
  lset patch_rows $row 4 [format "%.1f %.1f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc strip_wires {} {
  global stripped
  dict for {net_name net} $stripped {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc route_patch {reports} {
  global touched route_bottom_layer route_top_layer
  dict for {net_name net} $touched {
    $net setDoNotTouch 1
  }
  global_route -allow_congestion
  dict for {net_name net} $touched {
    $net setDoNotTouch 0
  }
  patch_route $reports/mfix_drc.rpt -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -verbose 1
  return [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [exec cat $reports/mfix_drc.rpt]]
}

set swap_rounds 3
set swapped {}
for {set round 0} {1} {incr round} {
  set boxes [route_patch $reports]
  set violations [expr {[llength $boxes] / 5}]
  puts $summary "router violations after routing round [expr {$round + 1}]: $violations"
  if {$violations == 0 || $round == $swap_rounds} {
    break
  }
  set blocked {}
  foreach {match x0 y0 x1 y1} $boxes {
    dict for {spare_name gate} $patch_gates {
      set box [[$block findInst $spare_name] getBBox]
      set margin [expr {1.0 * $dbu}]
      if {[$box xMin] - $margin < $x1 * $dbu && [$box xMax] + $margin > $x0 * $dbu
          && [$box yMin] - $margin < $y1 * $dbu && [$box yMax] + $margin > $y0 * $dbu} {
        lappend blocked $spare_name
      }
    }
  }
  foreach spare_name [lsort -unique $blocked] {
    swap_spare $spare_name
    lappend swapped $spare_name
  }
  strip_wires
}
puts $summary "spares given up for the next of their kind: [expr {[llength $swapped] ? [join $swapped { }] : "none"}]"

dict for {net_name item} $held {
  lassign $item net wire
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
}
foreach net $unwired {
  $net clearSpecial
}
dict for {object mark} $dont_touch_marks {
  $object setDoNotTouch $mark
}

# PATCH TABLE
set table [open $reports/mfix_patch.txt w]
puts $table [format "%-15s %-34s %-22s %-6s %-16s %s" group net spare kind "place (um)" inputs]
foreach row $patch_rows {
  puts $table [format "%-15s %-34s %-22s %-6s %-16s %s" {*}$row]
}
close $table
puts $summary "spare cells used: [llength $patch_rows]"
set antennas [check_antennas -report_file $reports/mfix_antenna.rpt]
puts $summary "antenna violations: $antennas"

# CHANGES
set added 0
set removed 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $base_cells [$inst getName]]} {
    incr added
    continue
  }
  lassign [dict get $base_cells [$inst getName]] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
foreach inst_name [dict keys $base_cells] {
  if {[$block findInst $inst_name] eq "NULL"} {
    incr removed
  }
}
set rerouted {}
set untouched_rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set before [expr {[dict exists $base_wires [$net getName]] ? [dict get $base_wires [$net getName]] : "new"}]
  if {$before ne [net_signature $net]} {
    lappend rerouted [$net getName]
    if {![dict exists $touched [$net getName]]} {
      lappend untouched_rerouted [$net getName]
    }
  }
}
puts $summary "cells added: $added"
puts $summary "cells removed: $removed"
puts $summary "cells moved: $moved"
puts $summary "cells resized: $resized"
puts $summary "nets rerouted: [llength $rerouted], of them untouched by the patch: [llength $untouched_rerouted]"
set stream [open $reports/mfix_rerouted.txt w]
foreach net_name [lsort $rerouted] {
  puts $stream "$net_name [expr {[lsearch -exact $untouched_rerouted $net_name] >= 0 ? "untouched" : "touched"}]"
}
close $stream

# PATCHED NET LENGTHS
set lengths [open $reports/mfix_nets.txt w]
puts $lengths [format "%-40s %6s %10s" net pins "length um"]
foreach net_name [lsort [dict keys $touched]] {
  set net [dict get $touched $net_name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  puts $lengths [format "%-40s %6d %10.1f" $net_name [llength [$net getITerms]] $length]
}
close $lengths

# OUTPUTS
write_db $results/$name.odb
write_def $results/$name.def
write_verilog -remove_cells $filler_masters $results/$name.v
write_verilog -include_pwr_gnd -remove_cells $filler_masters $results/${name}_supplies.v

report_runtime $summary $started
close $summary
puts [exec cat $reports/mfix.txt]
puts [exec cat $reports/mfix_patch.txt]

if {$added || $removed || $moved || $resized || $violations || $antennas || [llength $untouched_rerouted]} {
  error "the fix changed more than the touched nets' wiring, or left router or antenna violations"
}
