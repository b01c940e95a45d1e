Runs 18 and 19: the second whole sign-off run
=============================================

Both are ``make signoff SIGNOFF_FLAGS=--record`` on the fixes of run record
14: the release flop of the core reset synchronizer on the port tree, hold
repair with scan_en free, a clock buffer for each SRAM clock pin, limits
mended with the raw resets cut, and 6.5 ns for the scan inputs.

Run 18 (``5627b88``) also kept ``and2_0`` out of synthesis and repair. The
netlist and so the placement changed, and the scheduler's broadcast to the
lanes (``u_lane_sched.lane_proj_shift``) came out 1.77 ns short after detailed
routing. Routed repair undid every round, and 432 pins stayed over the slew
limit. We stopped the run before sign-off.

.. code-block:: text

   run 18, route stage
   after repair on global routes   slow setup wns  -4.064 tns  -244.142
   after detailed routing          slow setup wns  -1.766 tns  -164.601
   after routed repair: pins over the slew limit 432, over the capacitance limit 13

Run 19 (``63a94b7``) lets synthesis use ``and2_0`` again and keeps a free site
on each side of it at every legalization from the clock tree on. The flow's
final timing was -0.201 ns at ss on one end, with no pin over a limit.
Sign-off, 55 minutes:

.. code-block:: text

   PASS  lock, design, size, bench, grid, structure, coverage, placement, antenna,
         crossings, macros, equiv, parasitics, corners, gatesim, exceptions,
         constrained, sdc, mutants, power, ir, routing, lvs, goals
   FAIL  electrical   slew/func/ss_100C_1v60: 3 pins over; worst load_slew44570/A 0.7955 ns
   OPEN  slack        setup/func/ss_100C_1v60: -0.22701 ns, u_sym_ram0.u_macro/dout0[6]
                      to u_sym_ram0.rdata[6]; 1 of 58961 endpoints miss
                      output_setup/func/ss_100C_1v60: -0.016252 ns, est_ready
   FAIL  clocks       slew/func/tt_025C_1v80: 164.63 ps (at most 150),
                      u_pulse_det.energy_chain[264][13]/CLK; 19 of 24666 pins over
   OPEN  drc          rule/npc.2: 18
   OPEN  rtl          981 of 13193 registers' next states differ; 11472 registers of
                      the RTL have no partner
   SIGNOFF FAIL dme_pim (not signed off): 24 passed; failed: clocks, electrical;
         open: rtl, drc, slack

.. list-table::
   :header-rows: 1

   * - figure
     - run 17 (``af39534``)
     - run 19 (``63a94b7``)
   * - setup / recovery WNS at ss, func (ns)
     - -0.017 / -0.285 (22 ends)
     - -0.227 (1 end, SRAM read, an estimate) / met
   * - est_ready at the pin (ns)
     - met
     - -0.016
   * - hold WNS, worst mode and corner (ns)
     - +0.083
     - +0.109
   * - pins over the slew limit, ss
     - 0
     - 3 (0.796 ns)
   * - clock-pin slew at tt
     - 208 ps, 20 pins
     - 165 ps, 19 pins
   * - scan inputs' budget
     - failed
     - passed
   * - npc.2 markers
     - 39
     - 18
   * - cell area (um2), placed cells
     - 1,524,805 / 132,553
     - 1,537,176 / 135,469
   * - clk insertion mean at ss, skew over all sinks (own report)
     - 5.22 ns / 2.53 ns
     - 4.32 ns / 1.09 ns
   * - power at the workload
     - 276.4 mW
     - 278.0 mW

The own checks after it passed as in run 17 (four-state reset check on the
RTL and the netlist, scan shift of all eight chains, each with its bad input),
and the clock report failed its 200 ps aim.

What is left, and why
---------------------

* ``u_sym_ram0``'s read data reaches some capture registers through about
  2.8 ns of buffers, and the macro's clock buffer hangs on a branch that
  arrives 0.44 ns after those registers' leaf. Routed repair with all gains
  took it only from -0.195 to -0.193 ns in the flow's timing.
* The 19 clock pins over 150 ps at tt share one leaf of the detector's gated
  branch. It was not looked at further.
* Listing the lanes and the scheduler under ``[[retimed]]`` took their
  registers out of the pairing and left the RTL check worse; ``f6dabad`` takes
  the entry out again.
* The 18 npc.2 markers each have an ``and2_0`` beside a decap cell, which the
  padding no longer keeps from it. ``f656e1a`` replaces such decaps with fill
  cells after filler placement (99 on run 19's routed database, with the same
  timing and no router or wiring fault).

Run 20 is run 19's routed database through the finish stage of ``f656e1a``,
which the clean-clone ``make ci`` at ``6255b81`` reproduced exactly (final
timing -0.201 ns at ss, 99 decaps replaced). ``signoff run --only drc`` on it:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2148 s
         fail pending/*: nothing fails under the pending row dme_pim:drc: remove the row

So the kit's DRC deck finds nothing in it, and the row was removed. Not run on
run 20: the other checks of a whole sign-off run. Fill cells in place of decap
cells change no wire or cell of the logic, so we take run 19's figures for
them.
