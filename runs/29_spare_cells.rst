Runs 96 and 97: spare cells in the base layout
==============================================

Release 1.1 (runs 94 and 95) holds no spare cells, so a later change of
function would need new base layers. The next release puts clusters of spare
cells into the base, as the plan's section Spare cells describes, so that such
a change can be made in metal alone. Both trials start from synthesis and run
the whole flow at full size in a build folder of their own.

Trial run 96 stopped in placement, at the first cluster's insertion
(``can't use empty string as operand of "*"``). The clusters are anchored at
registers, which are not yet on rows after global placement, and the step
looked for the anchor's row by its exact place until its list of row offsets
ran out. Each anchor is now taken to the nearest row and site first.

Trial run 97 placed 65 clusters (54 by unit area and 11 cover clusters) and
ran to GDS, then through the ECO and the project's checks.

.. code-block:: text

   placed, slow corner, 5% OCV, placement parasitics
   before setup repair: wns -1.607 ns, tns -59.775 ns
   wns 0.486 ns, tns 0.000 ns
   spare cells: 1885 in 65 clusters, 16347 um2, fixed
   after trial global route: wns -0.439 ns, tns -1.440 ns
   spare cells: 1885 unchanged in master, place and orientation since placement
   final, slow corner alone, extracted as sign-off extracts
     slow  setup wns    0.043 tns      0.000   hold wns   0.378 tns     0.000  ns
   final, fast corner alone, extracted as sign-off extracts
     fast  setup wns    1.810 tns      0.000   hold wns   0.062 tns     0.000  ns
   spare cells: 1885 in 65 clusters, 65 complete
   spare area: 16347 um2, 1.08% of 1509809 um2 of cells
   registers: 24808, worst 282.3 um to every cell of cluster 25 (g_lane\[3\].u_bin_lane.ri_high\[10\]$_DFFE_PP_), reach 300 um

The tree, route and final stages each found every spare unchanged in master,
place and orientation. The route stage's repair left 189 pins over the slew
limit on the scan enable tree, and its mending rounds took them to none, as
on run 94 (170 pins, then none). That is not the failure of trial runs 90 to
92, whose mending rounds were taken back and left 159 to 204 pins over.

==================================  ====================  ====================
figure (``dme_pim``)                release 1.1 (run 94)  trial run 97
==================================  ====================  ====================
spare cells                         none                  1,885 in 65 clusters, 16,347 µm²
spare reach, worst register         none                  282.3 µm (reach 300 µm)
placement, before and after repair  -1.655 / +0.361 ns    -1.607 / +0.486 ns
trial global route                  -0.344 ns             -0.439 ns
setup at ss (flow)                  +0.097 ns             +0.043 ns
hold at ff (flow)                   +0.057 ns             +0.062 ns
pins over the slew or cap limit     0                     0
router violations, antennas         0, 0                  0, 0
standard-cell utilization, routed   66.88%                67.03%
west column, routed                 79.5%                 80.1%
placed cells (ECO report)           130,594               132,044
ECO: cells added, moved, resized    0, 0, 1               0, 0, 1
==================================  ====================  ====================

The figures of run 94 in the last column but one are the flow's own, from
its reports. The spares take 0.73 points of the free core area, and run 97's
repairs took 0.58 points fewer than run 94's, so the routed layout ends
0.15 points above it.

The project's equivalence job proved trial run 97's placed netlist and its
final netlist, spares included, equal to the RTL (27 s and 18 s), and refuted
the broken copy of each. The spare cells drive no net, and the job needed no
change to read them.

On the same layout ``make eco`` added, moved and removed no cell and resized
one (0.001% of 132,044 placed cells), and ``make -k checks eco-checks`` passed
every check and failed each on its bad input: the clock report (core spread
0.336 ns at ss and 0.216 ns at ff), ``make eco-pins`` (+0.220 ns), the
floorplan checks, the spare reach, the scan shift, the flow gate, the ECO's
equivalence, budgets and floorplan. Sign-off's equiv check (6 of 6 items) and
structure check (7 of 7) passed when run alone on the final layout, with no
entry for the spares.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 50 s
   PASS  structure    7 of 7 items passed, 33 s
   ECO PINS PASS: worst ECO output slack +0.220 ns
   near u_bin_lane\.out_word\[: 128 registers, nearest clusters 2 (8), 4 (38), 11 (8), 13 (5), 17 (4), 19 (2), 20 (12), 22 (8), 23 (43), farthest 201.3 um
   near u_pim_regs\.read_data\[: 32 registers, nearest clusters 44 (14), 45 (6), 52 (2), 56 (10), farthest 263.8 um

Not run here: the whole sign-off, so the power at the workload, the clock
group and sign-off's own slack of trial run 97 and of its ECO are not
measured, nor its rtl check. The ECO's report reads -0.009 ns of setup on the
layout program's extraction of the whole design, against +0.008 ns in the
same reading on run 95, whose sign-off slack was +0.098 ns.
