Run 25: the third whole sign-off run
====================================

``make signoff SIGNOFF_FLAGS=--record`` at ``bde695b``: run 22's flow (lane
register copies, setup repair at placement, 15% routed slew margin) with
routed repair aiming at 0.05 ns of setup in hand. Sign-off read the layout in
about 47 minutes on 15 cores, DRC the longest at 40.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, grid, macros, placement,
         crossings, antenna, equiv, parasitics, electrical, slack, corners,
         exceptions, clocks, constrained, sdc, gatesim, mutants, power, ir,
         routing, lvs, drc, goals
   OPEN  rtl          5 of 6 items passed, 1952 s
         fail registers: 1503 of 24978 registers' next states differ from the RTL:
         g_lane[0].u_bin_lane.acc_im[5][0] ... and 1498 more
   SIGNOFF OPEN dme_pim (not signed off): 28 passed; open: rtl

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (``63a94b7``)
     - run 25 (``bde695b``)
   * - setup / hold WNS, worst mode and corner (ns)
     - -0.227 / +0.109
     - +0.123 / +0.029 (hold in shift at ff)
   * - est_ready at the pin (ns)
     - -0.016
     - met
   * - pins over the slew limit at ss
     - 3
     - 0
   * - clock-pin slew at tt, worst (ps)
     - 164.6
     - 136.2
   * - DRC markers, kit deck
     - 18
     - 0
   * - cells placed / cell area (um2)
     - 135,469 / 1,537,176
     - 129,466 / 1,517,091
   * - power at the workload (mW)
     - 278.0
     - 282.9
   * - static IR drop
     - 0.144%
     - 0.144% (2.6 mV)
   * - clk insertion mean at ss, skew over all sinks (own report)
     - 4.32 ns / 1.09 ns
     - 5.03 ns / 2.00 ns

The RTL check now pairs every register by name; run 17's 11,472 unpaired
registers were not seen again. What is left are next states that differ from
free start states, all in the lanes and the scheduler: the accumulators, the
partial products and the operand registers read through register copies
(``sub_restart``, ``acc_restart``, ``mul_proj``, ``spectrum_re`` and the
rest), which synthesis keeps but whose readers it shares among the copies.
1,384 further points are undecided and rest on random runs. Every output,
clock, reset and macro input is proved equal. The project's equivalence job
proves the same netlist against the RTL (exit 0, 20 s).

The project's own checks after it: the four-state reset check passes on the
RTL and the netlist and fails on its bad input, the scan shift passes on all
eight chains and fails on the cut chain, and the clock report fails its 200 ps
skew aim (2.00 ns over all clk sinks at ss, with the 190 port registers 106 ps
apart), as listed. ``make checks`` stops there, so its bad-input run for the
clock report was not made.

With the register copies listed under ``[[retimed]]``, ``signoff run --only rtl``
on the same layout (24 minutes) leaves 495 registers whose next states differ,
in place of 1,503:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1460 s
         fail registers: 495 of 25300 registers' next states differ from the RTL:
         g_lane[0].u_bin_lane.cmd_in1, g_lane[0].u_bin_lane.cmd_in2, ... and 490 more

They are the lanes' operand registers (``first_b``, ``second_b``,
``y_next``, ``h_next``), the pair flags and the sequencer's read slots. Their
cause was not found.
