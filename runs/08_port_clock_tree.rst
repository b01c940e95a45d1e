Run 08: hold delay at the ports spoils setup inside the output stage
=====================================================================

``make gds`` at ``1c313f6``, 8 threads. Routed with no overflow and no router,
antenna or wiring fault, but setup was worse than in run 07.

.. code-block:: text

   final, extracted
     slow  setup wns   -2.144 tns   -249.186   hold wns   0.388
     fast  setup wns    2.318 tns      0.000   hold wns   0.050

   u_out_stage.valid_held -> u_out_stage.next_bin[3]      -2.14
     clock at both registers 4.27 ns, 4.4 ns of hold cells on the path
       hold32538..32540 (dlygate4sd3_1)  1.30 1.21 1.22
       hold29035..29038 (clkbuf_1)       0.20 0.17 0.16 0.17

Cause
-----

Every register was clocked at about 4.3 ns at the slow corner and 1.6 ns at the
fast one. Input delays have a minimum of 0 ns at the pin, so every path from
an input port needs more delay than the insertion at the fast corner. Hold
repair put that delay where it shared the most ends, and for ``bin_ready``
that is inside the output stage's own logic, where the same cells sit on
register-to-register paths. At the slow corner these cells cost 4.4 ns. The
same insertion is what made ``est_ready`` (-1.34 ns) and ``bin_data``
(-1.24 ns) miss their output budgets in run 07.

The tree builder could not make the port registers earlier alone. Asking for
1.3 ns less latency on their pins gave the right difference, but by delaying
every other register to 5.4 to 6.8 ns. Separate trees for each gated branch
(``-clk_nets``) were not balanced with each other and left the lanes 1 ns off
the rest.

Fix
---

``302beb4`` finds the port registers before the tree is built (a timed path
from an input port to the register, or from it to an output port), takes
those on the free clock off it, builds the main tree, and then builds a tree
for them alone from a second root buffer at the clock pin. Scan chains end on
flops that the clock port drives directly, so that the chain ends can join
that tree. The skew bound goes from 0.2 ns to 0, which spends no skew on data
paths and has repair keep the tree as built; with 0.2 ns repair reshaped the
tree and the registers came out 0.38 ns later on the same placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08 (``1c313f6``)
     - run 09 (``302beb4``)
   * - port registers at ss (ns)
     - about 4.3 (port to register 4.0 to 4.6 at the tree)
     - 2.77 to 2.83, 59 ps apart
   * - other registers at ss, mean / max (ns)
     - 4.3 / 4.6 (tree stage)
     - 3.94 / 4.37
   * - port registers apart at tt / ff
     - not measured
     - 76 ps / 63 ps
   * - slow setup WNS / TNS, final
     - -2.144 / -249.2
     - +0.117 / 0
   * - slow hold WNS
     - +0.388
     - +0.497
   * - fast setup / hold WNS
     - +2.318 / +0.050
     - +2.474 / +0.110
   * - global route
     - 0 overflow, 17,971 tracks over the cuts
     - 0 overflow, 16,945 tracks over the cuts
   * - router / antenna / wiring faults
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - cells at routing (um2)
     - 1,477,218
     - 1,527,868

Clock figures of run 09 come from the project's clock report on the final DEF
and SPEF, in the functional mode. That report's own skew check over all
sinks of ``clk`` (1.60 ns at ss) no longer measures what the plan meant,
since the port tree is early on purpose.

Failed or unchecked: in run 09, 164 register and macro clock pins had over
150 ps of slew at the typical corner, all 12 macro clock pins among them
(worst 210 ps at ``u_sym_ram2.u_macro/clk0``); run record 09 follows it. Sign-off
did not read this layout.
