Run 17: the first whole sign-off run
====================================

``make signoff SIGNOFF_FLAGS=--record`` at ``af39534``: synthesis, the layout
flow to GDS, the equivalence job, ``signoff run signoff/dme_pim.toml`` in both
modes at all corners, then ``make checks``. The RTL is the frozen one
(``0527d19``). 105,786 synthesized cells, 132,553 placed, 1,524,805 um2 of
cells, 6.02 m of wire. The run took 43 minutes of sign-off on 15 cores, in up
to 36 GB.

.. code-block:: text

   PASS  lock, design, size, bench, grid, structure, coverage, placement, antenna,
         macros, crossings, equiv, parasitics, corners, exceptions, constrained,
         gatesim, mutants, power, ir, routing, lvs
   FAIL  electrical   19 of 20: nothing fails under the pending row dme_pim:electrical
   OPEN  slack        recovery/func/ss_100C_1v60: -0.28479 ns, u_core_rst_sync.release_q
                      to u_out_stage.next_lane[2]/RESET_B; 22 of 2230 endpoints miss
                      setup/func/ss_100C_1v60: -0.017498 ns, u_lane_sched.lane_proj_shift[3]
                      to g_lane[3].u_bin_lane.second_a[0]; 1 of 58961 endpoints
   FAIL  clocks       slew/func/tt_025C_1v80: 208.21 ps (at most 150),
                      u_pulse_det.far_y[3][14]/CLK; 20 of 24666 pins over
                      note: 190 listed registers are not held to the mean arrival
   FAIL  sdc          input_delay/func: scan_in[0..7]: [-5.17, -0.1696] ns against
                      the mean clock arrival at ss_100C_1v60 (max at least 0)
   OPEN  rtl          1183 of 24948 registers' next states differ from the RTL:
                      g_lane[0].u_bin_lane.cmd_in1 ... (78 of 78 outputs proved equal)
   OPEN  drc          rule/npc.2: 39 markers
   FAIL  goals, record   nothing fails under their pending rows
   SIGNOFF FAIL dme_pim (not signed off): 22 passed; failed: clocks, electrical,
         sdc, goals, record; open: rtl, drc, slack

Figures: setup slack -0.285 ns, hold +0.083 ns (shift, ff), power 276.4 mW at
the workload (67.2 mW in the macros, from Liberty and an estimate), static IR
drop 0.144% (2.6 mV), mutants 90% and 80%, lines 100% and branches 99.8%,
clock latency 5.17 ns (clk) and 5.87 ns (cfg_clk) at ss.

The own checks after it: the four-state reset check passed on the final
netlist and failed on its bad input; the scan shift simulation flushed all
eight chains (3,083 and 3,084 flops) through the new scan-output gates and
failed on the cut chain; the clock report failed on its 200 ps skew aim (2.53
ns over all clk sinks at ss, with the 190 port registers early on purpose and
within 53 ps of each other), which stopped ``make checks`` before the clock
report's own bad input.

Causes and fixes
----------------

* Recovery. The core reset synchronizer's release flop was clocked at 5.44 ns
  at ss, 2.7 ns after the output stage's port registers that it resets, and
  the reset tree took 6.1 ns to reach them. ``b927910`` clocks the release flop
  with the port registers. On this placement the flow's final timing then met
  setup within 3 ps, recovery included.
* Clock-pin slew. All 20 pins hang on one leaf, ``clknet_leaf_307_clk``, whose
  839 um of wire include the detour to ``u_est_ram1``'s clock pin (285 ps at
  tt). Each SRAM clock pin now gets a clock buffer of its own beside it, in
  parallel with the leaf it was joined to.
* Scan inputs. The registers' mean clock arrival rose to 5.17 ns at ss with
  this tree, above the 5 ns given at the pin. It is now 6.5 ns.
* DRC. Every npc.2 marker has an ``and2_0`` on it, beside ``o21ai_0``,
  ``buf_1`` or another cell, and none a tie cell. Synthesis and repair no
  longer use that cell (``592090e``, ``b927910``).
* Register pairing. The differing registers start at the sequencer's
  ``event_valid`` stages and run through the lanes, while every output is
  proved equal by sign-off and by the project's equivalence job (exit 0 on
  this netlist). They are listed under ``[[retimed]]``, so they rest on the
  random runs. The cause was not found, and this stays a listed weakness.

The layout of this run is not the final one. Run record 15 follows the next
whole run.
