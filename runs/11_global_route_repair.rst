Run 11: slack lost between the clock tree and detailed routing
===============================================================

``make gds`` at ``d617b33``, 8 threads. After the tree the slow corner met
setup (+0.038 ns with placement parasitics), but the global routes and the
extracted layout did not:

.. code-block:: text

   after the tree, repaired      slow setup wns   0.038
   after global routing          slow setup wns  -4.175 tns -393.8
   after detailed routing        slow setup wns  -1.701 tns -122.4
   Round 1 undone ... Round 2 undone ... Round 3 undone (routed repair)

   u_lane_sched.u_seq.slot[1] -> u_lane_sched.u_seq.cmd_gain[15]   -1.73
     9.8 ns of logic and wire, an inverter pair of 1.04 and 0.69 ns on a long net

Cause
-----

Repair after the tree sees placement parasitics, which miss the detours that
routes take through the gaps beside the macros. The flow went from the first
global route straight to detailed routing, so the scheduler's gain select and
the lanes' product paths met detailed routing 1.7 ns short, more than routed
repair could take back without losing elsewhere.

Fix
---

``bbed5a0`` repairs setup and hold on the global routes, legalizes and routes
globally again before detailed routing (run 12). Routed repair then ended at
-0.027 ns, one input path of the estimate port that carries 6.6 ns of hold
cells at the slow corner, with its third round undone. A second call of
routed repair on that database reached +0.061 ns in one round.

Letting routed repair take its further rounds and aim 30 ps past zero
(``bec54db``, run 13) did worse: every round lost slack and was undone, and
the layout ended at -0.607 ns. ``07fb6b7`` calls routed repair a second time
where the first leaves a miss (run 14).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (``d617b33``)
     - run 12 (``bbed5a0``)
     - run 13 (``bec54db``)
     - run 14 (``07fb6b7``)
   * - slow setup WNS / TNS after detailed routing
     - -1.701 / -122.4
     - -0.607 / -19.6
     - -0.607 / -19.6
     - -0.607 / -19.6
   * - slow setup WNS / TNS after routed repair
     - -1.701 / -122.4
     - -0.027 / -0.027
     - -0.607 / -19.6
     - +0.061 / 0 (second call)
   * - slow setup WNS / TNS, final
     - -1.725 / -129.1
     - -0.024 / -0.024
     - -0.605 / -20.5
     - +0.045 / 0
   * - slow hold WNS, final
     - +0.340
     - +0.454
     - +0.455
     - +0.454
   * - fast setup / hold WNS, final
     - +2.307 / +0.036
     - +2.412 / +0.069
     - +2.250 / +0.070
     - +2.412 / +0.069
   * - global route, tracks over the cuts (final route)
     - 20,638
     - 17,779
     - 17,779
     - 17,779
   * - router / antenna / wiring faults
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - cells at routing (um2)
     - 1,518,334
     - not kept
     - not kept
     - 1,557,179

All figures here are the flow's own, on the platform's nominal extraction
rules. Sign-off read run 14 differently; run record 12 follows that read.
