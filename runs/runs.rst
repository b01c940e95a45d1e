Runs
====

One row a run that decided something. Slack is in ns at the slow corner
(ss_100C_1v60, setup) and the fast corner (ff_n40C_1v95, hold), with 5% OCV
and extracted parasitics once routed. Area is the standard-cell area after
synthesis or the cell area placed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - af9e7c9
     - synthesis
     - +0.12 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,162,521
     - `01_first_synthesis.rst <01_first_synthesis.rst>`_
   * - 02
     - 6d041b2
     - detailed route, GDS
     - -1.70
     - -347.9
     - +0.052
     - 0
     - 0
     - 1,162,521 synthesized
     - `02_first_route.rst <02_first_route.rst>`_
   * - 03
     - 77e4133
     - sign-off read of run 02 (layout and timing groups)
     - -1.95
     - -273.1
     - +0.05
     - 0
     - 0
     - n/a
     - `03_first_signoff_read.rst <03_first_signoff_read.rst>`_
   * - 04
     - 68535d2
     - sign-off read of run 02 (DRC, LVS, power, IR drop)
     - n/a
     - n/a
     - n/a
     - n/a
     - 57
     - n/a
     - `04_decks_power.rst <04_decks_power.rst>`_
   * - 05
     - d81c402
     - detailed route, fill, checks (clean clone, landing checks)
     - -1.375 (placed -0.331)
     - -172.3 (placed -6.3)
     - +0.051
     - 0
     - 0
     - 1,079,531 synthesized
     - `05_lane_fixes_route.rst <05_lane_fixes_route.rst>`_
   * - 06
     - 78d8c4f
     - global route (overflow, stopped)
     - n/a
     - n/a
     - n/a
     - 8,673 gcells
     - n/a
     - 1,061,587 synthesized
     - `06_congested_route.rst <06_congested_route.rst>`_
   * - 07
     - b47b77f
     - detailed route, fill, GDS
     - -1.345
     - -152.5
     - +0.050
     - 0
     - 0
     - not kept
     - `07_fanout_trees.rst <07_fanout_trees.rst>`_
   * - 08
     - 1c313f6
     - detailed route, fill, GDS
     - -2.144
     - -249.2
     - +0.050
     - 0
     - 0
     - 1,477,218
     - `07_fanout_trees.rst <07_fanout_trees.rst>`_
   * - 09
     - 302beb4
     - detailed route, fill, GDS
     - +0.117
     - 0
     - +0.110
     - 0
     - 0
     - 1,527,868
     - `08_port_clock_tree.rst <08_port_clock_tree.rst>`_
   * - 10
     - 024d63d
     - detailed route, fill, GDS
     - -1.096
     - -57.7
     - +0.021
     - 0
     - 0
     - 1,519,947
     - `09_clock_pin_slew.rst <09_clock_pin_slew.rst>`_
   * - 11
     - d617b33
     - detailed route, fill, GDS
     - -1.725
     - -129.1
     - +0.036
     - 0
     - 0
     - 1,518,334
     - `10_scan_chain_ends.rst <10_scan_chain_ends.rst>`_
   * - 12
     - bbed5a0
     - detailed route, fill, GDS
     - -0.024
     - -0.024
     - +0.069
     - 0
     - 0
     - not kept
     - `11_global_route_repair.rst <11_global_route_repair.rst>`_
   * - 13
     - bec54db
     - detailed route, fill, GDS
     - -0.605
     - -20.5
     - +0.070
     - 0
     - 0
     - not kept
     - `11_global_route_repair.rst <11_global_route_repair.rst>`_
   * - 14
     - 07fb6b7
     - detailed route, fill, GDS (sign-off read: -0.419 setup, -2.318 shift hold)
     - +0.045 (nominal RC)
     - 0
     - +0.069
     - 0
     - 0
     - 1,557,179
     - `12_signoff_timing_reads.rst <12_signoff_timing_reads.rst>`_
   * - 15
     - 916feab
     - detailed route, fill, GDS (sign-off read: -0.362 setup, 399 slew pins)
     - -0.406 (max RC)
     - -8.6
     - +0.034
     - 0
     - 0
     - not kept
     - `12_signoff_timing_reads.rst <12_signoff_timing_reads.rst>`_
   * - 16
     - d9a9dbe
     - ECO pin check on run 15's layout (make eco-pins)
     - ECO bin outputs -0.611
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `16_eco_pins.rst <16_eco_pins.rst>`_
   * - T1-T5
     - 5f3811c
     - route stage trials on run 15's clock-tree database, sign-off timing reads
     - -0.085 (sign-off, trial 5)
     - -0.085
     - +0.105 (flow)
     - 0
     - 0
     - not kept
     - `13_route_limits.rst <13_route_limits.rst>`_
   * - 17
     - af39534
     - whole sign-off from make signoff (22 checks pass; clocks, sdc, slack, rtl, drc open or failed)
     - -0.285 (recovery), -0.017 setup
     - -5.29 recovery, -0.02 setup
     - +0.083
     - 0
     - 39 (npc.2, and2_0)
     - 1,524,805 placed
     - `14_first_whole_signoff.rst <14_first_whole_signoff.rst>`_
   * - 18
     - 5627b88
     - detailed route, fill, GDS (stopped before sign-off)
     - -1.766 (flow)
     - -164.6
     - +0.090 (flow)
     - 0
     - not run
     - not kept
     - `15_second_whole_signoff.rst <15_second_whole_signoff.rst>`_
   * - 19
     - 63a94b7
     - whole sign-off from make signoff (24 checks pass; clocks, electrical fail; rtl, drc, slack open)
     - -0.227 (1 end, SRAM estimate)
     - -0.227
     - +0.109
     - 0
     - 18 (npc.2, and2_0 beside decaps)
     - 1,537,176 placed
     - `15_second_whole_signoff.rst <15_second_whole_signoff.rst>`_
   * - 20
     - f656e1a
     - run 19's routed database through the new finish stage; sign-off's DRC alone
     - -0.201 (flow)
     - -0.214 (flow)
     - +0.121 (flow)
     - 0
     - 0 (kit deck)
     - as run 19
     - `15_second_whole_signoff.rst <15_second_whole_signoff.rst>`_
   * - 21
     - e9e1c1f
     - detailed route, fill (sign-off timing read); placed +0.310 after setup repair, -1.808 before
     - +0.080 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 0
     - 0 (router)
     - not measured
     - `17_placement_repair.rst <17_placement_repair.rst>`_
   * - 22
     - bc567b1
     - detailed route, fill (sign-off timing read)
     - -0.027 (sign-off, 1 SRAM read end)
     - -0.027
     - +0.031 (sign-off)
     - 0
     - 0 (router)
     - not measured
     - `17_placement_repair.rst <17_placement_repair.rst>`_
   * - 23
     - dfb31b3
     - detailed route, fill, equivalence; sign-off RTL check on its placed netlist passes
     - -1.414 (flow)
     - -55.2 (flow)
     - +0.076 (flow)
     - 0
     - 0 (router)
     - not measured
     - `18_register_names.rst <18_register_names.rst>`_
   * - 24
     - dfb31b3 and a trial of the clock-tree stage
     - detailed route, fill (stopped; names reverted)
     - -1.115 (flow)
     - -31.2 (flow)
     - +0.047 (flow)
     - 0
     - 0 (router)
     - not measured
     - `18_register_names.rst <18_register_names.rst>`_
   * - 25
     - bde695b
     - whole sign-off from make signoff (28 checks pass; rtl open)
     - +0.123
     - 0
     - +0.029
     - 0
     - 0 (kit deck)
     - 1,517,091 placed
     - `19_third_whole_signoff.rst <19_third_whole_signoff.rst>`_
   * - 26
     - ae5c1d8
     - run 25's routed database through the finish stage, final timing on sign-off's extraction; sign-off's slack check
     - +0.125 (flow), +0.123 (sign-off)
     - 0
     - +0.093 (flow and sign-off, ff)
     - 0
     - 0 (router)
     - as run 25
     - `20_flow_timing_reading.rst <20_flow_timing_reading.rst>`_
   * - 27
     - e66e0db on run 25's layout
     - ECO revision: make eco and sign-off's light checks (15 pass; slack fails on the bin outputs)
     - -0.551
     - -19.48
     - +0.029
     - n/a (incremental)
     - 0 (router)
     - 1,517,121 placed
     - `21_eco_revision.rst <21_eco_revision.rst>`_
   * - 28
     - b3086d0
     - detailed route, fill: trunks from the clock pin, gates at the root
     - -0.415 (flow)
     - -5.3 (flow)
     - +0.084 (flow)
     - 0
     - 0 (router)
     - not measured
     - `22_clock_structure.rst <22_clock_structure.rst>`_
   * - 29
     - 803fabf
     - detailed route, fill: taps balanced on a trial global route
     - +0.029 (flow)
     - 0
     - +0.059 (flow)
     - 0
     - 0 (router)
     - not measured
     - `22_clock_structure.rst <22_clock_structure.rst>`_
   * - 30
     - b58ae7c
     - detailed route, fill; sign-off slack passes, electrical fails on 3 scan outputs without a port buffer, clocks stops on a register name
     - +0.229 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0 (router)
     - not measured
     - `22_clock_structure.rst <22_clock_structure.rst>`_
   * - 31
     - 1b68e86
     - detailed route, fill; sign-off slack and clocks pass, electrical fails (5 slews), eco-pins passes
     - +0.074 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0 (router)
     - not measured
     - `22_clock_structure.rst <22_clock_structure.rst>`_
   * - 32
     - be4148d
     - detailed route, fill (names kept, baseline of the capture strips)
     - -1.417 (flow)
     - -56.6 (flow)
     - +0.076 (flow)
     - 0
     - 0 (router)
     - 1,419,842 at placement
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - 33
     - 77f0a4f with strips at 60% and the free row in the region
     - detailed route, fill
     - -0.379 (flow)
     - -5.1 (flow)
     - +0.105 (flow)
     - 0
     - 0 (router)
     - 1,415,538 at placement
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - 34
     - 77f0a4f
     - detailed route, fill; sign-off read (placement and routing pass; slack fails at the ports and by 0.013 ns on one reset recovery, electrical on the port tree's root and three unbuffered scan outputs)
     - -1.201 (sign-off, est_ready output); -0.945 (flow)
     - -26.1 (sign-off)
     - +0.020 (sign-off)
     - 0
     - 0 (router)
     - 1,414,221 at placement
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - 35
     - 77f0a4f with a port buffer on each scan output, beside the chain end
     - detailed route, fill; sign-off read (placement and routing pass; slack fails at ports, electrical on scan_out[2] at 0.781 ns)
     - -0.850 (sign-off, bin_ready input); -1.206 (flow)
     - -27.9 (sign-off)
     - +0.099 (sign-off)
     - 0
     - 0 (router)
     - 1,415,748 at placement
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - 36
     - 993d5c6
     - detailed route, fill; sign-off read (placement, electrical, routing pass; slack fails at est_ready and by 0.010 ns of hold at scan_in[5])
     - -0.285 (sign-off, est_ready output); -0.103 (flow)
     - -0.285 (sign-off)
     - -0.0097 (sign-off, scan_in[5] at ff)
     - 0
     - 0 (router)
     - 1,415,663 at placement
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - T6
     - be4148d with a 12 um capture band (rebuilt earlier trial)
     - detailed route, stopped after five iterations
     - -0.632 (trial route)
     - -18.4 (trial route)
     - n/a
     - 0
     - 17,293 (router, stopped)
     - not measured
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - P1-P6
     - 77f0a4f with placement regions (not kept)
     - placement and trial global route
     - -0.266 to -5.671 (trial route)
     - -0.6 to -1,061.7 (trial route)
     - n/a
     - n/a
     - n/a
     - not measured
     - `23_sram_capture_strip.rst <23_sram_capture_strip.rst>`_
   * - 37
     - 2672c37 (merged)
     - detailed route, fill: clock structure and capture strips merged
     - +0.062
     - 0
     - +0.095
     - 0
     - 0 (router)
     - not measured
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 38
     - 2672c37, route stage trial
     - detailed route, fill: slow clock loads buffered, routed repair at a 25% slew margin
     - -0.352
     - -1.489
     - +0.080
     - 0
     - 0 (router)
     - not measured
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 39
     - 2672c37, route stage trial
     - detailed route, fill; sign-off read of 22 checks (slack fails by 0.9 ps and by 17 ps of shift hold)
     - -0.0009 (sign-off)
     - -0.0009 (sign-off)
     - -0.017 (sign-off, shift)
     - 0
     - 0 (router)
     - 1,526,100
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 40
     - 2672c37, route stage trial
     - detailed route, fill: surplus hold buffers taken ahead of the slew round
     - -0.059
     - -0.059
     - +0.095
     - 0
     - 0 (router)
     - not measured
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 41, 42
     - 2672c37, route stage trials
     - detailed route, fill: shift hold repair ahead of the scan enable tree at 25% and 20% margins (193 slew pins)
     - +0.063
     - 0
     - +0.095
     - 0
     - 0 (router)
     - not measured
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 43, 44
     - 2672c37, route stage trials
     - detailed route, fill: surplus and shift hold last (4 slew pins on the shift round's hold buffers)
     - +0.063
     - 0
     - +0.095
     - 0
     - 0 (router)
     - not measured
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 45
     - 5a6ce14
     - GDS; whole sign-off SIGNOFF PASS (29 checks)
     - +0.063
     - 0
     - +0.095
     - 0
     - 0 (kit deck)
     - 1,526,300 placed
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 46
     - 5a6ce14 on run 45's layout
     - ECO revision: make eco; whole sign-off passes 30 checks and fails record (no row in runs/signoff.csv)
     - +0.063 (sign-off)
     - 0
     - +0.095 (sign-off)
     - n/a (incremental)
     - 0 (router)
     - 4 cells resized
     - `24_closing_runs.rst <24_closing_runs.rst>`_
   * - 47
     - f4c4e5d on run 46's layout
     - ECO revision: whole sign-off with --record, SIGNOFF PASS dme_pim_eco (30 checks)
     - +0.063 (sign-off)
     - 0
     - +0.095 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 4 cells resized
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 48
     - b9bdd65 (branch clk2)
     - clock tree stage: stopped in legalization (DPL-0036)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 49, 50
     - 8f2dcfa, 02d67e8 (branch clk2)
     - GDS; clock report: core spread 0.939 then 0.506 ns at ss, other aims met
     - +0.045, +0.081
     - 0
     - +0.089, +0.091
     - 0
     - 0 (router)
     - not measured
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 51
     - 76f24ce (branch clk3)
     - GDS; routed tap balance; clock report misses the cfg_clk offset
     - +0.085
     - 0
     - +0.088
     - 0
     - 0 (router)
     - not measured
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 52
     - 903c72c, on main 9d1a587
     - GDS; clock report and flow gate pass; whole sign-off SIGNOFF PASS (29 checks)
     - +0.084
     - 0
     - +0.087
     - 0
     - 0 (kit deck)
     - 1,551,763 placed
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 53
     - 9d1a587 on run 52's layout
     - ECO revision: make eco; whole sign-off SIGNOFF PASS (30 checks); ECO floorplan check fails two items
     - +0.084 (sign-off)
     - 0
     - +0.087 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 4 cells resized
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 54
     - d20016e (branch clk4)
     - clock tree stage: stopped in its placement check (DPL-0033, capture registers locked)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 55
     - 0b1f99a (branch clk5)
     - clock tree stage: stopped (no room in u_est_ram0's capture strip at the repaired sizes)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `25_routed_tap_balance.rst <25_routed_tap_balance.rst>`_
   * - 56
     - 37237c8 (branch trial6)
     - final layout (trial); clock report misses the core spread at ff (0.279 ns)
     - +0.045
     - 0
     - -0.011
     - 0
     - not read
     - 68.20% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 57
     - 757dda8 (branch trial6b)
     - final layout (trial); clock report misses core spread and west
     - +0.139
     - 0
     - +0.012
     - not read
     - not read
     - 67.65% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 58
     - 55e9240 (branch trial7a)
     - final layout (trial); clock report misses the core spread at ff (0.275 ns)
     - +0.206
     - 0
     - +0.028
     - not read
     - not read
     - 66.82% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 59
     - b81b3a4 (branch trial7b)
     - final layout (trial); setup missed on scan_in[1]
     - -0.108
     - -0.108
     - +0.026
     - not read
     - not read
     - 67.89% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 60
     - c7af9c1 (branch trial8a)
     - final layout (trial)
     - +0.076
     - 0
     - +0.015
     - not read
     - not read
     - 68.54% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 61
     - fbcf799 (branch trial8b)
     - final layout (trial); setup missed on scan_in[1]
     - -0.100
     - -0.100
     - +0.009
     - not read
     - not read
     - 68.19% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 62
     - 4475302 (branch trial9a)
     - final layout (trial); setup missed on scan_in[1]
     - -0.097
     - -0.097
     - +0.008
     - not read
     - not read
     - 68.80% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 63
     - 9263d66 (branch trial9b)
     - final layout (trial); setup missed on scan_in[1]
     - -0.155
     - -0.155
     - +0.025
     - not read
     - not read
     - 68.44% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 64
     - b43e42e (branch trial10a)
     - final layout (trial); clock report misses the west port registers (3.036 ns)
     - +0.073
     - 0
     - +0.025
     - 0
     - 0 (router)
     - 68.42% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 65
     - a7b7cb7 (branch trial10b)
     - final layout (trial); clock report misses the west port registers (3.071 ns)
     - +0.119
     - 0
     - +0.026
     - 0
     - 0 (router)
     - 67.89% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 66
     - cf6c326 (branch trial11)
     - final layout (trial); floorplan check, clock report and flow gate pass
     - +0.112
     - 0
     - +0.020
     - 0
     - 0 (router)
     - 67.90% of the free core area
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 67
     - 0d36a10 (trial run 66's layout, rebuilt byte for byte)
     - GDS; clock report, floorplan check and flow gate pass; whole sign-off SIGNOFF PASS (29 checks)
     - +0.112
     - 0
     - +0.020
     - 0
     - 0 (kit deck)
     - 1,529,825 placed (67.90% of the free core area)
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 68
     - 0d36a10 on run 67's layout
     - ECO revision: make eco; whole sign-off SIGNOFF PASS (30 checks); ECO floorplan check passes
     - +0.112 (sign-off)
     - 0
     - +0.020 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 1 cell resized
     - `26_capture_settle_hold.rst <26_capture_settle_hold.rst>`_
   * - 69
     - trial, uncommitted flow
     - tree stage (trial)
     - -0.092
     - -0.157
     - -0.029
     - n/a
     - n/a
     - 4,558,107 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 70
     - trial, uncommitted flow
     - tree stage (trial)
     - 0.056
     - 0.000
     - 0.016
     - n/a
     - n/a
     - 4,553,120 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 71
     - trial, uncommitted flow
     - tree stage (trial), stopped in the capture strip step
     - -
     - -
     - -
     - n/a
     - n/a
     - -
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 72
     - trial, uncommitted flow
     - tree stage (trial), stopped in the capture strip step
     - -
     - -
     - -
     - n/a
     - n/a
     - -
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 73
     - trial, uncommitted flow
     - tree stage (trial)
     - 0.066
     - 0.000
     - -0.106
     - n/a
     - n/a
     - 4,562,685 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 74
     - trial, uncommitted flow
     - tree stage (trial)
     - 0.089
     - 0.000
     - -0.080
     - n/a
     - n/a
     - 4,546,684 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 75
     - trial, uncommitted flow
     - tree stage (trial)
     - -0.079
     - -0.097
     - 0.028
     - n/a
     - n/a
     - 4,549,142 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 76
     - trial, uncommitted flow
     - tree stage (trial)
     - -0.134
     - -0.140
     - 0.033
     - n/a
     - n/a
     - 4,549,735 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 77
     - trial, uncommitted flow
     - tree stage (trial), stopped in the SRAM pin step
     - -
     - -
     - -
     - n/a
     - n/a
     - -
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 78
     - trial, uncommitted flow
     - tree stage (trial)
     - -0.136
     - -0.292
     - -0.062
     - n/a
     - n/a
     - 4,559,184 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 79
     - trial, uncommitted flow
     - tree stage (trial)
     - -0.011
     - -0.011
     - -0.081
     - n/a
     - n/a
     - 4,559,525 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 80
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.152
     - 0.000
     - -0.022
     - 0
     - 0 (router)
     - 67.40% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 81
     - trial, uncommitted flow
     - tree stage (trial)
     - -0.358
     - -1.335
     - 0.018
     - n/a
     - n/a
     - 4,549,615 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 82
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.163
     - 0.000
     - 0.013
     - 0
     - 0 (router)
     - 67.39% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 83
     - trial, uncommitted flow
     - tree stage (trial)
     - 0.006
     - 0.000
     - 0.021
     - n/a
     - n/a
     - 4,554,335 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 84
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.044
     - 0.000
     - -0.024
     - 0
     - 0 (router)
     - 67.16% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 85
     - trial, uncommitted flow
     - route stage's last step on run 84's routed database, then finish (trial)
     - 0.044
     - 0.000
     - 0.060
     - 0
     - 0 (router)
     - 67.16% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 86
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.058
     - 0.000
     - 0.061
     - 0
     - 0 (router)
     - 67.38% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 87
     - trial, uncommitted flow
     - tree stage (trial), stopped after the tree stage
     - 0.008
     - 0.000
     - -0.011
     - n/a
     - n/a
     - 4,558,145 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 88
     - trial, uncommitted flow
     - tree stage (trial), stopped after the tree stage
     - 0.038
     - 0.000
     - -0.114
     - n/a
     - n/a
     - 4,556,873 (design, with macros)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 89
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.049
     - 0.000
     - 0.060
     - 0
     - 0 (router)
     - 67.44% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 90
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.086
     - 0.000
     - 0.060
     - 0
     - 0 (router)
     - 66.89% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 91
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.101
     - 0.000
     - 0.061
     - 0
     - 0 (router)
     - 67.08% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 92
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - -0.139
     - -0.139
     - 0.062
     - 0
     - 0 (router)
     - 66.53% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 93
     - trial, uncommitted flow
     - final layout (trial); the flow's final timing on sign-off's extraction
     - 0.097
     - 0.000
     - 0.057
     - 0
     - 0 (router)
     - 66.88% of the free core area
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 94
     - 58e9030 (trial run 93's layout, rebuilt byte for byte)
     - GDS; clock report, floorplan checks and flow gate pass; whole sign-off SIGNOFF PASS (30 checks)
     - +0.098
     - 0
     - +0.057
     - 0
     - 0 (kit deck)
     - 1,506,338 placed (66.88% of the free core area)
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 95
     - 58e9030 on run 94's layout
     - ECO revision: make eco; whole sign-off SIGNOFF PASS (31 checks); ECO floorplan check passes
     - +0.098 (sign-off)
     - 0
     - +0.057 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 1 cell resized
     - `27_clock_power.rst <27_clock_power.rst>`_
   * - 96
     - trial, 85a5acc
     - placement, stopped at the first spare cluster's insertion
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `29_spare_cells.rst <29_spare_cells.rst>`_
   * - 97
     - trial, 6b9e36e
     - GDS; make eco; spare reach, floorplan checks and equivalence pass; 65 spare clusters (1,885 cells)
     - +0.043
     - 0
     - +0.062
     - 0
     - 0 (router)
     - 67.03% of the free core area, 16,347 of spares
     - `29_spare_cells.rst <29_spare_cells.rst>`_
   * - 98
     - bf926b2 and e597f71, from run 94's placement
     - layout hooks: tree, route, final and ECO stages rerun; byte for byte runs 94 and 95
     - +0.097 (flow)
     - 0
     - +0.057 (flow)
     - 0
     - 0 (router)
     - as run 94
     - `31_release_1_2.rst <31_release_1_2.rst>`_
   * - 99
     - 989b2ff
     - GDS; whole sign-off SIGNOFF PASS (30 checks, 4 cores, 41.2 GiB, 47 min); byte for byte trial run 97
     - +0.045 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (kit deck)
     - 1,509,809 placed (67.03% of the free core area), 16,347 of spares
     - `31_release_1_2.rst <31_release_1_2.rst>`_
   * - 100
     - 989b2ff on run 99's layout
     - ECO revision: make eco; whole sign-off SIGNOFF PASS (31 checks, 4 cores, 42.7 GiB, 53 min) after two attempts stopped for memory
     - +0.045 (sign-off)
     - 0
     - +0.062 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 1 cell resized
     - `31_release_1_2.rst <31_release_1_2.rst>`_
   * - 110
     - trial, uncommitted script, scratch layout
     - metal-only fix on a scratch copy of run 94 with spare-like cells (development only); sign-off equiv and frozen pass there
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 0 (router)
     - 0 cells added, moved or resized
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 111
     - trial, uncommitted script, on run 99
     - metal-only fix; spares under another net's met1 left out (1,142 of 1,755)
     - -20.227
     - -88.961
     - +0.381
     - n/a (incremental)
     - 0 (router)
     - 29 spares used
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 112
     - trial, uncommitted script, on run 99
     - metal-only fix; nearest spare of each kind, one short and two antennas left, then bridges and spare swaps
     - -6.899
     - -16.487
     - +0.378
     - n/a (incremental)
     - 0 (router)
     - 31 spares used
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 113
     - 80c336a on run 99
     - ``dme_pim_mfix``: make mfix; sign-off equiv and frozen pass; mask layers mcon, met1 to met4 and their vias
     - -2.230
     - -7.318
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 33 spares used, 0 cells added, removed, moved or resized, 122 nets rerouted
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 114
     - 80c336a on run 100
     - ``dme_pim_eco_mfix``: make mfix; sign-off equiv and frozen pass; ECO budgets hold
     - -2.230
     - -7.318
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 33 spares used, 0 cells added, removed, moved or resized
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 115
     - trial, uncommitted script, on run 99
     - metal-only fix; address decode on the hold_addr copies nearest the read multiplexer
     - -1.440
     - -5.424
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 31 spares used
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 116
     - 4c0baa7 on run 99 (trial run 115's layout, byte for byte)
     - ``dme_pim_mfix``: make mfix; sign-off equiv, frozen, DRC and LVS pass, slack and electrical fail; mask layers mcon, met1 to met4 and their vias; equivalence to the revision 2 RTL proved
     - -1.440 (sign-off)
     - -5.424
     - +0.062 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 31 spares used, 0 cells added, removed, moved or resized, 118 nets rerouted
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 117
     - 4c0baa7 on run 100
     - ``dme_pim_eco_mfix``: make mfix; sign-off equiv, frozen, DRC and LVS pass, slack and electrical fail; mask layers as run 116; ECO budgets hold; equivalence to the revision 2 RTL proved
     - -1.440 (sign-off)
     - -5.424
     - +0.062 (sign-off)
     - n/a (incremental)
     - 0 (kit deck)
     - 31 spares used, 0 cells added, removed, moved or resized
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 118
     - trial, uncommitted script, on run 99
     - metal-only fix; read_data[9:8] through their scan inputs, decode on strong hold_addr copies, buf_4 behind every lane's floor
     - -0.662
     - -1.316
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 36 spares used, 128 nets rerouted
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 119
     - trial, uncommitted script, on run 99
     - metal-only fix; lanes' floor ending in a21oi_2 and inv_4
     - -0.839
     - -2.421
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 40 spares used
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 120
     - cb13be9 on run 99
     - ``dme_pim_mfix``: make mfix; read_data[9:8] meet through their scan inputs, lanes 1 to 3 miss; sign-off equiv and frozen pass; equivalence to the revision 2 RTL proved; scan shift and mask layers pass
     - -0.682
     - -1.349
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 35 spares used, 0 cells added, removed, moved or resized, 127 nets rerouted
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 121
     - cb13be9 on run 100
     - ``dme_pim_eco_mfix``: make mfix; the same spares, ends and figures as run 120; equivalence to the revision 2 RTL proved; scan shift and mask layers pass
     - -0.682
     - -1.349
     - +0.062
     - n/a (incremental)
     - 0 (router)
     - 35 spares used, 0 cells added, removed, moved or resized
     - `30_metal_fix.rst <30_metal_fix.rst>`_
   * - 122
     - 2e531c6
     - route and final stages; the pair-spectrum mend's first layout; 6 shorts and 5 antenna violations beside u_est_ram1, 8 pins over the slew limit
     - -0.174
     - -0.174
     - +0.050
     - 0
     - 6 (router), 5 antenna
     - 1,943 spares; 134,645 placed cells
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 123
     - 34ea6df on run 122
     - mending stage, first trial (buffer beside the kept scan_mode driver, slew repair, routed repair, diodes); stopped at 53 markers
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 53 markers
     - n/a
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 124
     - 1d4022d on run 122
     - mending stage with the cells around each marker moved out first; no marker left, no antenna violation, no pin over a limit
     - -0.161
     - -0.161
     - +0.050
     - n/a (incremental)
     - 0
     - same
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 125
     - c46aefc
     - mending stage with two sizing passes on sign-off's extraction; the layout of release 1.3's dme_pim
     - -0.138
     - -0.138
     - +0.053
     - 0
     - 0
     - same
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 126
     - trial, uncommitted script, on run 125
     - stray cells of every path within the setup margin moved (229 nets rerouted); stopped, markers left
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 14 to 25 markers
     - n/a
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 127
     - trial, uncommitted script, on run 125
     - stray cells of failing ends moved (3 cells), then sizing; not taken
     - -0.062
     - -0.062
     - +0.056
     - n/a (incremental)
     - 0
     - 6 pins over the slew limit
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 128
     - trial, uncommitted script, on run 125
     - run 127's moves with slew repair in the same session; stopped
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 8 markers
     - n/a
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 129
     - trial, uncommitted script, on run 125
     - run 127's moves and stronger drives on the worst path; stopped
     - n/a
     - n/a
     - n/a
     - n/a (incremental)
     - 10 to 26 markers
     - n/a
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 130
     - ab475c5 on run 125
     - dme_pim_eco: make eco; 1 cell resized, 47 nets rerouted; ECO ports met
     - -0.369 (router's extraction)
     - -0.704
     - +0.033
     - n/a (incremental)
     - 0
     - 0.001% of 134,645 cells changed
     - `32_pair_spectra.rst <32_pair_spectra.rst>`_
   * - 131
     - trial, first version of the skew stage, on run 125
     - useful skew on 2 registers and shift-mode hold, each routed in a session of its own, with an extraction after each
     - +0.028
     - 0
     - +0.053
     - n/a (incremental)
     - 0
     - same
     - `33_useful_skew.rst <33_useful_skew.rst>`_
   * - 132
     - 23365aa on run 125
     - skew stage: 2 registers padded, 1 shift-mode hold buffer, one routed session; the layout of release 1.3's dme_pim
     - +0.020
     - 0
     - +0.055
     - n/a (incremental)
     - 0
     - same
     - `33_useful_skew.rst <33_useful_skew.rst>`_
   * - 133
     - 23365aa on run 132
     - dme_pim_eco: make eco; 1 cell resized, 47 nets rerouted; ECO ports met
     - -0.207 (router's extraction), +0.020 (sign-off's)
     - -0.377 (router's)
     - +0.055
     - n/a (incremental)
     - 0
     - 0.001% of 134,648 cells changed
     - `33_useful_skew.rst <33_useful_skew.rst>`_, signed off against the ECO's own limits in `34_eco_limits.rst <34_eco_limits.rst>`_
