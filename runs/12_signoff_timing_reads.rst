Run 12: sign-off's timing groups on the layouts of runs 14 and 15
==================================================================

``signoff run signoff/dme_pim.toml --only timing`` (parasitics, corners,
slack, clocks, electrical, constrained, exceptions, sdc), each with its own
output folder, on the final DEF of run 14 (``07fb6b7``) and of run 15
(``916feab``). Sign-off extracts its own parasitics with the kit's maximum and
minimum RC rules.

Run 14, as read by sign-off:

.. code-block:: text

   OPEN  parasitics   1592 of 136595 loaded nets have no or partial parasitics:
                      fanout__001434__1_0, fanout__001434__1_1, ...
   OPEN  slack        setup/func/ss_100C_1v60 -0.41919 ns, 111 endpoints
                      hold/shift/ss_100C_1v60 -2.3176 ns, u_pim_regs.req_port -> u_req_sync.meta
   OPEN  clocks       port_skew/func/ss_100C_1v60/clk 1.5655 ns (at most 0.5), 190 of 190 port registers
   OPEN  electrical   slew/func/ss_100C_1v60: 38 pins over; fanout_scan_en_buffered631_3_3/A 2.686 ns
   FAIL  sdc          input_delay/func, output_delay/func: scan_in, scan_out have no budget in func

Causes and fixes (``3ca5d34``, ``916feab``):

* The fanout trees named their new nets as their buffers, and sign-off's SPEF
  reader mapped those names onto the instances: the nets had no parasitics.
  The trees now name nets apart from buffers.
* The flow's own final timing used nominal RC rules and read 0.42 ns more
  setup slack than sign-off. The final timing now reads the kit's maximum RC
  rules at the slow corner and the minimum at the fast one.
* The register-port registers were clocked 1.2 ns ahead of the core registers
  (their own early tree), so in shift mode the port-to-core synchronizer paths
  missed hold by 2.3 ns, and the port registers' mean arrival sat far from the
  other registers on port paths. The register-port clock now gets a chain of
  clock buffers at its root that brings it to the core registers' arrival
  (4.44 ns against 4.45 ns at the tree stage).

Run 15, as read by sign-off:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed: nothing fails under the pending row
   FAIL  corners      nothing fails under the pending row
   FAIL  clocks       nothing fails under the pending row
   OPEN  slack        setup/func/ss_100C_1v60 -0.36195 ns, g_lane[0].u_bin_lane.spec_re[6]
                      to g_lane[0].u_bin_lane.u_gain_re.part_low[17]; 26 of 58957 endpoints miss
   OPEN  electrical   slew/func/ss_100C_1v60: 399 pins over; worst antbuf60631/A 2.78 ns
                      capacitance/func/ss_100C_1v60: 18 pins over; rebuffer1073/Y 730.6 fF
                      capacitance/func/tt_025C_1v80: u_est_ram0.u_macro/dout0[9] 37.82 fF (at most 27.56)
   FAIL  sdc          input_delay/func, output_delay/func: scan ports as in run 14
   figures: setup_slack_ns=-0.36195 hold_slack_ns=0.06881

The flow's own final report on run 15: slow setup -0.406 / -8.6 ns, fast hold
+0.034 ns, no overflow, no router, antenna or wiring fault.

What run 15 left:

* Slew. The pins over the limit are on two-pin nets of 2.2 to 3.1 mm between
  cells 0.4 to 0.7 mm apart, each driven by one inverter (``net771``: 2.38 mm of
  wire from ``rebuffer779`` at (1318.8, 568.5) to ``rebuffer777`` at
  (1078.2, 998.2)). They cross a row of macros, which block met1 to met4, and
  the routes detour through the gaps beside them. The route stage repairs
  timing on the global routes but not slew or capacitance; routed repair found
  287 pins at or over the limits, and its one round that mended most of them
  (71 left) lost setup (-0.997 ns) and was undone.
* Setup. The worst path carries one of those nets (387.7 fF, 1.18 ns of slew on
  ``rebuffer29886``) ahead of the lane's gain adder.
* The SRAM output pins' own capacitance limit (27.56 fF) is broken by up to
  10 fF on wires of about 130 um to the capture registers.

Run record 13 follows the fix. Not run on these layouts: the decks, power, IR
drop, function and logic groups.
