Run 13: slew and load on the global routes, the scan enable tree and the scan outputs
=====================================================================================

Route stage trials on the clock-tree database of run 15 (``916feab``), 8
threads each, each read by ``signoff run --only timing`` on its own copy of the
layout (``-D build=FOLDER``). Run record 12 gives the starting point: 399 pins
over the slew limit and -0.36 ns of setup in sign-off's read of run 15.

Design repair on the global routes
----------------------------------

The route stage repaired timing on the global routes but never slew or load.
Adding ``repair_design`` there, with 20% of each limit kept in hand for the
difference between the estimates and the extracted wires:

.. code-block:: text

   after global routing: pins over the slew limit 198, over the capacitance limit 25
   after design repair on global routes: pins over the slew limit 0, over the capacitance limit 0
   final, extracted
     slow  setup wns    0.035 tns      0.000   hold wns   0.205
     fast  setup wns    2.511 tns      0.000   hold wns   0.025
   final, extracted: pins over the slew limit 3, over the capacitance limit 0

Sign-off read that layout (trial 1) with 180 slew pins over at ss, nearly all
on the scan enable tree (``fanout_scan_en_buffered631_2_47/A``, 1.76 ns). The
functional SDC holds scan_en at 0, so the flow's timer carried no slew on that
net at all: with the case analysis lifted, the same final database showed 142
pins over in place of 3.

The scan enable tree
--------------------

The tree's buffers are kept from repair until routing (run record 07), and its
trunk wires span the die. After routed repair the stage now releases the fanout
trees' buffers and runs up to three single rounds of routed repair with scan_en
free and hold repair off. Limits are counted with scan_en free at every step.

Two trials on that plan showed the cost of changing repair ahead of detailed
routing: releasing the trees and lifting the case analysis already for the
global-route repair (trial 3) let hold repair put three more delay cells on
``bin_ready``'s path, and setup ended at -1.96 ns. Kept after routed repair
(trials 4 and 5), the mending left timing alone:

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - trial 1
     - trial 5 (``5f3811c``)
   * - slow setup WNS, flow's final timing (ns)
     - -0.406
     - +0.035
     - +0.084
   * - fast hold WNS, flow (ns)
     - +0.034
     - +0.025
     - +0.105
   * - pins over limits, flow's final count
     - not counted
     - 3 (142 with scan_en free)
     - 0
   * - sign-off setup WNS, func ss (ns)
     - -0.362 (26 ends)
     - -0.044 (5 ends), recovery -0.155
     - -0.085 (1 end)
   * - sign-off slew pins over, func ss
     - 399
     - 180
     - 9

The nine pins sign-off still read on trial 5 are select pins of muxes
(``_085559_/S``, 1.04 ns), which the flow's own report, on the same kit rules,
put under the limit.

The scan outputs
----------------

Sign-off's sdc check failed on the scan ports in func, where the locked limits
give them no budget, and its crossings check failed on ``scan_out[7]``, which
the SDC timed against clk while the eighth chain ends on a cfg_clk register
(``u_pim_regs.hold_addr[5]``). Giving the scan outputs a budget of their own
needs an output delay after the registers' mean clock arrival, which the chain
ends cannot meet (-3.34 ns on ``scan_out[3]`` in trial 1, from a register of
``u_smp_in`` 1.3 mm from the pin).

``d470a9c`` instead gates each scan output with scan_mode, so the pins hold 0
in functional mode, as the RTL ties them, and only the scan inputs keep a
functional delay (5 ns at the pin, against a budget in the configuration). An
early read on run 15's DEF with the gates added by script passed the
constrained and sdc checks.

Not checked here: the trials' layouts went through no DRC, LVS, function or
logic checks. The port registers' distance from the mean arrival (1.25 ns at
ss) is listed as a pin-timing offset in the configuration from ``88af514`` on;
before that sign-off failed it on trials 1 to 5.
