dme_pim integration notes
=========================

``dme_pim`` cleans DME pulse-pair interference from the 16 reverse-link streams
of the LDACS ground-station receiver, between the channelizer and the
demodulator. It is one flat hard block in sky130hd: 2,644.5 x 2,034.6 µm,
eleven SRAM macros, 134,648 placed cells besides fill, decap and tap cells
(1,943 of them spare cells), one core clock at 108 MHz and a 25 MHz register
port (run 132). The behaviour at the ports is in the interface specification,
and the function, clocks and resets in the specification. These notes give
what the chip team needs to place, connect and time the block. Every figure
names the run that made it.

Release 1.3 has two layouts. Run 132 is ``dme_pim``, laid out by the flow
with its mending and skew stages after routing, and run 133 is
``dme_pim_eco``, the I/O ECO made from run 132 by ``make eco``. The figures of
run 132 come from the flow's final stage, which times both modes at both
corners on an extraction made as sign-off's, from the project's own checks,
or from the whole sign-off of run 132 where they name it. Those of run 133
come from the ECO's own reports and checks.

**Both layouts are signed off.** The whole sign-off of run 132 gives SIGNOFF
PASS with 30 checks passed, and that of run 133, against the ECO's own limits,
SIGNOFF PASS with 31, the frozen-base check among them. DRC and LVS are clean
on both, treating the SRAM macros as the kit's black boxes, and the checks
that do not apply to this block (levels, faults, record, and frozen on the
base) are the only ones not passed. Both also pass the command's release bars
(``signoff run --release``), the ECO against its own limits. The views of runs
132 and 133 in the repository are the ones to integrate.


Revisions
---------

The block comes in two revisions with one function, revision 1, which reads
ID[15:8] as 1 (interface specification, section Registers).

=================  ======================  ========  ===========  ===
layout             made from               function  ID, 4 lanes  run
=================  ======================  ========  ===========  ===
``dme_pim``        the RTL, by the flow    1         0x504D_0104  132
``dme_pim_eco``    ``dme_pim``, I/O ECO    1         0x504D_0104  133
=================  ======================  ========  ===========  ===

``dme_pim``
   The base revision, which the flow builds from the RTL and the block's
   sign-off judges, with the cleaned-bin port on the east edge. Its base
   layers hold 67 clusters of spare cells (section Spare cells).

``dme_pim_eco``
   Made from the routed database of ``dme_pim`` by a top-level I/O ECO. The
   44 ``bin_*`` pins, ``bin_ready`` among them, move to the north edge in the
   same order around the die. The sample input delay and the cleaned-bin
   output delay tighten from 3.70 ns to 4.63 ns, so the chip gets 0.93 ns more
   on those paths. ``smp_ready`` and ``bin_ready`` keep 3.70 ns. The clock tree
   and its placement are frozen, no flop is added, at most 3% of the cells are
   added or moved, and the ECO netlist must prove equivalent to the frozen
   netlist of ``dme_pim``, which the ECO's own sign-off checks. Run 133
   resizes 1 cell, adds, removes or moves none and routes 47 nets again,
   0.001% of the 134,648 placed cells of run 132.

The two revisions have the same ports, registers, scan chains, power grid,
outline and spare cells. Every revision must sign off against its own budgets
before it is released.

The metal-fixed revisions ``dme_pim_mfix`` and ``dme_pim_eco_mfix`` (runs 120
and 121) belong to release 1.2 at commit ``6fd6f87`` and are described by
these notes at that commit. They are not built from release 1.3, because
their patch applies to release 1.2's base layout. Releases 1.0 to 1.2 take
the unsigned bin frequency in the lanes' pair spectra, so they remove none of
a DME pulse that lies half-way between two samples. ``dme_pim`` and
``dme_pim_eco`` read the same ID in every release, so software cannot tell
release 1.3 from an earlier one by it.

**Choosing a revision.** Take ``dme_pim`` when the demodulator stays east of
the block and the top level closes the sample and bin paths within 3.70 ns
outside the block. Take ``dme_pim_eco`` when the demodulator sits north of the
block, or when the top level needs up to 4.63 ns outside the block on the
sample or bin paths. Software can tell the lane count from ID[7:0].


Pins
----

Signal pins are on met2 along the south and north edges and on met3 along the
west and east edges. Supply pins are the met5 straps. The tables are made by
``scripts/pin_table.py`` from the final DEF of run 132 and the ECO's DEF of
run 133. Positions are the pin centres in µm from the die's south-west corner.
Of the west and south edges' pins, 88 stand elsewhere than on release 1.2's
layouts (the sample port's control pins, most of the register port, the scan
pins, ``clk`` and the resets), so a chip floorplan made for release 1.2 must
take these tables. The estimate port, the bin pins of ``dme_pim`` and the
supply straps are where they were.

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
registers and held inside the core, which on run 133 puts it near the
north-east corner, with pin centres from x = 2,567.49 to 2,626.37 µm. The
ECO's floorplan check finds the 44 pins in name order from east to west
inside the ECO zone (x = 2,379.0 to 2,644.5 µm).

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

``clk`` enters 990.61 µm from the west corner of the south edge, at the foot
of the vertical gap between macro slots 1 and 2, and its trunks run along the
corridors between the macros (specification, Clock tree and I/O budgets). One
trunk takes it 504 µm north to a root where gap 1 meets channel C-D. The five
clock gates (one for each lane and one in the detector, ``sdlclkp_4``) stand at
the root and drive a branch each, beside the free branch, and all of them are
open in shift mode. The 191 registers at the sample, estimate and bin ports,
the core reset's release flop among them, hang on taps of their own (128 west,
63 north-east), fed by their own trunks from the pin. The core's taps are
balanced on placement estimates, first by hub and then by tap, and again on
the routed tree. The ``cfg_clk`` tree is delayed by 16 buffers at its pin and
padded after routing to the core registers' mean arrival, since the tester
drives both clocks in phase in shift mode. The 134 spare flops have their
clock pins tied low and are not clock sinks.

Two core registers of the pulse detector, ``u_pulse_det.metric_x[0][17]``
and ``u_pulse_det.far_y[2][16]``, are clocked later on purpose. The skew
stage, which follows the mending of the routed layout, puts one ``clkbuf_2``
on the clock pin of each (useful skew). The first ends the block's worst setup
path at the slow corner, and the paths that either register starts have about
5 ns of setup slack to give. The two registers are left out of the core
spread and have an aim of their own (specification, Clock tree and I/O
budgets).

On run 132 the tree holds 179 trunk buffers and 59 hubs, 2,327 ``clkbuf_8``
leaves and 1,715 ``clkbuf_2`` padding buffers (288 at hubs and 451 at taps
from the tree stage, 974 from the routed balance and 2 from the skew stage),
and three clock nets got a buffer after routing for slew.

The clock arrivals after the edge at the pin on run 132, from sign-off's
timing of that layout (its own extraction, one corner a session, functional
mode), are:

=====================================  =========  ===========================  ===========================
registers                              count      slow corner (ns)             fast corner (ns)
=====================================  =========  ===========================  ===========================
core                                   24,545     5.31 to 5.69, mean 5.50      1.92 to 2.10, mean 2.01
padded registers (useful skew)         2          5.80                         2.08 to 2.09
west ports and the reset release       128        2.34 to 2.62                 0.85 to 0.94
north-east ports                       63         2.56 to 2.61                 0.96 to 0.98
``cfg_clk``                            70         mean 5.28                    mean 1.85
=====================================  =========  ===========================  ===========================

The project's clock report holds each group to the specification's aims
(section Clock tree and I/O budgets) on the flow's extraction of run 132, in
both modes, and passes with the same figures in each. It takes late arrivals
with the 5% derate, so its figures stand about 5% above sign-off's arrivals.
The padded registers' figure is their arrival after the latest other core
register.

=================================  ==============  ================  ==============  ================
group                              aim, ss (ns)    run 132, ss (ns)  aim, ff (ns)    run 132, ff (ns)
=================================  ==============  ================  ==============  ================
core registers, spread             at most 0.45    0.396             at most 0.25    0.243
padded registers, after the core   -0.45 to 0.30   0.116             -0.25 to 0.15   0.018 to 0.025
west port registers                1.5 to 2.9      2.462 to 2.746    0.5 to 1.5      0.958 to 1.111
north-east port registers          1.8 to 2.9      2.691 to 2.743    0.6 to 1.5      1.113 to 1.137
SRAM pins, lead on registers       -0.15 to 0.6    -0.010 to 0.474   -0.1 to 0.35    -0.002 to 0.183
``cfg_clk`` less core, mean        -0.3 to 0.3     -0.232            -0.3 to 0.3     -0.189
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

The final stage of run 132 reads these worst ends, each mode and corner in a
session of its own:

======  ============  ==============  ===============  ==========================================================
mode    corner        setup (ns)      hold (ns)        worst end
======  ============  ==============  ===============  ==========================================================
func    ss            +0.020          +0.373           setup ``u_pulse_det.near[3][1]`` to ``metric_x[0][17]``
func    ff            +1.773          +0.055           hold ``u_pulse_det.energy_chain[130][14]`` to ``near[2][16]``
shift   ss            +14.562         +0.373           setup ``cfg_rdata[15]`` to ``scan_out[7]``
shift   ff            +18.224         +0.055           hold ``u_pulse_det.energy_chain[130][14]`` to ``near[2][16]``
======  ============  ==============  ===============  ==========================================================

No end is negative in either mode at either corner, and no pin is over the
slew or capacitance limits. The next setup ends at the slow corner are
``smp_ready`` and ``u_smp_in.ready`` at +0.09 ns and a lane register at
+0.10 ns. In shift mode the tester drives both clocks in phase, so the
register port's request crossing into the core, ``u_pim_regs.req_port`` to
``u_pim_regs.u_req_sync.meta``, is timed there, and it carries one hold buffer.
Sign-off's timing of run 132 reads the same setup end at +0.021 ns and the
same hold end at +0.055 ns at the fast corner in both modes.

The port figures below are the worst port of each group on run 132, from
sign-off's timing of that layout (its own extraction, one corner a session).
Sign-off's timing keeps the worst path of each end, and the sample inputs'
worst paths end on registers whose worst path starts inside the block, so the
figures of the sample and bin ports come from the ECO's report on the base
layout instead, which times every such port against the ECO budgets with the
layout program's extraction. The base budgets are 0.93 ns looser, so 0.93 ns
is added to the setup slack of the ports whose budget the ECO changes. On the
bin outputs, which both sources time in full, they agree within 0.001 ns. For
the other inputs the figure is the worst among the ends whose worst path
starts at the port, so a tighter path into an end whose worst path starts
inside the block would not be seen. The time at the pin is what the block
needs at the slow corner: the latest arrival of an input after the clock edge
(budget plus slack), or the time after the edge by which an output is valid
(period less uncertainty, budget and slack).

.. list-table:: port budgets, ``dme_pim``, run 132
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
     - +0.643
     - 4.34 latest arrival
     - +0.152
   * - ``smp_ready``
     - ``clk``
     - 3.70
     - 3.70
     - +1.200
     - 4.08 valid
     - +1.219
   * - ``est_valid``, ``est_last``, ``est_stream``, ``est_bin``, ``est_data``
     - ``clk``
     - 4.17
     - 4.17
     - +1.139
     - 5.31 latest arrival
     - +0.161
   * - ``est_ready``
     - ``clk``
     - 4.17
     - 4.17
     - +0.550
     - 4.26 valid
     - +1.274
   * - ``bin_ready``
     - ``clk``
     - 3.70
     - 3.70
     - +0.795
     - 4.50 latest arrival
     - +0.279
   * - ``bin_valid``, ``bin_data``, ``bin_rel``, ``bin_stream``, ``bin_index``
     - ``clk``
     - 3.70
     - 4.63
     - +1.182
     - 4.10 valid
     - +1.162
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 16
     - 16
     - +19.731
     - 35.73 latest arrival
     - +0.100
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 16
     - 16
     - +16.153
     - 7.57 valid
     - +2.064
   * - ``scan_in`` (functional mode)
     - ``clk``
     - 6.5
     - 6.5
     - +0.151
     - 6.65 latest arrival
     - +0.212

The worst sample input on run 132 is ``smp_valid``, the worst estimate input
``est_valid`` (``est_bin[3]`` for hold) and the worst bin output
``bin_data[21]``. In shift mode every port has 16 ns against the 40 ns tester
clock. The scan outputs read +14.562 ns of setup slack at the slow corner
(``scan_out[7]``), and the worst hold in shift is +0.055 ns at the fast
corner, on the same pulse detector end as in the functional mode. The resets
are only bounded to one core period from the pin to their synchronizers, since
they assert asynchronously.

The scan inputs are timed in the functional mode as well, with 6.5 ns at the
pin, although ``scan_en`` at 0 keeps them from every register. The tightest is
``scan_in[4]``.

**ECO budgets.** The ECO changes only the external delays of the sample inputs
and the bin outputs, by 0.93 ns. The ECO's own report times its ports against
the ECO budgets with the layout program's extraction, on the base layout,
after the bin pins have moved, and on the finished ECO (run 133):

.. list-table:: ECO port slack, ``dme_pim_eco``, run 133
   :header-rows: 1

   * - ports
     - ECO budget (ns)
     - base, setup ss (ns)
     - pins moved, setup ss (ns)
     - ECO, setup ss (ns)
     - ECO, hold ff (ns)
   * - ``smp_*`` inputs
     - 4.63
     - -0.287
     - -0.391
     - +0.343
     - +0.181
   * - ``bin_*`` outputs
     - 4.63
     - +0.252
     - +0.313
     - +0.313
     - +1.117
   * - ``bin_ready``
     - 3.70
     - +0.795
     - +0.454
     - +0.454
     - +0.365

On the base layout every sample input but ``smp_valid`` meets its 4.63 ns
ECO budget by at least +1.266 ns (``smp_data[28]``), and ``smp_valid`` misses
it by 0.287 ns. After the bin pins have moved north, the ECO's timing reads
``smp_valid`` at -0.391 ns, so the ECO resizes one delay cell behind its port
buffer (``rebuffer26440`` at x = 58.9, y = 1,128.8 µm, ``dlygate4sd3_1`` to
``dlygate4sd2_1``), which brings it to +0.343 ns and its hold at the fast
corner to +0.242 ns, and adds or moves no cell. Every bin output meets 4.63 ns
by at least +0.313 ns (``bin_data[21]``), and ``bin_ready`` keeps +0.454 ns of
its 3.70 ns budget and is not touched.

Over the whole ECO layout the ECO's report, with the layout program's
extraction, reads -0.207 ns of setup at the slow corner and +0.033 ns of hold
at the fast corner. The ECO's final timing, on an extraction made as
sign-off's, reads the same eight figures on run 133 as the final stage on
run 132 (setup +0.020 ns at the slow corner, hold +0.055 ns at the fast corner
in both modes), and the ECO's timing gate passes on them. The ECO's sign-off
holds the sample and bin ports to the 4.63 ns of its own limits.

**Timing models.** Each Liberty view models the block at one corner: the setup
and hold constraints of every input and the delay of every output, each
against its clock pin, so the insertion above is inside them. The views are
written from an SDC without ``set_driving_cell``, so the chip's own drivers
set the input slews. Paths through an SRAM do not reach a port, so the port
figures of the models rest on standard cells alone.

On run 132 the slow model gives ``clk`` to ``bin_data[21]``, the tightest bin
output (section Port budgets), as 3.69 ns at zero clock slew and 10 fF.
Sign-off's extraction has that output valid 4.10 ns after the edge at the
pin, with OCV and the assumed ``clkbuf_8`` clock driver. The difference has
not been broken down, so the output figures of the table above are the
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

The figures come from run 132's whole sign-off, whose power and IR checks
pass:

===============================================  ================================  ====
item                                             figure                            run
===============================================  ================================  ====
power at the workload, typical corner            272.8 mW (estimate)               132
of which in the clock tree                       63.9 mW (estimate)                132
of which in the eleven macros                    67.2 mW (estimate)                132
macro power assumed, added to each macro         3 mW a macro, 33 mW in all        n/a
static IR drop, VDD                              2.65 mV, 0.147% (estimate)        132
static IR drop, VSS                              2.59 mV, 0.144% (estimate)        132
IR drop limit, this block's share                3% a rail, 54 mV                  n/a
===============================================  ================================  ====

The worst VDD drop is at a clock trunk buffer beside the ``clk`` pin and the
worst VSS drop at ``u_out_ram``.

Sign-off's IR analysis feeds each rail over its block pins, the met5 straps,
so the chip grid's own drop adds to these. Run 133 is not measured here. The
macros' power comes from their typical-only view plus the 3 mW assumed for
each, and the activity comes from a simulation without cell delays, which
leaves glitch power out. The power and IR figures are therefore estimates.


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

Every scan flop of the block is on a chain, 24,808 in all (run 132, floorplan
check). The 134 spare flops are placed after the chains are stitched and are
on none. The core clock's flops come first and the register port's last, so
only chain 7 changes clock, and there the latch ``scan_lockup_7``
(``dlxtn_4``) holds the last core flop's data until the next edge has passed.
No chain ends on a synchronizer's first stage. Shift runs at 25 MHz with both
clocks in phase. Each ``scan_out`` pin is driven through an AND gate with
``scan_mode`` and a port buffer at the pin, so it stays at 0 in functional
mode, as in the RTL. The project's scan shift simulation passes a random
pattern through every chain and fails on a netlist with a chain cut. It
passes on the netlist of run 132. Capture patterns were not generated.


Spare cells
-----------

The base layers hold 67 clusters of spare cells, so that a later change of
function can be made in metal alone (specification, section Spare cells).
``dme_pim_eco`` moves no cell, so it holds the same spares in the same places.
On run 132 they are 1,943 cells in 16,850 µm², 1.10% of the 1,529,760 µm² of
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
dont_touch. The tree, route, mending, skew and final stages each check that
every spare keeps its master, place and orientation, and on run 132 all 1,943
did.
A fix moves a spare's pins from the tie nets to the nets that it needs, and
routes the new wires.

**Reach.** Every register must lie within 300 µm (Manhattan, centre to
centre) of every cell of one complete cluster. ``make spare-reach`` measures
this on the final layout and fails on a register beyond it, on an incomplete
or unfixed cluster, or on a spare pin that is not on its own cluster's tie
net. On run 132 all 67 clusters are complete, and the farthest register,
``bin_rel[4]``, lies 279.4 µm from every cell of cluster 3. The widest
cluster (63) spans 94.5 µm and the tallest (56) 57.1 µm. The reach was
planned for a fix that adds a few tenths of a ns to a path, so the ends of a
fix must be timed against the distance to their cluster before the fix is
made (design review, rows M1 and M2).

The map lists each cluster by the centre of its cells, with the unit that it
was placed for and the number of registers for which it is the nearest
complete cluster. ``make spare-map`` writes it from the final DEF of run 132,
and it holds for both revisions.

.. include:: spares_dme_pim.rst


Hand-off views
--------------

The views are committed in ``views/``, one folder a revision
(``views/dme_pim`` and ``views/dme_pim_eco``). Each holds the LEF abstract,
the Liberty models ``NAME_slow.lib``, ``NAME_typical.lib`` and
``NAME_fast.lib``, and the SDC of each mode (``NAME_func.sdc`` and
``NAME_shift.sdc``). The committed views are those of release 1.3,
``dme_pim`` from run 132 and ``dme_pim_eco`` from run 133. Release 1.2's
views, from runs 99, 100, 120 and 121, are the ones of commit ``6fd6f87``,
release 1.1's, from runs 94 and 95, the ones of commit ``58e9030``, and
release 1.0's, from runs 67 and 68, the ones of commit ``92f09c3``. They are generated, never edited, and sign-off's
``rebuilt`` check compares every committed file with the view just built.
GDS, DEF, netlists and SPEF are too large to commit, so they are built from
the same layouts by ``make views``.

==============================================  ======================================================================
target                                          views
==============================================  ======================================================================
``make views``                                  both revisions, into ``build/views``
``make views-base``                             ``dme_pim``, from the routed database of the base flow
``make views-eco``                              ``dme_pim_eco``, from the ECO's database; fails when the ECO has not
                                                been built
``make release-views``                          copies each revision's views into ``views/`` and names the release and
                                                runs (``RELEASE``, ``RELEASE_RUN_base`` and ``RELEASE_RUN_eco``);
                                                ``RELEASE_UNSIGNED`` names the revisions that are not signed off,
                                                which the folder's README then marks
==============================================  ======================================================================

Each revision gets:

* GDS, merged with the kit's cell and SRAM layouts.
* A LEF abstract with the outline, the pins above and the obstructions.
* Liberty timing models at the slow (ss, 100 C, 1.60 V), typical (tt, 25 C,
  1.80 V) and fast (ff, -40 C, 1.95 V) corners, each written in a session with
  only that corner loaded, from an SDC without ``set_driving_cell``.
* The final netlist, with and without supply pins.
* SPEF at each corner.
* The SDC of each mode (``func`` and ``shift``).

The views of both revisions were built from runs 132 and 133, and the view
check passes on both. It compares the 229 pins of the LEF with the DEF, and it
finds in each Liberty view the two clocks, 124 inputs with setup checks (with
hold checks on all but ``rst_n`` and ``cfg_rst_n``) and 78 outputs with clock
arcs, whose delays it compares between neighbouring corners. The 13 inputs
``cfg_wdata[19]`` to ``cfg_wdata[31]`` reach no cell, so they have no arcs.

The SRAMs have only a typical view. Timing inside the block at the slow and
fast corners uses it with a 10% derate, so every figure that rests on an SRAM
path in those views is an estimate.


Known limits
------------

* Setup at the slow corner keeps +0.020 ns on run 132, on the pulse detector
  end from ``u_pulse_det.near[3][1]`` to ``metric_x[0][17]``, and meets only
  with the later clock that the skew stage gives ``metric_x[0][17]`` (section
  Clocks, resets and modes). The end's adder cells were spread by
  legalization round the top-left corner of ``u_est_ram1``, where the west
  column holds 82.2% of its free area on the finished layout (75.5% at
  placement, against the 80% that the floorplan check allows there). The
  route stage's late repairs fill that corner further.
* Sign-off's RTL check passes on run 132, but it proves the next states of
  23,227 of the RTL's 24,695 registers and rests the other 1,468 on its 64
  random runs of 20,000 cycles. Every output and every register's clock is
  proved.
* DRC and LVS are clean on run 132, but they take the SRAM macros as the
  kit's black boxes, and DRC does not check density.
* The core clock's insertion is 5.50 ns mean at the slow corner and 2.01 ns
  at the fast one on run 132 (sign-off's timing), above the 2.5 ns first
  planned (specification, Clock tree and I/O budgets). The routed balance
  added 972 padding buffers to the core taps and 2 to the register port's
  root. The port budgets count from the clock at the pin and the port
  registers hang on taps of their own (2.34 to 2.62 ns at the slow corner),
  so the insertion stays inside the block's own timing.
* The SRAMs have a typical timing view only, so every figure on a path
  through a macro is an estimate, as are the power, the macros' share of it
  and the IR drop.
* Every data input carries its own hold delay behind its port buffer, 515
  delay cells on run 132, because the port registers are clocked about 1 ns
  after the pin at the fast corner while the minimum input delay is 0.
  A positive minimum input delay from the top level would allow most of it to
  be removed.
* The project's equivalence job proves the final netlist of run 132 equal to
  the RTL, and its scan shift simulation, clock report, floorplan check and
  spare reach pass on run 132. On run 133 the ECO's equivalence job,
  ``make eco-pins``, the ECO's floorplan check and its timing gate pass.
* No capture patterns were generated.
