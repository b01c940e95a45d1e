Run 07: first routed layout with padded lanes
=============================================

``make gds`` at ``b47b77f``, 8 threads. The RTL had moved on (FFT pipelining,
the detector's squares, registers of their own for the ready and valid ports):
104,348 cells, 24,663 registers. The layout routed with no overflow, 16,755
tracks over the cut capacity, no router or antenna violation.

.. code-block:: text

   final, extracted
     slow  setup wns   -1.345 tns   -152.509   hold wns   0.307
     fast  setup wns    2.161 tns      0.000   hold wns   0.050
   wiring faults: 1          Loop net19330 met1 (122.13, 1211.25)

Cause
-----

* The fanout trees that ``b47b77f`` built after timing-driven placement were
  never built. That placement's own repair had already hung inverter pairs
  and buffers on the wide nets, so the core reset's net had two loads left by
  the time the tree builder looked at it. The reset reached the output stage
  through a chain of buffers, and recovery missed by 0.79 ns there.
* The router left one ring of wire on a met1 net, which the wiring check
  counts as a fault.

Fix
---

``1c313f6`` keeps the three nets of over 1,000 loads (core reset, the lanes'
hold enable ``u_out_stage.run``, scan enable) away from every step's own
buffering until the cells have their places, and then builds each as a
balanced tree: loads are cut in two at the median across the longer side of
their box until no group has over 24, each group gets a buffer at its centre,
and the buffers are grouped the same way. The threshold first stood at 200
loads, which also caught ``lane_proj_shift`` and the lanes' enables, whose
fixed trees then cost 2 ns of setup at placement. After detailed routing the
flow now mends rings of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - run 07 (``b47b77f``)
     - run 08 (``1c313f6``)
   * - core reset tree
     - repair's chains, no tree
     - 136 buffers in 2 levels
   * - scan enable tree (24,668 loads)
     - 19 levels
     - 5 levels
   * - reset recovery, placed / routed
     - not kept / -0.79
     - +2.08 / -1.00
   * - wiring faults
     - 1
     - 0
   * - slow setup WNS / TNS, final
     - -1.345 / -152.5
     - -2.144 / -249.2
   * - fast hold WNS
     - +0.050
     - +0.050
   * - cells at routing (um2)
     - not kept
     - 1,477,218

Run 08 is worse in setup for another reason, which run record 08 follows.
The reset tree kept its two levels, but repair hung up to 14 slew buffers on
the long wires between its levels, and routed recovery into the output stage
missed by 1.0 ns. Those registers are port registers, which record 08 clocks
earlier, so recovery is judged again there.
