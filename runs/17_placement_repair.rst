Runs 21 and 22: register copies for the lanes, setup repair at placement, routed slew margin
==========================================================================================

Both runs go from synthesis to the finished layout at 8 threads. Each was
read by ``signoff run --only slack,electrical,clocks`` on its own copy of the
layout (``-D build=FOLDER``).

Placed timing
-------------

Run 19's placement report put three groups of paths far beyond the 5% bound
(-0.46 ns), all before any timing repair:

.. code-block:: text

   -1.500  51 ends  u_lane_sched.lane_proj_shift -> g_lane[].u_bin_lane.first_a
   -1.490  20 ends  g_lane[].u_bin_lane.tag_prod[1] (first) -> g_lane[].u_bin_lane.acc_re
   -1.440  16 ends  u_lane_sched.u_seq.slot -> u_lane_sched.u_seq.cmd_gain

The shift broadcast crossed the die through ten buffers (4.4 ns) to reach the
four lanes, and ``tag_prod.first`` drove the restart of all 40 bits of the real
accumulator through five. ``4ce4cf6`` gives each lane its own copy of the
projection and reliability shifts in the scheduler and each accumulator
component its own restart flag. Both are copies of existing registers, loaded
under the same conditions, so the bench passes unchanged (workload 12,536
symbol cycles) and the mutant and coverage checks pass.

With the copies the two groups read -0.54 to -1.12 ns and -0.65 ns, but
placement moved other lane paths out to -2.2 ns: most of the lanes' paths are
20 gates deep into scan flops with enable (``sedfxtp``), whose setup is about
1.0 ns at the slow corner. Run 19 met them only after repair at the clock-tree
stage. ``e9e1c1f`` therefore repairs setup at the end of placement, with
0.1 ns in hand, and keeps the slack before repair in the report:

.. code-block:: text

   placed, slow corner, 5% OCV, placement parasitics
   before setup repair: wns -1.808 ns, tns -110.363 ns
   wns 0.310 ns, tns 0.000 ns
   hold wns 0.401 ns
   after trial global route: wns -5.403 ns, tns -40.004 ns

The trial global route's figure comes from one net in lane 3 that the router
detoured (0.40 pF on a ``nand2_2``); repair on the global routes in the route
stage removes such nets, and the placement report now keeps the worst paths
after the trial route as well. Not tried: a lane
pipeline change. The slot-to-gain path was rewritten without the mirrored
index as a trial and gained nothing, so that change was dropped.

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (``63a94b7``)
     - run 21 (``e9e1c1f``)
     - run 22 (``bc567b1``)
   * - clock-tree stage, slow setup WNS before repair (ns)
     - -1.917
     - -0.827
     - -0.827
   * - flow's final slow setup / fast hold WNS (ns)
     - -0.201 / +0.121
     - -0.005 / +0.070
     - -0.018 / +0.071
   * - sign-off setup / hold WNS (ns)
     - -0.227 / +0.109
     - +0.080 / +0.040
     - -0.027 / +0.031
   * - sign-off pins over the slew limit at ss
     - 3 (0.796 ns)
     - 2 (0.812 ns)
     - 0
   * - sign-off clocks check
     - fail (164.6 ps at tt)
     - pass
     - pass

Run 21's two slew pins were ``antload152/A`` and the D pin of
``u_pim_regs.read_data[6]``, on one long net that the flow read at 0.707 ns,
inside its own 5% margin, and sign-off read at 0.812 ns. ``bc567b1`` keeps
15% of the limit in hand in routed repair, and run 22's electrical check
passes. The change of repair moved one SRAM read path, from
``u_est_ram2.u_macro/dout0[23]`` into its capture register, to -0.027 ns: the
macro's read data has half a period, and the path crosses about 2 mm of wire
through five buffers.

A trial that held each SRAM's read capture registers beside its dout pins
through timing-driven placement was stopped in detailed routing: at 12 um
from the halo the router still had 1,409 violations after nine iterations,
where run 21 had 12. It was not kept.

Not run on runs 21 and 22: the other checks of a whole sign-off run.
