Run 09: clock-pin slew over the typical-corner limit
=====================================================

``make gds`` at ``302beb4``, the first layout whose routed setup and hold are
met in the flow's own reports (run record 08). Sign-off holds clock-pin slew
to 150 ps at the typical corner. Read with the final SPEF at tt:

.. code-block:: text

   clock pins 24696, over 150 ps: 164, worst 209.7 ps at u_sym_ram2.u_macro/clk0

Cause
-----

Most of these pins are in the detector's gated branch (6,400 history
registers) and the register port, and all 12 SRAM clock pins are among them.
The tree builder fills a leaf up to 64 pins with no bound on its span, and
each SRAM clock pin joins the leaf nearest to it at the end of a wire of 56 to
463 um. The estimate at the tree stage already showed it (158 pins over,
worst 188 ps), so we judged the fix there.

Fix
---

``024d63d`` limits the main tree's leaves to 32 pins within 60 um. The port
tree keeps the builder's own clusters, with which its registers were already
under 150 ps at tt.

.. list-table::
   :header-rows: 1

   * - figure (tree stage, estimated parasitics)
     - ``302beb4``
     - ``024d63d``
   * - clock pins over 150 ps at tt
     - 158
     - 0
   * - worst clock-pin slew at tt
     - 188 ps
     - 123 ps
   * - other registers at ss, mean (ns)
     - 3.84
     - 4.49
   * - port registers at ss (ns)
     - 2.72 to 2.74
     - 3.01 to 3.04
   * - slow setup WNS after repair
     - +0.092
     - -0.003

The main tree gained 0.65 ns of insertion, and the port tree 0.3 ns. The port
registers stay within about 0.3 ns of the 3.35 ns that the ECO revision's
4.63 ns bin output budget allows.

Routed, run 10 at ``024d63d`` ended at -1.096 ns / -57.7 ns of setup at the
slow corner (fast hold +0.021 ns, no overflow, no router, antenna or wiring
fault, 1,519,947 um2 of cells). Its worst paths started at scan chain ends
that were internal registers clocked by the port tree; run record 10 follows
them. Clock-pin slew was not measured on the routed run 10.
