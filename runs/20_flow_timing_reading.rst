Run 26: the flow's final timing read as sign-off reads it
==========================================================

Run 25's routed database (``4_route.odb`` of ``bde695b``) went through the
finish stage alone, at ``ae5c1d8`` with two threads, and sign-off's slack check
read the result. Fill, checks and outputs are unchanged: the final DEF is
byte for byte run 25's.

Cause
-----

On run 25 the flow's final report read setup -0.019 ns at ss, on
``g_lane[0].u_bin_lane.mul_proj[1]`` to ``product_im[33]``, while sign-off's
slack check passed the same layout at +0.123 ns. Sign-off extracts each corner
with OpenROAD's extraction (the kit's maximum rules at ss, minimum at ff, and
the kit's cut resistances) and times each corner and mode in a session of its
own with the kit's SRAM views. The flow extracted with the router's own engine
and timed both corners in one session with the run-time SRAM copies.

We timed run 25's final database with the router's timer, changing one input
at a time:

.. list-table::
   :header-rows: 1

   * - corners in the session
     - SRAM views
     - parasitics
     - setup WNS at ss (ns)
   * - slow and fast
     - run-time copies
     - the router's extraction
     - -0.019
   * - slow alone
     - kit
     - the router's extraction
     - -0.019
   * - slow alone
     - run-time copies
     - sign-off's SPEF
     - +0.125
   * - slow and fast
     - kit
     - sign-off's SPEFs
     - +0.125
   * - slow alone
     - kit
     - sign-off's SPEF
     - +0.125

The whole difference is the extraction. The design has no generated clock, so
a shared session mixes no latency, and the run-time copies differ from the
kit's views only in the 40 ps limits of the address pins. With the same rules
file, the router's extraction gives the median net 24% more capacitance than
sign-off's (1,279 pF against 1,176 pF in all), and long nets less (the
``clk`` root net 103 fF against 121 fF). On the failing path the data take 0.30 ns
longer, a few percent on each of 27 stages, while both clock edges come about
0.06 ns earlier and cancel. Over the 2,012 setup ends within 1 ns of failing, the router's
reading is 0.175 ns worse at the median, but better on the output ports (up to
0.155 ns, ``est_ready`` +0.304 against +0.149 ns) and on the SRAM read end
``u_est_ram2.rdata[23]`` (+0.177 against +0.125 ns), which is sign-off's worst.
Neither the router's extraction options tried (``-context_depth 1``,
``-cc_model 10``, ``-lef_res``, the kit's cut resistances) nor its older
engines brought its worst setup within 0.1 ns of sign-off's.

Fix
---

The finish stage now writes ``5_final.spef`` (ss) and ``5_final_fast.spef``
(ff) with OpenROAD's extraction, from the final DEF and with the same rules
and cut resistances as sign-off (``flow/extract.tcl``). The router then times
each corner in a session of its own with the kit's SRAM views
(``flow/final_timing.tcl``). Slew and capacitance are counted from the same
SPEF files with the run-time copies (``flow/final_limits.tcl``), since sign-off
holds the listed SRAM address pins to the SDC's limit and not to 40 ps. The
flow gate keeps its rules and reads these lines, and ``make flow-gate-bad``
still fails on its copy with one router violation.

.. code-block:: text

   final, slow corner alone, extracted as sign-off extracts
     slow  setup wns    0.125 tns      0.000   hold wns   0.459 tns     0.000  ns
   final, fast corner alone, extracted as sign-off extracts
     fast  setup wns    1.838 tns      0.000   hold wns   0.093 tns     0.000  ns
   final, extracted as sign-off extracts: pins over the slew limit 0, over the capacitance limit 0

The SPEF files equal sign-off's net for net (the same capacitance and
resistance on all 134,030 nets). The finish stage takes about 3 minutes, of
which the two extractions take most.

Before and after
----------------

Functional mode, WNS in ns. The flow's rows are ``build/pnr/reports/5_final.txt``
and sign-off's come from the ``--out`` folder named.

.. list-table::
   :header-rows: 1

   * - reading
     - run folder
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - flow, run 25 (before)
     - ``base25``
     - -0.019
     - +0.403
     - +1.797
     - +0.071
   * - sign-off slack check, run 25
     - ``so_t25``
     - +0.123
     - +0.460
     - +1.838
     - +0.093
   * - flow, run 26 (after)
     - ``wt_flowagree_build``
     - +0.125
     - +0.459
     - +1.838
     - +0.093
   * - sign-off slack check, run 26
     - ``wt_flowagree_so_1``
     - +0.123
     - +0.460
     - +1.838
     - +0.093

Sign-off's slack check on run 26 (``signoff run --only slack``, 442 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 442 s
   figures: period_ns=9.259 setup_slack_ns=0.12321 hold_slack_ns=0.028918

What is left
------------

* The routed repair in the route stage still reads the router's own
  extraction. Its 0.05 ns setup margin covers the SRAM read end above (0.052 ns
  on run 25) but not the output ports, which that reading sees up to 0.155 ns
  better than sign-off. A routed layout that misses there now fails the flow
  gate, no longer only sign-off.
* The flow times the functional mode only. Shift mode and the typical corner
  are read by sign-off alone (its worst hold, +0.029 ns, is in shift at ff).
* Only the finish stage was run. The whole flow from a clean checkout and a
  whole sign-off were not run on this change.
