Runs 47 to 55: the ECO revision's record, two more clock structures, and the routed tap balance
================================================================================================

Run 47: the ECO revision's record
---------------------------------

Run 46's whole sign-off of ``dme_pim_eco`` had failed only the record check,
because ``runs/signoff.csv`` held no row for the revision. A release run
cannot write it: ``make signoff SIGNOFF_FLAGS="--release --record"`` stopped
both configurations at once with

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so run 47 was ``signoff run signoff/dme_pim_eco.toml --record`` alone, on run
46's layout (``f4c4e5d``):

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dme_pim_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The tool row on the ECO port budgets was tried again with ``signoff`` 1.6d:
its ``sdc`` check, on a copy of the ECO configuration whose SDC sets 4.0 ns on
the sample inputs and bin outputs, again passed 21 of 21 items (405 s), so the
row stays and ``make eco-budgets`` still stands in.

Runs 48 to 52: the clock structure, attempts two and three
----------------------------------------------------------

Run 45 passed sign-off, but the project's clock report missed its aims: the
core registers spread 0.847 ns at the slow corner (aim 0.45) and 0.483 ns at
the fast one (aim 0.25), the west port registers reached 3.007 ns (aim 2.9),
``u_sym_ram0``'s clock pin lagged its capture registers by 0.315 ns (aim 0.15
at most) and ``cfg_clk`` trailed the core by 0.503 ns (aim 0.3).

Reading run 45's tree (a walk of the routed database from each register's
clock pin up to the clock port, in the layout program with a short script
outside the project) showed where the spread came from:

- 179 core registers arrived after 5.05 ns, up to 5.43 ns, where 99% of them
  arrived between 4.60 and 5.02 ns. They hung on taps whose registers spread
  over 500 to 1,160 µm: ``core_45`` held 192 registers from y = 541 to
  1,705 µm, ``core_20`` 150 from 541 to 1,613 µm. The grouping joined each
  square of fewer than 60 registers to the nearest large square however far,
  so the sparse squares along the channels and gaps joined one group, and the
  tree builder put that group's root in the middle of the span, 680 µm from
  the tap and back.
- The latest taps on estimates, which set the padding of all the others
  (989 buffers, taps aimed at 4.535 ns), were three of these wide groups.
- ``u_sym_ram0``'s pin buffer was fed from the input of a leaf 298 µm away.
- The register-port clock's chain of 17 ``clkbuf_4`` was stopped 0.1 ns ahead
  of the core on estimates; routed, it gained 0.72 ns where the core gained
  0.28 ns, since its buffers spread out in legalization and a chain of cells
  slows more at the slow corner than the wire-heavy core tree.

Attempt two (runs 48 to 50, branch ``clk2``) changed the tree stage at those
causes: a small square joins only a square that touches it, groups wider than
270 µm are split, each SRAM pin buffer is fed from the net on its tap's way to
the nearest leaf that puts the pin closest to 0.15 ns ahead of its registers,
and the register-port chain stops 0.45 ns ahead of the core. Attempt three
(runs 51 and 52, branch ``clk3``) added a second balance on the routed tree.
Each run is the whole flow from run 45's placement, judged by the clock report
and the flow gate on its final layout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - change
     - core spread ss / ff (ns)
     - other aims
     - final setup / hold (ns)
     - pins over a limit
   * - 45
     - ``5a6ce14``
     - attempt one (record 22)
     - 0.847 / 0.483
     - west, SRAM lead, cfg_clk offset miss
     - +0.063 / +0.095
     - 0
   * - 48
     - ``b9bdd65``
     - compact groups, SRAM feeds by estimate, cfg_clk chain stopped 0.45 ns early
     - (stopped)
     - (stopped)
     - (stopped)
     - (stopped)
   * - 49
     - ``8f2dcfa``
     - taps and their padding kept off capture-strip registers
     - 0.939 / 0.431
     - all met
     - +0.045 / +0.089
     - 4
   * - 50
     - ``02d67e8``
     - SRAM pins hung before the taps are balanced
     - 0.506 / 0.275
     - all met
     - +0.081 / +0.091
     - 3
   * - 51
     - ``76f24ce``
     - taps balanced again on the routed tree, two rounds
     - 0.343 / 0.221
     - cfg_clk offset -0.319 at ss
     - +0.085 / +0.088
     - 3
   * - 52
     - ``903c72c``
     - cfg_clk padded to the core's routed mean; scan enable tree mended to 0.65 ns
     - 0.341 / 0.221
     - all met
     - +0.084 / +0.087
     - 0

**Run 48** stopped in the tree stage's last legalization (DPL-0036): with
smaller groups, some taps stood on registers of an SRAM capture strip, and the
tap and its padding buffers left ``est_rdata[22]`` no room in its fence. Taps
now pass over registers in a fence when they choose where to stand.

**Run 49** met the west, north-east, SRAM lead and ``cfg_clk`` aims, but the
core spread grew to 0.939 ns. The late registers (about 600 over 5.05 ns)
hung on exactly the four taps (``core_13``, ``core_23``, ``core_40``,
``core_7``) that fed an SRAM pin buffer from their own net, through 338 to
479 µm of wire, and four more that fed one from the level below. The SRAM
pins were hung after the taps had been balanced, so that load was in no
balance. They are now hung first.

**Run 50** brought the core to 4.48 to 4.99 ns at the slow corner. Each tap's
own registers spread by 0.06 ns at most (0.010 ns median over 228 taps), so
the spread was the taps' means. Against the tree stage's final estimates,
routing made each tap 0.11 to 0.52 ns later (0.29 ns mean, 0.087 ns standard
deviation). The shift follows neither the distance from the clock pin nor the
trunk's routed length (a fit on either leaves 0.08 ns of scatter), but the
place: in 300 µm squares, the taps in and around channel C-D (y = 1,200 to
1,800 µm, x = 300 to 1,800 µm) shifted by 0.40 to 0.52 ns, those in the south
by 0.14 to 0.26 ns:

.. code-block:: text

   run 50, mean routed shift of the taps, ns, by 300 um squares (y down the side, x along the top)
            0   300   600   900  1200  1500  1800  2100  2400
   1800 +0.24   .     .   +0.38   .   +0.28 +0.29 +0.29 +0.29
   1500 +0.29 +0.38 +0.40 +0.35 +0.49 +0.44 +0.30 +0.31 +0.30
   1200 +0.33 +0.52 +0.47 +0.30 +0.42 +0.41 +0.31 +0.28 +0.25
    900 +0.26   .     .   +0.29 +0.31 +0.29 +0.29   .   +0.21
    600 +0.24   .     .   +0.30   .   +0.24 +0.21   .   +0.21
    300 +0.22 +0.29 +0.26 +0.18 +0.20 +0.25 +0.18 +0.16 +0.16
      0 +0.17   .     .   +0.14   .   +0.18 +0.17   .   +0.23

The final extraction also read three pins over the 0.75 ns slew limit: two
scan enable fanout buffers' inputs at 0.77 ns and a slew buffer's output at
0.76 ns, where the route stage's own extraction had read none over the limit.

**Run 51** balanced the taps again after detailed routing, on the router's
extraction: each tap more than half a padding buffer earlier than the latest
got ``clkbuf_8`` buffers ahead of it and was routed again.

.. code-block:: text

   routed tap balance 1: 228 taps from 4.450 to 4.910 ns at ss; 219 taps get 285 padding buffers
   routed tap balance 2: 228 taps from 4.793 to 5.033 ns at ss; 141 taps get 141 padding buffers
   core taps after the routed balance: 4.930 to 5.146 ns at ss

The core spread met its aims at both corners. The core, now about 0.4 ns
later, left ``cfg_clk`` 0.319 ns ahead of it at the slow corner.

**Run 52** pads ``cfg_clk``'s root to the core's routed mean (one buffer:
4.982 ns against 5.035 ns) and keeps the scan enable tree's rounds going while
a pin reads over 0.65 ns on the router's extraction (three rounds; none over
the limit at the finish stage's extraction).

.. code-block:: text

   run 52, make clock-report
   func   ss      core_skew   0.341   0.341    0.00 to 0.45   pass
   func   ss      west        2.411   2.711    1.50 to 2.90   pass
   func   ss      east        2.788   2.819    1.80 to 2.90   pass
   func   ss      sram_lead   -0.018  0.503    -0.15 to 0.60  pass
   func   ss      cfg_offset  -0.112  -0.112   -0.30 to 0.30  pass
   func   ff      core_skew   0.221   0.221    0.00 to 0.25   pass
   func   ff      west        0.905   1.111    0.50 to 1.50   pass
   func   ff      east        1.153   1.168    0.60 to 1.50   pass
   func   ff      sram_lead   0.005   0.195    -0.10 to 0.35  pass
   func   ff      cfg_offset  -0.148  -0.148   -0.30 to 0.30  pass
   clock report: PASS
   run 52, make flow-gate
   flow gate: setup slack 0.084 ns at the slow corner
   flow gate: hold slack 0.087 ns at the fast corner
   flow gate: no pin over the slew or capacitance limits
   flow gate: pass

``make clock-report-bad`` still fails on its misclocked copy (east: 2.963 to
6.456 ns). The cost is insertion: the core registers arrive at 5.09 ns mean
at the slow corner on run 52 (4.80 ns on run 45) and 1.98 ns at the fast one,
with 1,288 padding buffers in the tree stage and 427 more after routing. The
plan's clock section now describes this structure. Runs 48 to 52 ran on the
trial branches in a build folder of their own; the two commits on main
(``f824f47``, ``9d1a587``) carry the same flow files as ``903c72c``, so main
builds run 52's layout.

Runs 52 and 53 signed off
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``9d1a587``, with run 52's layout
stages taken from the trial's build folder (same flow files), built the ECO
revision from it (run 53), ran the whole sign-off of each and then the
project's own checks:

.. code-block:: text

   SIGNOFF PASS dme_pim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dme_pim_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 45
     - run 52
     - run 53 (ECO)
   * - setup slack, ss (sign-off)
     - +0.063 ns
     - +0.084 ns
     - +0.084 ns
   * - hold slack, ff (sign-off)
     - +0.095 ns
     - +0.087 ns
     - +0.087 ns
   * - power at the workload
     - 280.4 mW
     - 290.4 mW (clock tree 80.9 mW)
     - 290.4 mW
   * - cell area placed
     - 1,526,250 µm²
     - 1,551,763 µm²
     - same, 4 cells resized
   * - core clock insertion, mean at ss (flow's extraction)
     - 4.80 ns
     - 5.09 ns
     - frozen
   * - clock report
     - 5 aims missed
     - pass
     - same tree
   * - ECO ports at 4.63 ns (flow)
     - smp +0.127, bin +0.222 (run 46)
     - 
     - smp +0.109, bin +0.259, bin_ready +0.173 at 3.70

The ECO resized four hold delay cells on the sample inputs (0 added, moved or
removed, 0.003% of 134,716 placed cells). On the base layout four sample
inputs missed 4.63 ns, ``smp_data[7]`` by 0.385 ns.

The project's own checks after both runs (``make -k checks eco-checks``): the
four-state reset check, the scan shift simulation (8 chains of 3,101 flops),
the clock report, the flow gate, the ECO pin check (+0.152 ns), the base's
floorplan check (capture registers within 31.7 µm at placement, west column
73.2%), the ECO's equivalence to the frozen netlist and its port budgets pass,
and each fails on its bad input. The ECO's floorplan check, which reads the
routed layout, fails two items:

.. code-block:: text

   FAIL  standard-cell utilization 68.85% (at most 68% placed)
   FAIL  352 read data pins, every capture register within 40 um (farthest 41.0 um, est_rdata\[15\]$_DFFE_PP_ from u_est_ram0.u_macro/dout0[15])

Run 46 passed both. The routed layouts of runs 52 and 53 hold 25,500 µm² more
cells than run 45's: 756 more ``clkbuf_8`` (the tree stage's and the routed
balance's padding), and upsized registers and logic from the repair that
followed the new tree (``sedfxtp_2`` and ``sedfxtp_4`` +14,300 µm² against
``sedfxtp_1`` -13,400 µm², ``fa_2`` +4,100 µm²). ``est_rdata[15]`` stood at
x = 557.98 µm after placement and at 585.58 µm after the tree stage's last
legalization (561.66 µm on run 45), and the later stages did not move it.
Both stand in ``signoff/pending`` as the ECO floorplan check's misses. Holding
the capture registers in place through that legalization, and padding with
smaller buffers, are the answers not yet tried.

Release runs
------------

``signoff run --release`` on each configuration, on the layouts of runs 52
and 53 with the flow, constraints and configurations of ``d18fd93``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dme_pim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dme_pim_eco: 31 passed; not applicable: rebuilt, levels, faults

The command's release bars pass on both. Release 1.0 is not declared, since
the ECO floorplan check's two misses stand after one attempt.

Run 54: a first try at the two misses (not kept)
------------------------------------------------

Trial run 54 (branch ``clk4``, ``d20016e``) set the capture registers LOCKED
through the tree stage's last legalization and padded with ``clkbuf_2`` (5.0
µm², about 0.16 ns into a clock buffer's input at the slow corner, against
13.76 µm² for ``clkbuf_8``; this record first gave 10 and 20 µm², which the
LEF does not). The tree stage stopped in its placement check:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (95).
   [WARNING DPL-0006] Site aligned check failed (61).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The lock came after the stage's repair, which resizes registers where they
stand, so the likely cause (not traced cell by cell) is locked registers that
overlapped a neighbour or each other, which the legalizer leaves alone.
Holding them needs their sizes settled before they are placed for the last
time, or a bound on their displacement instead; neither was tried, and the
smaller padding was not judged, since the run stopped before routing.

Run 55 (branch ``clk5``, ``main`` plus one change) put the capture registers
back under their pins with the placement stage's own strip procedure, at the
sizes that repair had left them, ahead of the tree stage's last
legalization. It stopped there:

.. code-block:: text

   capture_u_dly_ram: registers back under their pins, farthest 24.2 um
   Error: cts.tcl, 736 no room for est_rdata\[0\]$_DFFE_PP_ in capture strip capture_u_est_ram0

So ``u_est_ram0``'s strip no longer holds its registers at the sizes that
the tree stage's repair gives them, and the legalizer had pushed
``est_rdata[15]`` along the full strip on runs 52 and 53. A strip sized for
those sizes (a floorplan change) is the fix that this points to; it was not
tried.

CI
--

``.ci/run`` on a clean clone of ``896c16e`` with an empty HOME: 12 passed,
0 failed, 892 s. Its flow rebuilt run 52's final DEF byte for byte (setup
+0.084 ns, hold +0.087 ns in the flow gate).
