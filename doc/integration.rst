dme_pim integration notes
=========================

``dme_pim`` cleans DME pulse-pair interference from the 16 reverse-link streams
of the LDACS ground-station receiver, between the channelizer and the
demodulator. It is one flat hard block in sky130hd: 2,644.5 x 2,034.6 µm,
eleven SRAM macros, 132,044 placed cells besides fill, decap and tap cells
(1,885 of them spare cells), one core clock at 108 MHz and a 25 MHz register
port (run 99). The behaviour at the ports is in the interface specification,
and the function, clocks and resets in the specification. These notes give
what the chip team needs to place, connect and time the block. Every figure
names the run that made it.

Release 1.2 has four layouts. Run 99 is the closing layout of ``dme_pim``,
now with spare cells in its base layers, and run 100 is the ECO revision made
from it. Runs 120 and 121 are the metal-fixed revisions made from runs 99 and
100 (section Revisions). Release 1.1's layouts, runs 94 and 95, and release
1.0's, runs 67 and 68, are described by these notes at their commits.

``dme_pim`` is signed off on run 99: its whole sign-off ends in SIGNOFF PASS,
with 30 checks passed and the other four not applicable to this block.
``dme_pim_eco`` is signed off on run 100 against its own budgets: its whole
sign-off ends in SIGNOFF PASS with 31 checks passed (sign-off holds its sample
and bin ports to 3.70 ns, and the project's own check to 4.63 ns; see Known
limits). The metal-fixed revisions ``dme_pim_mfix`` and ``dme_pim_eco_mfix``
miss setup, are **not signed off** and must not be integrated. The figures of
``dme_pim_eco`` in these notes come from the ECO's own reports unless they
name its sign-off.


Revisions
---------

The block comes in four revisions with two functions. Revision 1 is the
function of every earlier release. Revision 2 differs from it in two places
only (interface specification, sections Reliability byte and Registers):

* ``bin_rel`` of a data bin is at least 1, so that a 0 marks a null bin alone;
* ID[15:8] reads 2.

=====================  ==========================  ========  ===========  ===  ============================
layout                 made from                   function  ID, 4 lanes  run  state
=====================  ==========================  ========  ===========  ===  ============================
``dme_pim``            the RTL, by the flow        1         0x504D_0104  99   signed off
``dme_pim_eco``        ``dme_pim``, I/O ECO        1         0x504D_0104  100  signed off
``dme_pim_mfix``       ``dme_pim``, metal fix      2         0x504D_0204  120  not signed off, setup missed
``dme_pim_eco_mfix``   ``dme_pim_eco``, metal fix  2         0x504D_0204  121  not signed off, setup missed
=====================  ==========================  ========  ===========  ===  ============================

``dme_pim``
   The base revision, which the flow builds from the RTL and the block's
   sign-off judges, with the cleaned-bin port on the east edge. Its base
   layers hold 65 clusters of spare cells (section Spare cells).

``dme_pim_eco``
   Made from the routed database of ``dme_pim`` by a top-level I/O ECO. The
   44 ``bin_*`` pins, ``bin_ready`` among them, move to the north edge in the
   same order around the die. The sample input delay and the cleaned-bin
   output delay tighten from 3.70 ns to 4.63 ns, so the chip gets 0.93 ns more
   on those paths. ``smp_ready`` and ``bin_ready`` keep 3.70 ns. The clock tree
   and its placement are frozen, no flop is added, at most 3% of the cells are
   added or moved, and the ECO netlist must prove equivalent to the frozen
   netlist of ``dme_pim``, which the ECO's own sign-off checks. Run 100
   resizes 1 cell and adds, removes or moves none, 0.001% of the 132,044
   placed cells of run 99.

``dme_pim_mfix`` and ``dme_pim_eco_mfix``
   Made by ``make mfix`` from the routed databases of runs 99 and 100, with
   the revision 2 change wired on 35 of their spare cells (section Spare
   cells). No cell is added, removed, moved or resized, and only the 127 nets
   that the change touches are routed again. The masks that change are mcon
   and met1 to met4 with their vias, while the layers from li1 down, via4 and
   met5 keep their masks. The ports, pins, outline and clock tree are those
   of the layout that each is made from (sign-off's frozen check).

The base and ECO revisions have the same ports, registers, scan chains, power
grid, outline and spare cells. Every revision must sign off against its own
budgets before it is released. Runs 99 and 100 do, and on run 100 the ECO
budgets are met in the flow's own timing as well (section Port budgets).

**The fixed revisions are not signed off.** Sign-off's equiv check proves
the fixed netlist of run 120 equal to the resynthesized revision 2 netlist,
and its frozen check passes on it. The project's equivalence job proves both
fixed netlists against the revision 2 RTL, and their scan chains shift. Hold
keeps +0.062 ns at the fast corner, as on run 99. Setup at the slow corner is
missed on lanes 1 to 3's ``out_word[24]`` alone. The table gives the patched
ends as timed by ``make mfix`` with an extraction made as sign-off's (run
record 30). Sign-off's slack check read -1.440 ns on the first fixed layouts
(runs 116 and 117) and has not run on runs 120 and 121:

=========================================  ===============  ================
end (D pin)                                run 99, ss (ns)  run 120, ss (ns)
=========================================  ===============  ================
``g_lane[0].u_bin_lane.out_word[24]``      +1.342           +0.168
``g_lane[1].u_bin_lane.out_word[24]``      +1.571           -0.112
``g_lane[2].u_bin_lane.out_word[24]``      +1.253           -0.554
``g_lane[3].u_bin_lane.out_word[24]``      +1.227           -0.682
``u_pim_regs.read_data[8]``                +0.171           +0.15
``u_pim_regs.read_data[9]``                +0.149           +0.080
=========================================  ===============  ================

The ID field enters ``read_data[9:8]`` through their scan enable and scan
data inputs, so their D paths keep the base's wiring. In lanes 1 to 3 the
reliability floor adds two gates of drive 1 and wires of 145 to 166 µm to and
from the lane's cluster, 1.7 to 1.9 ns against 1.2 to 1.6 ns of base slack.
37 logic pins on nets that the change drives or loads are over the 0.75 ns
slew limit at the slow corner in the same timing, and none over its
capacitance limit. DRC and LVS passed on runs 116 and 117 and have not run on
runs 120 and 121. A whole sign-off, the hand-off
views and the testbench on the fixed netlists have not been run. These
misses stand among the pending sign-off items.

**Choosing a revision.** Take ``dme_pim`` when the demodulator stays east of
the block and the top level closes the sample and bin paths within 3.70 ns
outside the block. Take ``dme_pim_eco`` when the demodulator sits north of the
block, or when the top level needs up to 4.63 ns outside the block on the
sample or bin paths. Both carry revision 1, and in release 1.2 they are the
only revisions to integrate. A chip that needs revision 2 must wait for a
fixed revision that signs off, and would then take ``dme_pim_mfix`` or
``dme_pim_eco_mfix`` by the same rule as its start. Software can tell the
function from ID[15:8] (1 or 2) and the lane count from ID[7:0].


Pins
----

Signal pins are on met2 along the south and north edges and on met3 along the
west and east edges. Supply pins are the met5 straps. The tables are made by
``scripts/pin_table.py`` from the routed DEF of run 99 and the ECO's DEF of
run 100. Every pin is where it was on runs 94 and 95 and on release 1.0's runs
67 and 68. Positions are the pin centres in µm from the die's south-west
corner.

======  ===================================================  =================================
edge    ``dme_pim``                                          ``dme_pim_eco``
======  ===================================================  =================================
west    ``est_*`` (45), ``smp_*`` (39)                       same
east    ``bin_*`` (44)                                       none
north   none                                                 ``bin_*`` (44)
south   ``cfg_*`` (79), ``clk``, ``rst_n``, ``scan_*`` (18)  same
======  ===================================================  =================================

.. include:: pins_dme_pim.rst

The ECO revision keeps every pin of the west and south edges and the supply
straps. Its bin pins keep the base pitch of 1.36 µm and their counter-clockwise
order, so ``bin_data[0]``, the southernmost pin on the east edge, becomes the
easternmost on the north edge. The row is centred over the bin output
registers and held inside the core, which on run 100 puts it against the
north-east corner, with pin centres from x = 2,578.99 to 2,637.87 µm.

.. include:: pins_dme_pim_eco.rst


Clocks, resets and modes
------------------------

===============  ==========  ===========================================================
pin              period      use
===============  ==========  ===========================================================
``clk``          9.259 ns    core clock, 108 MHz, driver assumed ``clkbuf_8``
``cfg_clk``      40 ns       register port, 25 MHz, asynchronous to ``clk``, driver
                             assumed ``clkbuf_8``
both, shift      40 ns       scan shift at 25 MHz, both pins driven in phase by the tester
===============  ==========  ===========================================================

``clk`` enters 991.07 µm from the west corner of the south edge, at the foot
of the vertical gap between macro slots 1 and 2, and its trunks run along the
corridors between the macros (specification, Clock tree and I/O budgets). One
trunk takes it 504 µm north to a root where gap 1 meets channel C-D. The five
clock gates (one for each lane and one in the detector) stand at the root and
drive a branch each, beside the free branch, and all of them are open in shift
mode. The 190 registers at the sample, estimate and bin ports and the core
reset's release flop hang on taps of their own, fed by their own trunks from
the pin, so their clock arrives 2.5 to 2.9 ns before the core's mean at the
slow corner (run 99). The core's taps are balanced on placement estimates,
first by hub and then by tap, and again on the routed tree.
The ``cfg_clk`` tree is delayed by a chain of buffers at its pin and padded
after routing to the core registers' mean arrival, since the tester drives
both clocks in phase in shift mode. The 130 spare flops have their clock pins
tied low and are not among the sinks below.

The clock arrivals after the edge at the pin on run 99, timed with sign-off's
extraction of that layout (one corner a session) in the functional mode, are:

=====================================  =========  ===========================  ===========================
registers                              count      slow corner (ns)             fast corner (ns)
=====================================  =========  ===========================  ===========================
core                                   24,547     5.06 to 5.40, mean 5.21      1.81 to 1.99, mean 1.91
west ports and the reset release       128        2.27 to 2.58                 0.82 to 0.94
north-east ports                       63         2.69 to 2.73                 1.00 to 1.02
``cfg_clk``                            70         mean 5.19                    mean 1.82
=====================================  =========  ===========================  ===========================

The project's clock report reads the same layout with the flow's extraction in
both modes and holds each group to the aims of the specification. On run 99
it meets all of them, with the same figures in the functional and the shift
mode:

=================================  ==============  ================  ==============  ================
group                              aim, ss (ns)    run 99, ss (ns)   aim, ff (ns)    run 99, ff (ns)
=================================  ==============  ================  ==============  ================
core registers, spread             at most 0.45    0.336             at most 0.25    0.216
west port registers                1.5 to 2.9      2.266 to 2.578    0.5 to 1.5      0.842 to 1.026
north-east port registers          1.8 to 2.9      2.694 to 2.731    0.6 to 1.5      1.111 to 1.129
SRAM pins, lead on registers       -0.15 to 0.6    -0.015 to 0.434   -0.1 to 0.35    0.002 to 0.168
``cfg_clk`` less core, mean        -0.3 to 0.3     -0.024            -0.3 to 0.3     -0.108
=================================  ==============  ================  ==============  ================

``rst_n`` resets the core and ``cfg_rst_n`` the register port. Both are active
low, assert asynchronously and release through a synchronizer in their own
clock. Each may be asserted alone. Their minimum lengths are in the
specification (section Resets), and no port accepts a transfer while the logic
behind it is in reset.

=========  ===============  ===============  ==============================================
mode       ``scan_mode``    ``scan_en``      notes
=========  ===============  ===============  ==============================================
func       0                0                normal operation, scan outputs held at 0
shift      1                1                both clocks from the tester, resets held high,
                                             reset synchronizers bypassed, clock gates open
=========  ===============  ===============  ==============================================

The resets must stay high while the chains shift. With the synchronizers
bypassed, a reset edge would clear every chain at once.


Port budgets
------------

Every budget is an external delay referenced to the clock edge at the block's
``clk`` or ``cfg_clk`` pin, so the block's clock insertion is inside it. Every
data input goes straight to a register and every output comes straight from
one, except ``bin_ready``, which loads the output register in its own cycle.
Minimum input and output delays are 0 ns. The block was timed with
``buf_4`` drivers on the inputs and 10 fF on the outputs, 0.28 ns of setup
and 50 ps of hold uncertainty, 5% OCV, maximum RC at the slow corner
(ss, 100 C, 1.60 V) and minimum RC at the fast corner (ff, -40 C, 1.95 V).

Sign-off's slack check passes all 42 of its items on run 99. Its worst setup
is +0.045 ns at the slow corner, from ``u_lane_sched.u_seq.slot[1]`` into
``cmd_gain[15]``, and its worst hold +0.062 ns at the fast corner, from
``g_lane[0].u_bin_lane.pair_position[8]`` into the scan data pin of
``u_lane_sched.load_entry[0][0]``. Run 100 gives the same two figures on the
same ends. The figures below time run 99 in the functional mode with
sign-off's extraction of that layout, one corner a session (a short OpenSTA
script outside the project), and give the worst port of each group. Both
worst ends of the block are inside it, and the tightest port is
``scan_in[3]`` at +0.155 ns. The time at the pin is what the block needs at
the slow corner: the latest arrival of an input after the clock edge (budget
plus slack), or the time after the edge by which an output is valid (period
less uncertainty, budget and slack). The figures of release 1.1 (run 94) and
release 1.0 (run 67) are in these notes at their commits.

.. list-table:: port budgets, ``dme_pim``, run 99
   :header-rows: 1

   * - ports
     - clock
     - budget (ns)
     - ECO budget (ns)
     - setup slack, ss (ns)
     - time at the pin, ss (ns)
     - hold slack, ff (ns)
   * - ``smp_valid``, ``smp_sos``, ``smp_stream``, ``smp_data``
     - ``clk``
     - 3.70
     - 4.63
     - +0.975
     - 4.68 latest arrival
     - +0.166
   * - ``smp_ready``
     - ``clk``
     - 3.70
     - 3.70
     - +0.950
     - 4.33 valid
     - +1.265
   * - ``est_valid``, ``est_last``, ``est_stream``, ``est_bin``, ``est_data``
     - ``clk``
     - 4.17
     - 4.17
     - +0.904
     - 5.07 latest arrival
     - +0.175
   * - ``est_ready``
     - ``clk``
     - 4.17
     - 4.17
     - +0.887
     - 3.92 valid
     - +1.192
   * - ``bin_ready``
     - ``clk``
     - 3.70
     - 3.70
     - +0.536
     - 4.24 latest arrival
     - +0.104
   * - ``bin_valid``, ``bin_data``, ``bin_rel``, ``bin_stream``, ``bin_index``
     - ``clk``
     - 3.70
     - 4.63
     - +1.172
     - 4.11 valid
     - +1.157
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 16
     - 16
     - +17.200
     - 33.20 latest arrival
     - +0.180
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 16
     - 16
     - +15.524
     - 8.20 valid
     - +1.996
   * - ``scan_in`` (functional mode)
     - ``clk``
     - 6.5
     - 6.5
     - +0.155
     - 6.66 latest arrival
     - +0.171

The worst sample input on run 99 is ``smp_valid`` into the ``smp_ready``
flop, and the worst bin output ``bin_data[5]``. In shift mode every port has
16 ns against the 40 ns tester clock. The scan outputs read +14.918 ns of
setup slack at the slow corner and +1.426 ns of hold slack at the fast corner,
and the worst hold in shift is +0.062 ns at the fast corner, as in the
functional mode (run 99). The resets are only bounded to one core period from
the pin to their synchronizers, since they assert asynchronously.

The scan inputs are timed in the functional mode as well, with 6.5 ns at the
pin, although ``scan_en`` at 0 keeps them from every register.

**ECO budgets.** The ECO changes only the external delays of the sample inputs
and the bin outputs, by 0.93 ns. The ECO's own report times its ports against
the ECO budgets with the flow's extraction, on the base layout, after the bin
pins have moved, and on the finished ECO (run 100):

.. list-table:: ECO port slack, ``dme_pim_eco``, run 100
   :header-rows: 1

   * - ports
     - ECO budget (ns)
     - base, setup ss (ns)
     - pins moved, setup ss (ns)
     - ECO, setup ss (ns)
     - ECO, hold ff (ns)
   * - ``smp_*`` inputs
     - 4.63
     - +0.044
     - -0.074
     - +0.527
     - +0.207
   * - ``bin_*`` outputs
     - 4.63
     - +0.242
     - +0.354
     - +0.354
     - +1.094
   * - ``bin_ready``
     - 3.70
     - +0.534
     - +0.156
     - +0.156
     - +0.193

On the base layout every sample input and bin output meets its 4.63 ns ECO
budget, ``smp_valid`` by only +0.044 ns. After the bin pins have moved north,
the ECO's timing reads ``smp_valid`` at -0.074 ns, so the ECO resizes the
delay cell that serves as its port buffer (``input557``, ``dlygate4sd3_1`` to
``dlygate4sd2_1``), which brings it to +0.608 ns, and adds or moves no cell.
``bin_ready`` keeps +0.156 ns of its 3.70 ns budget and is not touched. Over
the whole ECO layout the ECO's own report, with the layout program's
extraction, then reads -0.009 ns of setup at the slow corner and +0.055 ns of
hold at the fast corner. The ECO's sign-off, with its own extraction and one
corner a session, reads +0.045 ns and +0.062 ns on the same ends as run 99's
and passes, and sign-off is the judge. The ECO's sign-off times the sample
and bin ports against 3.70 ns rather than 4.63 ns (section Known limits), so
this table is the reference for the ECO budgets.

**Timing models.** Each Liberty view models the block at one corner: the setup
and hold constraints of every input and the delay of every output, each
against its clock pin, so the insertion above is inside them. The views are
written from an SDC without ``set_driving_cell``, so the chip's own drivers
set the input slews. Paths through an SRAM do not reach a port, so the port
figures of the models rest on standard cells alone.

On run 99 the slow model gives ``clk`` to ``bin_data[5]``, the latest bin
output in sign-off's timing, as 3.63 ns at zero clock slew and 10 fF.
Sign-off's extraction has that output valid 4.11 ns after the edge at the pin,
with OCV and the assumed ``clkbuf_8`` clock driver. The difference has not
been broken down, so the output figures of the table above are the
reference, not the models' output arcs.


Power
-----

The block has one supply, VDD and VSS at 1.8 V, with no level shifters or
power switches. Its grid is:

* met1 follow-pin rails, 0.48 µm wide, in every row.
* met4 straps, 1.6 µm wide, one VDD and VSS pair every 54.4 µm.
* met5 straps, 3.2 µm wide, one VDD and VSS pair every 180 µm, across the
  whole die width.

The met5 straps are the block's supply pins. Their 180 µm pitch is the chip
grid's met5 pitch as the specification assumes it, and the chip grid must join
every strap (positions in the supply table under Pins). Each SRAM's own met4
ring is joined to the met5 straps that cross it. Signals stay on met1 to met4,
so met5 carries only the supply.

===============================================  ================================  ====
item                                             figure                            run
===============================================  ================================  ====
power at the workload, typical corner            273.0 mW (estimate)               99
of which in the clock tree                       63.9 mW (estimate)                99
of which in the eleven macros                    67.2 mW (estimate)                99
macro power assumed, added to each macro         3 mW a macro, 33 mW in all        n/a
static IR drop, VDD                              2.67 mV, 0.148% (estimate)        99
static IR drop, VSS                              2.59 mV, 0.144% (estimate)        99
IR drop limit, this block's share                3% a rail, 54 mV                  n/a
===============================================  ================================  ====

Run 100's sign-off gives the same figures. Sign-off's IR analysis feeds each
rail over its block pins, the met5 straps, so the chip grid's own drop adds
to these. The worst VDD drop is at a clock trunk buffer beside the ``clk``
pin and the worst VSS drop at ``u_out_ram``. The clock tree takes 63.9 mW, as
on run 94, which is 16.8 mW less than run 67's (80.7 mW), mostly in padding
and leaf buffers (specification, Clock structure of release 1.1). The macros'
power comes from their typical-only view plus the 3 mW assumed for each, and
the activity comes from a simulation without cell delays, which leaves glitch
power out. The power and IR figures are therefore estimates.


Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched in
the layout, so they exist only in the layout's netlists.

=====  ======  =======================================================
chain  flops   notes
=====  ======  =======================================================
0-6    3,101   each
7      3,101   ends on the ``cfg_clk`` registers after one lock-up latch
=====  ======  =======================================================

Every scan flop of the block is on a chain, 24,808 in all (run 99). The 130
spare flops are placed after the chains are stitched and are on none. The
core clock's flops come first and the register port's last, so only chain 7
changes clock, and there the latch ``scan_lockup_7`` (``dlxtn_2``) holds the
last core flop's data until the next edge has passed. No chain ends on a
synchronizer's first stage. Shift runs at 25 MHz with both clocks in phase.
Each ``scan_out`` pin is driven through an AND gate with ``scan_mode`` and a
port buffer at the pin, so it stays at 0 in functional mode, as in the RTL.
The project's scan shift simulation passes a random pattern through every
chain and fails on a netlist with a chain cut. It passes on the netlist of
run 99 (8 chains, 65 bits each checked). Capture patterns were not generated.


Spare cells
-----------

The base layers hold 65 clusters of spare cells, so that a later change of
function can be made in metal alone (specification, section Spare cells).
``dme_pim_eco`` moves no cell, so it holds the same spares in the same places.
On run 99 they are 1,885 cells in 16,347 µm², 1.08% of the 1,509,809 µm² of
standard cells. Every cluster holds the same 29 cells:

===============================================================  =====
cells                                                            count
===============================================================  =====
``inv_2`` (2), ``inv_4``                                         3
``buf_2``, ``buf_4``                                             2
``nand2_2``, ``nand3_1``, ``nand4_1``                            3
``nor2_2``, ``nor3_1``, ``nor4_1``                               3
``and2_2``, ``and3_1``, ``or2_2``, ``or3_1``                     4
``a21oi_2``, ``o21ai_2``, ``a22oi_1``, ``o22ai_1``, ``a31o_1``   5
``mux2_2``                                                       1
``xor2_1``, ``xnor2_1``                                          2
``dlygate4sd3_1`` (2)                                            2
``sdfrtp_1``, ``sedfxtp_1``                                      2
``conb_1`` (2), the tie cells                                    2
===============================================================  =====

Every input is tied to a tie net of its own cluster, and every output is left
open. The two ``conb_1`` cells of a cluster give it four tie nets. The flops
have their resets tied high and their clock, data, scan and enable pins low,
so they hold their state and draw no clock power. The spares are inserted
after timing-driven placement and scan stitching, legalized with the other
cells and then fixed, and the logic cells and tie nets are marked
dont_touch. The tree, route and final stages each check that every spare
keeps its master, place and orientation, and on run 99 all 1,885 did. A fix
moves a spare's pins from the tie nets to the nets that it needs, and routes
the new wires.

**Reach.** Every register must lie within 300 µm (Manhattan, centre to
centre) of every cell of one complete cluster. ``make spare-reach`` measures
this on the final layout and fails on a register beyond it, on an incomplete
or unfixed cluster, or on a spare pin that is not on its own cluster's tie
net. On run 99 all 65 clusters are complete, and the farthest register,
``g_lane[3].u_bin_lane.ri_high[10]``, lies 282.3 µm from every cell of
cluster 25. The reach was planned for a fix that adds a few tenths of a ns to
a path. Revision 2's fix ends on registers with less slack than its wires
cost and misses setup (section Revisions), so the ends of a later fix must be
timed against the distance to their cluster before the fix is made.

Cluster 57 is not compact. Its cells stand in three groups, near
(227, 1,093) µm, (922, 1,093) µm and (572, 1,447) µm, up to about 700 µm
apart. It is the nearest complete cluster of no register, so no reach rests
on it, and a fix should take its cells as single spares, if at all.

The map lists each cluster by the centre of its cells, with the unit that it
was placed for and the number of registers for which it is the nearest
complete cluster. ``make spare-map`` writes it from the final DEF of run 99,
and it holds for both base revisions.

.. include:: spares_dme_pim.rst

Revision 2's change takes 35 spares from eight clusters (run 120, run record
30). In ``dme_pim_mfix`` and ``dme_pim_eco_mfix`` these cells are used, and
every other spare, those of the same clusters included, is still free:

========  ==================================================================  ===============================
cluster   spares used                                                         function
========  ==================================================================  ===============================
2         ``nor4_1``, ``nor3_1``, ``nand2_2``, ``nor2_2``, ``a31o_1``          lane 0, reliability floor
11        the same five and ``buf_4``                                         lane 1, reliability floor
20        the same five and ``buf_4``                                         lane 2, reliability floor
22        the same five and ``buf_4``                                         lane 3, reliability floor
44        ``nor4_1``, ``buf_4``                                               address bits 2, 3, 6 and 7
51        ``nor2_2``, ``buf_4``                                               address bits 4 and 5
28        ``nor4_1``, ``nand3_1``, ``buf_4``                                  address bits 0, 1, 8 and 9,
                                                                              the address select
56        ``inv_2``, ``a21oi_2``, ``inv_4``, ``and2_2``, ``mux2_2``           ``read_data[9:8]`` scan inputs
========  ==================================================================  ===============================


Hand-off views
--------------

The views to integrate are committed in ``views/``, one folder a revision
(``views/dme_pim`` and ``views/dme_pim_eco``, and the fixed revisions
below). Each holds the LEF abstract,
the Liberty models ``NAME_slow.lib``, ``NAME_typical.lib`` and
``NAME_fast.lib``, and the SDC of each mode (``NAME_func.sdc`` and
``NAME_shift.sdc``). The committed views are those of release 1.2's base
revisions, ``dme_pim`` from run 99 and ``dme_pim_eco`` from run 100, as the
folder's own README states. Release 1.1's views, from runs 94 and 95, are
the ones of commit ``58e9030``, and release 1.0's, from runs 67 and 68, the
ones of commit ``92f09c3``. They are generated, never edited, and sign-off's
``rebuilt`` check compares every committed file with the view just built.
GDS, DEF, netlists and SPEF are too large to commit, so they are built from
the same layouts by ``make views``.

The fixed revisions' views, from runs 120 and 121, are committed as well
(``views/dme_pim_mfix`` and ``views/dme_pim_eco_mfix``), so that sign-off's
``rebuilt`` check covers them. Those revisions are not signed off, the
folder's README says so, and their views must not be integrated.

==============================================  ======================================================================
target                                          views
==============================================  ======================================================================
``make views``                                  all four revisions, into ``build/views``
``make views-base``                             ``dme_pim``, from the routed database of the base flow
``make views-eco``                              ``dme_pim_eco``, from the ECO's database; fails when the ECO has not
                                                been built
``make views-mfix``, ``make views-eco_mfix``    the fixed revisions, from the databases of ``make mfix``
``make release-views``                          copies each revision's views into ``views/`` and names the release and
                                                runs (``RELEASE`` and ``RELEASE_RUN_base``, ``RELEASE_RUN_eco``,
                                                ``RELEASE_RUN_mfix``, ``RELEASE_RUN_eco_mfix``)
==============================================  ======================================================================

``make release-views`` copies the views of all four revisions, and
``RELEASE_UNSIGNED`` names those whose layouts are not signed off, which the
folder's README then marks.

Each revision gets:

* GDS, merged with the kit's cell and SRAM layouts.
* A LEF abstract with the outline, the pins above and the obstructions.
* Liberty timing models at the slow (ss, 100 C, 1.60 V), typical (tt, 25 C,
  1.80 V) and fast (ff, -40 C, 1.95 V) corners, each written in a session with
  only that corner loaded, from an SDC without ``set_driving_cell``.
* The final netlist, with and without supply pins.
* SPEF at each corner.
* The SDC of each mode (``func`` and ``shift``).

The views of both base revisions were built from runs 99 and 100, and the
view check of ``make views`` passes on both. It compares the 229 pins of the
LEF with the DEF, and it finds in each Liberty view the two clocks, 124
inputs with setup checks (with hold checks on all but ``rst_n`` and
``cfg_rst_n``) and 78 outputs with clock arcs, whose delays it compares
between neighbouring corners. The 13 inputs ``cfg_wdata[19]`` to
``cfg_wdata[31]`` reach no cell, so they have no arcs.

The SRAMs have only a typical view. Timing inside the block at the slow and
fast corners uses it with a 10% derate, so every figure that rests on an SRAM
path in those views is an estimate.


Known limits
------------

* The metal-fixed revisions miss setup on lanes 1 to 3 by up to 0.682 ns
  (runs 120 and 121) and are not signed off (section Revisions). Only ``dme_pim`` and ``dme_pim_eco`` are to be
  integrated.
* Hold at the fast corner is +0.062 ns in sign-off on runs 99 and 100. The
  route stage mends the last hold misses on an extraction made as sign-off's,
  because its own extraction read one SRAM address path 0.18 ns slower on
  run 94 (run record 27). That difference was not measured again on run 99.
* Sign-off's RTL check passes on run 99, but it proves the next states of
  23,223 of the RTL's 24,695 registers and rests the other 1,472 on 64
  random runs of 20,000 cycles. Every output, clock, reset and macro input is
  proved.
* DRC and LVS take the SRAM macros as the kit's black boxes, and DRC does not
  check density.
* The core clock's insertion is 5.21 ns mean at the slow corner and 1.91 ns
  at the fast one on run 99, above the 2.5 ns first planned and 0.14 ns above
  release 1.0's (specification, Clock tree and I/O budgets). The port budgets
  count from the clock at the pin and the port registers hang on taps of their
  own (2.27 to 2.73 ns at the slow corner), so the insertion stays inside the
  block's own timing.
* Sign-off takes the first port budget of its configuration that matches a
  port. For the sample and bin ports of ``dme_pim_eco`` that is the locked
  3.70 ns entry, so the ECO's own sign-off times them against 3.70 ns and not
  against its 4.63 ns. This fault of the command is listed with the pending
  sign-off items. ``make eco-budgets`` holds the ECO's SDC to 4.63 ns in its
  place, and the ECO's port table (section Port budgets, run 100) gives the
  slack against those budgets.
* The SRAMs have a typical timing view only, so every figure on a path
  through a macro is an estimate. On run 99 the worst of these paths has
  +0.216 ns of setup at the slow corner (into ``din0[20]`` of
  ``u_est_ram3``), and the read paths into the capture registers have at
  least +2.679 ns (sign-off's extraction). The power, the macros' share of it
  and the IR drop are estimates for the same reason.
* Every data input carries its own hold delay behind its port buffer, 458
  delay cells on run 99, because the port registers are clocked about 1 ns
  after the pin at the fast corner while the minimum input delay is 0.
  A positive minimum input delay from the top level would allow most of it to
  be removed.
* The slow timing model puts the output delays earlier than sign-off's timing
  does (section Port budgets), and the cause was not found.
* No capture patterns were generated.
