Run 02: first routed layout
===========================

Flow scripts at ``6d041b2`` on the netlist of run 01: floorplan, scan swap and
stitching, placement, clock tree, global and detailed routing, fill and GDS.

.. list-table::
   :header-rows: 1

   * - step
     - slow setup WNS / TNS
     - fast hold WNS
     - notes
   * - clock tree, placement parasitics
     - -0.65 / -0.66
     - +0.10
     - insertion 3.8 to 3.9 ns at ss
   * - global route
     - -2.28 / -612
     - -0.20
     - no overflow by the router's count
   * - detailed route, extracted
     - -1.30 / -285
     - -0.007
     - 0 router and 0 antenna violations
   * - final
     - -1.70 / -348
     - +0.052
     - 0 wiring faults

Paths that miss:

* Inside the lanes (1,060 endpoints): the broadcast of ``lane_proj_shift``
  from ``u_lane_sched`` and the decision-to-residual adders in ``bin_lane``,
  about 9 ns of logic and wire. Fixed in the RTL next.
* In the FFT (123 endpoints, -0.72 ns).
* SRAM input pins of ``u_est_ram0`` and ``u_sym_ram2`` (about -1.2 ns).
* ``est_ready`` and ``bin_*`` outputs, because the clock reaches their
  registers about 4.1 ns after the pin and the budgets count from the pin.

The clock tree came out at 4.1 ns mean insertion and 0.65 ns skew at the slow
corner, against the plan's 2.5 ns and 200 ps. Each lane's clock gate drives
about 1,900 registers.

The equivalence job was not run on this netlist against the RTL of that
commit; against later RTL it differs, as expected.
