Runs 56 to 68: the ECO floorplan check's two misses, attempt three
===================================================================

Runs 52 and 53 signed off, but the ECO revision's floorplan check, which
reads the routed layout, failed two items (run record 25):

.. code-block:: text

   FAIL  standard-cell utilization 68.85% (at most 68% placed)
   FAIL  352 read data pins, every capture register within 40 um (farthest 41.0 um, est_rdata\[15\]$_DFFE_PP_ from u_est_ram0.u_macro/dout0[15])

Runs 54 (capture registers locked through the tree stage's last
legalization) and 55 (put back under their pins by the placement stage's
strip procedure) were the first two attempts; both stopped in the tree
stage. This record is the third: runs 56 to 66 are trials, each the tree,
route and finish stages from run 52's placement in a build folder of its
own, judged by the floorplan check, the clock report and the flow gate on its
final layout; runs 67 and 68 are the layouts that ``make signoff`` built and
signed off.

Causes
------

**Capture registers.** Reading run 52's tree-stage database with the strip
procedure of run 55 and a trace of its choices (a layout program script
outside the project): in ``u_est_ram0``'s strip the row next to the macro holds a tap
every 13.8 µm, since the tap rule doubles the taps in a row beside a macro,
so its gaps are 13.34 µm wide. ``sedfxtp_1`` is 13.34 µm wide and fits there;
``sedfxtp_2`` (13.80 µm) and ``sedfxtp_4`` (14.72 µm) do not. The tree stage's
repair had made 21 of the strip's 32 registers ``sedfxtp_4`` and 7
``sedfxtp_2``, so 28 registers had to share the two outer rows, whose gaps
(27.6 µm between taps) hold one ``sedfxtp_4`` each. Run 55's procedure gives
the rows their pins in turn, and so found no room; on runs 52 and 53 the
legalizer had pushed ``est_rdata[15]`` 27.6 µm along the strip instead.

**Utilization.** Counting run 52's cells by master at each stage: the route
stage added 47,200 µm² of cells, of which 4,804 hold buffers (2,799 in the
hold repair on global routes and 2,005 in routed repair) and 455 more
``clkbuf_8``. The routed repair's hold pass found four ends under its 0.05 ns
margin and took the worst from +0.043 to +0.102 ns with its 2,005 buffers:
left to itself, the repair pads ends that meet the margin too. The padding
buffers of the clock tree, 1,715 ``clkbuf_8`` of 13.76 µm², took 23,600 µm².
Run record 25 gave 10 and 20 µm² for ``clkbuf_2`` and ``clkbuf_8``; the LEF
gives 5.0 and 13.76 µm².

Changes tried
-------------

- The tree stage places each strip's registers again at their final sizes,
  ahead of its last legalization: from the left, each register takes the
  free, site-aligned place nearest its pin over all rows of the strip, right
  of the registers already in that row, within the smallest bound that lets
  all of them fit (found by bisection to 0.25 µm); the registers stand FIRM
  through the legalization. On run 52's tree-stage database this put every
  register within 33.2 µm, and the legalizer then passed its checks.
- Smaller padding buffers. In a chain that drives the next buffer or a tap,
  at the slow corner a stage of ``clkbuf_1`` gives 0.199 ns, ``clkbuf_2``
  0.181, ``clkbuf_4`` 0.216 and ``clkbuf_8`` 0.198 ns; at the fast corner
  0.072, 0.066, 0.077 and 0.072 ns (a layout program session on the kit's
  Liberty, 2 fF of wire a stage).
- Hold repair after the tree stage pads only the ends under its margin, on
  global routes and in routed repair (the hook procs of ``tools/``).
- The route stage's step that takes surplus hold buffers off paths short of
  setup may choose one of the delay cells behind an input port too, held to
  the input hold margin (0.10 ns).
- A west or east port tap made late by a routed slew buffer gives back
  padding buffers ahead of it.

.. list-table::
   :header-rows: 1

   * - run
     - commit (branch)
     - change
     - cells (floorplan check)
     - farthest capture register
     - setup / hold (flow gate's final timing)
     - clock report
   * - 56
     - ``37237c8`` (trial6)
     - settled capture registers; ``clkbuf_1`` padding; routed repair pads only ends under 0.05 ns
     - 68.20%
     - 28.5 µm
     - +0.045 / -0.011 ns
     - core 0.279 ns at ff (aim 0.25)
   * - 57
     - ``757dda8`` (trial6b)
     - 56, and the repair on global routes pads only ends under 0.05 ns
     - 67.65%
     - 28.5 µm
     - +0.139 / +0.012 ns
     - core 0.499 ns ss, 0.318 ns ff; west 3.113 ns
   * - 58
     - ``55e9240`` (trial7a)
     - ``clkbuf_4`` padding; both hold repairs pad only ends under 0.08 ns
     - 66.82%
     - 24.0 µm
     - +0.206 / +0.028 ns
     - core 0.275 ns at ff
   * - 59
     - ``b81b3a4`` (trial7b)
     - 58 with ``clkbuf_8`` padding as on run 52
     - 67.89%
     - 33.9 µm
     - -0.108 / +0.026 ns
     - not run
   * - 60
     - ``c7af9c1`` (trial8a)
     - 58 with a third routed balance round
     - 68.54%
     - 24.0 µm
     - +0.076 / +0.015 ns
     - not run
   * - 61
     - ``fbcf799`` (trial8b)
     - ``clkbuf_8`` padding in the tree stage, ``clkbuf_4`` in three routed rounds
     - 68.19%
     - 33.9 µm
     - -0.100 / +0.009 ns
     - not run
   * - 62
     - ``4475302`` (trial9a)
     - run 52's flow and the settled capture registers alone
     - 68.80%
     - 33.1 µm
     - -0.097 / +0.008 ns
     - not run
   * - 63
     - ``9263d66`` (trial9b)
     - 62, and routed repair pads only ends under 0.08 ns
     - 68.44%
     - 33.1 µm
     - -0.155 / +0.025 ns
     - not run
   * - 64
     - ``b43e42e`` (trial10a)
     - 63, and the surplus step may choose an input delay cell
     - 68.42%
     - 33.1 µm
     - +0.073 / +0.025 ns
     - west 3.036 ns
   * - 65
     - ``a7b7cb7`` (trial10b)
     - 59, and the surplus step may choose an input delay cell
     - 67.89%
     - 33.9 µm
     - +0.119 / +0.026 ns
     - west 3.071 ns
   * - 66
     - ``cf6c326`` (trial11)
     - 65, and a port tap made late by a routed slew buffer gives back padding
     - 67.90%
     - 33.9 µm
     - +0.112 / +0.020 ns
     - pass

What the trials showed:

- The settled capture registers met the 40 µm limit on every run's routed
  layout (24.0 to 33.9 µm).
- **Weaker padding buffers spread the routed taps.** The tree stage balances
  the taps on placement estimates, and routing then shifts each one. With
  ``clkbuf_8`` padding the first routed balance found the taps 0.44 to
  0.50 ns apart (runs 59, 62); with ``clkbuf_4`` 0.69 ns (run 58) and with
  ``clkbuf_1`` 0.80 ns (run 56), since a weak buffer's delay follows the wire
  that legalization and routing give it. The routed balance then needs more
  padding (622 buffers on run 58, 870 on run 56, against 399 on run 62), and
  the core registers ended 0.275 and 0.279 ns apart at the fast corner,
  against the plan's 0.25 ns. A third routed round (run 60) did not narrow
  the taps (5.289 to 5.523 ns after it, against 5.153 to 5.393 ns after two)
  and cost area.
- **Hold padding was most of the area.** Padding only the ends under the
  margin in both hold repairs took 0.55 to 0.91 points of utilization off
  (run 57 against 56, run 59 against 62). At a margin of 0.05 ns the flow's final
  timing, with sign-off's extraction and the fast corner alone, read hold
  0.06 ns below the route stage's own (run 56: -0.011 ns on the path from
  ``ew_addr[2]`` into ``u_est_ram2``'s address), so the margin became 0.08 ns.
- **One input path set setup** on runs 59, 61, 62 and 63: ``scan_in[1]`` to
  the first register of its chain, ``u_smp_in.entry_stream[1][0]`` on the
  west column, with 6.5 ns of functional input delay and four delay cells
  that the tree stage puts behind the port for hold. Timed alone at the fast
  corner on run 62's final layout, the path had 0.347 ns of hold, since the
  routed wire to the west column adds three slew buffers, while its setup
  missed by 0.10 ns. Taking one ``dlygate4sd1_1`` (0.12 ns at ff, 0.48 ns at
  ss) would leave 0.23 ns, so the surplus step now chooses such cells too
  (runs 64 and 65: +0.073 and +0.119 ns). It does not remove them, as read
  afterwards in run 67's log: ``remove_buffers`` refuses a delay cell behind
  a port (``RSZ-0097``, "Removed 0 buffers"). Choosing one clears its
  dont_touch, and a later repair step, not traced, then resized the chosen
  cell on ``scan_in[1]``'s path from ``dlygate4sd1_1`` to ``clkbuf_1``: on
  run 67 that path has +0.20 ns at ss with the same four delay positions.
  The mend works, but by a side effect; removing or resizing the cell in the
  step itself was not tried.
- **A routed slew buffer made one west port tap late.** On runs 64 and 65 the
  router took ``clknet_trunk_west_5`` round a crowded gap, the route stage
  gave its two far loads a slew buffer, and four west port registers came to
  3.04 and 3.07 ns at ss, against the plan's 2.9 ns. Run 66 takes two
  padding buffers off that tap (3.026 ns against its side's median of
  2.534 ns), and the west registers end at 2.396 to 2.717 ns.

Run 66 (``clkbuf_8`` padding, hold repair on ends under 0.08 ns, the two
route-stage steps above) met everything that the trials were judged by:

.. code-block:: text

   run 66, trial build
   PASS  standard-cell utilization 67.90% (at most 68% placed)
   PASS  352 read data pins, every capture register within 40 um (farthest 33.9 um, sym_rdata\[13\]$_DFFE_PP_ from u_sym_ram0.u_macro/dout0[13])
   func   ss      core_skew   0.292   0.292    0.00 to 0.45   pass
   func   ss      west        2.396   2.717    1.50 to 2.90   pass
   func   ss      east        2.777   2.811    1.80 to 2.90   pass
   func   ss      sram_lead   -0.002  0.520    -0.15 to 0.60  pass
   func   ss      cfg_offset  -0.104  -0.104   -0.30 to 0.30  pass
   func   ff      core_skew   0.222   0.222    0.00 to 0.25   pass
   func   ff      west        0.900   1.111    0.50 to 1.50   pass
   func   ff      east        1.147   1.164    0.60 to 1.50   pass
   func   ff      sram_lead   0.010   0.202    -0.10 to 0.35  pass
   func   ff      cfg_offset  -0.136  -0.136   -0.30 to 0.30  pass
   clock report: PASS
   flow gate: setup slack 0.112 ns at the slow corner
   flow gate: hold slack 0.020 ns at the fast corner
   flow gate: pass

Against run 52 its route stage added 403 hold buffers in place of 4,804,
and its cells take 1,566,766 µm² with the taps (131,205 cells without taps,
fill and decap) in place of 1,588,705 µm² (134,716): ``clkbuf_1`` -3,261,
``dlygate4sd3_1`` -339, ``clkbuf_2`` -429, and ``fa_2`` -353 against
``fa_1`` +350. The hold margin at the fast corner is thinner: +0.020 ns in
the flow's final timing, against +0.087 ns on run 52.

Main took run 66's flow files at ``b3c05a9``, and ``0d36a10`` brought their
comments up to date, which changes no step.

Runs 67 and 68 signed off
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at ``0d36a10`` rebuilt the tree,
route and finish stages from run 52's placement (the flow's files had
changed) and made the same final DEF as trial run 66, byte for byte (run
67). It then built the ECO revision from it (run 68), ran the whole sign-off
of each and the project's own checks:

.. code-block:: text

   SIGNOFF PASS dme_pim: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS dme_pim_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 52
     - run 67
     - run 68 (ECO)
   * - setup slack, ss (sign-off)
     - +0.084 ns
     - +0.112 ns
     - +0.112 ns
   * - hold slack, ff (sign-off)
     - +0.087 ns
     - +0.020 ns
     - +0.020 ns
   * - power at the workload
     - 290.4 mW (clock tree 80.9 mW)
     - 289.6 mW (clock tree 80.7 mW)
     - 289.6 mW
   * - static IR drop, VDD
     - 0.186%
     - 0.190%
     - 0.190%
   * - placed cells, cell area
     - 134,716, 1,551,763 µm²
     - 131,205, 1,529,825 µm²
     - 1 cell resized
   * - cells, share of the free core area (floorplan check)
     - 68.85%
     - 67.90%
     - 67.90%
   * - farthest SRAM capture register
     - 41.0 µm
     - 33.9 µm
     - 33.9 µm
   * - ECO ports at 4.63 ns (flow)
     - 
     - 
     - smp +0.326, bin +0.269, bin_ready +0.629 at 3.70

The worst hold end at the fast corner is ``est_wdata[103]`` into a data pin
of ``u_est_ram1``, a path through the SRAM's typical-only view. The ECO
resized one delay cell on ``smp_valid``'s path (``dlygate4sd3_1`` to
``dlygate4sd2_1``), which was 0.215 ns short of 4.63 ns on the base layout;
it added, moved or removed none (0.001% of 131,205 placed cells). Its own
report, with the flow's extraction, reads the whole ECO layout at +0.002 ns
of setup and -0.007 ns of hold; sign-off's extraction reads +0.112 and
+0.020 ns.

The project's own checks after both runs (``make -k checks eco-checks``) all
pass, and each fails on its bad input: the four-state reset check, the scan
shift simulation (8 chains of 3,101 flops), the clock report (as on run 66),
the flow gate (+0.112 / +0.020 ns), the ECO pin check (+0.174 ns), the base's
floorplan check, and the ECO's equivalence to the frozen netlist, port
budgets and floorplan check:

.. code-block:: text

   ECO floorplan check, run 68
   PASS  standard-cell utilization 67.90% (at most 68% placed)
   PASS  352 read data pins, every capture register within 40 um (farthest 33.9 um, sym_rdata\[13\]$_DFFE_PP_ from u_sym_ram0.u_macro/dout0[13])
   PASS  44 bin_ pins in name order from east to west
   NOTE  west column: 80.4% of its free area (at most 80% placed)
   PASS: 0 failed

So the ECO floorplan check's two misses of run 53 are met on the third
attempt, and ``signoff/pending`` loses their row.

The tool row on the ECO port budgets was tried again with ``signoff`` 1.6d
on a copy of the ECO configuration whose SDC sets 4.0 ns on the sample
inputs and bin outputs (run 52's layout): its ``sdc`` check again passed 21
of 21 items (334 s), so the row stays and ``make eco-budgets`` still stands
in.

``make views`` rebuilt every view of both revisions from runs 67 and 68, and
its check passed on both (229 pins of each LEF against its DEF; in each
Liberty view two clocks, 124 inputs with setup checks and 78 outputs with
clock arcs).

Release runs
------------

``signoff run --release`` on each configuration, on the layouts of runs 67
and 68 with the flow, constraints and configurations of ``f2eab10``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dme_pim: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dme_pim_eco: 31 passed; not applicable: rebuilt, levels, faults

With the ECO floorplan check passing and only the ``tool:`` row left in
``signoff/pending``, release 1.0 is named in the README.

CI
--

``.ci/run`` on a clean clone of ``6d99fea`` with an empty HOME: 12 passed,
0 failed, 743 s. Its flow, from synthesis on, rebuilt run 67's final DEF
byte for byte (setup +0.112 ns, hold +0.020 ns in the flow's final timing).
