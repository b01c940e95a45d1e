Run 05: layout after the lane fixes, port buffers and synthesis margin
======================================================================

A clean clone at ``d81c402`` built by ``make gds`` inside the landing checks
(``make ci``), 8 threads, 414 s from synthesis to the final database.

.. code-block:: text

   synthesis   103,708 cells, 22,151 registers, 1,079,531 um2 of standard cells
   placed      wns -0.331 ns, tns -6.310 ns (slow corner, placement parasitics)
   global route  overflow 0, 26,331 tracks over the capacity cuts in 9,314 gcells
   final       slow setup wns -1.375 tns -172.298, fast hold wns +0.051
               0 wiring faults, 0 router violations, 0 antenna violations

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 05
   * - placed setup WNS
     - -0.65 (after the tree)
     - -0.331
   * - final setup WNS / TNS
     - -1.70 / -347.9
     - -1.375 / -172.3
   * - fast hold WNS
     - +0.052
     - +0.051

The lane's residual select, product-unit and phase-stage changes, the port
buffers and the fanout bound took placed timing within 5% of the period.
The routed slack is still lost between placement and global routing (about
2.5 ns at the trial route), which points at the clock tree's 4 ns insertion
and wire length across the macro rows rather than logic depth. Sign-off
checks were not run on this layout.
