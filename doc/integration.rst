dme_pim integration notes
=========================

``dme_pim`` cleans DME pulse-pair interference from the 16 reverse-link streams
of the LDACS ground-station receiver, between the channelizer and the
demodulator. It is one flat hard block in sky130hd: 2,644.5 x 2,034.6 µm,
eleven SRAM macros, 129,466 placed cells, one core clock at 108 MHz and a
25 MHz register port (run 25). The behaviour at the ports is in the interface
specification, and the function, clocks and resets in the specification.
These notes give what the chip team needs to place, connect and time the
block. Every figure names the run that made it.

The block is not signed off. Run 25 ends in SIGNOFF OPEN with one check open
(section Known limits).


Revisions
---------

Two revisions are handed over, because the demodulator moves in a chip
floorplan revision that still awaits approval.

``dme_pim``
   The base revision, which the flow builds from the RTL and the block's
   sign-off judges, with the cleaned-bin port on the east edge.

``dme_pim_eco``
   Made from the routed database of ``dme_pim`` by a top-level I/O ECO. The
   44 ``bin_*`` pins, ``bin_ready`` among them, move to the north edge in the
   same order around the die. The sample input delay and the cleaned-bin
   output delay tighten from 3.70 ns to 4.63 ns, so the chip gets 0.93 ns more
   on those paths. ``smp_ready`` and ``bin_ready`` keep 3.70 ns. The clock tree
   and its placement are frozen, no flop is added, at most 3% of the cells are
   added or moved, and the ECO netlist is proved equivalent to the frozen
   netlist of ``dme_pim``.

The two revisions have the same function, ports, registers, scan chains,
power grid and outline. Take ``dme_pim`` when the demodulator stays east of
the block and the top level closes the sample and bin paths within 3.70 ns
outside the block. Take ``dme_pim_eco`` when the demodulator sits north of the
block, or when the top level needs up to 4.63 ns outside the block on the
sample or bin paths. Both revisions must sign off against their own budgets
before they are released, and on run 25 the ECO budgets are not yet met
(section Port budgets).


Pins
----

Signal pins are on met2 along the south and north edges and on met3 along the
west and east edges. Supply pins are the met5 straps. The tables are made by
``scripts/pin_table.py`` from the routed DEF of run 25. Positions are the pin
centres in µm from the die's south-west corner.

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
registers and held inside the core, which on run 25 puts it against the
north-east corner. The positions below follow that rule on the DEF of run 25.
The ECO's own DEF is the reference for them, and the table is made again from
it once the ECO has run.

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

``clk`` is 1,022 µm from the west corner of the south edge, near the middle.
In sign-off's timing of run 25 the core registers are clocked 4.90 ns after
the pin on average at the slow corner, and the 190 registers at the sample,
estimate and bin ports hang on an early branch that reaches them 3.31 to
3.43 ns after the pin (1.23 to 1.29 ns at the fast corner). The ``cfg_clk``
tree is delayed to match the core, 5.30 ns at the slow corner. Five clock
gates (one a lane and one in the detector) stop unused logic, and all of them
are open in shift mode.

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

The figures below are from sign-off's slack check on run 25 in the functional
mode. The time at the pin is what the block needs at the slow corner: the
latest arrival of an input after the clock edge (budget plus slack), or the
time after the edge by which an output is valid (period less uncertainty,
budget and slack).

.. list-table:: port budgets, ``dme_pim``, run 25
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
     - +0.227
     - 3.93 latest arrival
     - +0.339
   * - ``smp_ready``
     - ``clk``
     - 3.70
     - 3.70
     - +0.386
     - 4.89 valid
     - +1.531
   * - ``est_valid``, ``est_last``, ``est_stream``, ``est_bin``, ``est_data``
     - ``clk``
     - 4.17
     - 4.17
     - +0.267
     - 4.44 latest arrival
     - +0.148
   * - ``est_ready``
     - ``clk``
     - 4.17
     - 4.17
     - +0.149
     - 4.66 valid
     - +1.442
   * - ``bin_ready``
     - ``clk``
     - 3.70
     - 3.70
     - +0.397
     - 4.10 latest arrival
     - +0.453
   * - ``bin_valid``, ``bin_data``, ``bin_rel``, ``bin_stream``, ``bin_index``
     - ``clk``
     - 3.70
     - 4.63
     - +0.417
     - 4.86 valid
     - +1.428
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - ``cfg_clk``
     - 16
     - 16
     - +10.620
     - 26.62 latest arrival
     - +0.641
   * - ``cfg_ack``, ``cfg_rdata``
     - ``cfg_clk``
     - 16
     - 16
     - +15.613
     - 8.11 valid
     - +2.096
   * - ``scan_in`` (functional mode)
     - ``clk``
     - 6.5
     - 6.5
     - +0.332
     - 6.83 latest arrival
     - +0.093

In shift mode every port has 16 ns against the 40 ns tester clock. The scan
outputs read +15.719 ns of setup slack at the slow corner and +1.893 ns of
hold slack at the fast corner, and the worst hold in shift is +0.029 ns inside
the register port (run 25). The resets are only bounded to one core period
from the pin to their synchronizers, since they assert asynchronously.

The scan inputs are timed in the functional mode as well, with 6.5 ns at the
pin, although ``scan_en`` at 0 keeps them from every register.

**ECO budgets.** The ECO changes only the external delays of the sample inputs
and the bin outputs, by 0.93 ns. On run 25's routed database, before the ECO,
those paths read -0.70 ns (``smp_data[21]``) and -0.51 ns (``bin_stream[1]``)
against 4.63 ns. The bin output registers would have to be clocked about
0.5 ns earlier, which the frozen clock tree does not allow, so that time must
come from the registers' drive and the port buffers, or from an earlier port
branch in the base before it freezes. The same check on run 15 gave -0.21 to
-0.61 ns on the bin outputs (run record 16). The sample inputs' paths carry
4 to 6 ns of hold delay (section Known limits), and their 0.70 ns must come
from there. The figures of the ECO revision come from its own run.

**Timing models.** Each Liberty view models the block at one corner: the setup
and hold constraints of every input and the delay of every output, each
against its clock pin, so the insertion above is inside them. The views are
written from an SDC without ``set_driving_cell``, so the chip's own drivers
set the input slews. Paths through an SRAM do not reach a port, so the port
figures of the models rest on standard cells alone.

The views of ``make views`` were not read for these notes. A trial model at
the slow corner, written the same way from run 25's database with the flow's
own parasitics (not kept), compares with that session's timing as follows:

* ``smp_data[21]`` has a setup constraint of 5.36 ns at zero slews, which is
  the block's own timing without the 0.28 ns uncertainty. The chip applies
  its own uncertainty, so this arc agrees.
* ``clk`` to ``bin_stream[1]`` is about 4.3 ns at 10 fF, where the block's
  own timing has the output at 4.58 ns with OCV and 4.36 ns without it. The
  model's output arcs stayed exactly the same when the SDC's derates were
  removed, while its input arcs followed them, so its output delays read
  about 0.3 ns early at the slow corner. The cause was not found.

Until the views are seen to agree with the block's own timing, the output
figures of the table above are the reference, not the models' output arcs.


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
power at the workload, typical corner            282.9 mW (estimate)               25
of which in the eleven macros                    67.2 mW (estimate)                25
macro power assumed, added to each macro         3 mW a macro, 33 mW in all        n/a
static IR drop, worst rail                       2.6 mV, 0.144% (estimate)         25
IR drop limit, this block's share                3% a rail, 54 mV                  n/a
===============================================  ================================  ====

Sign-off's IR analysis feeds each rail over its block pins, the met5 straps,
so the chip grid's own drop adds to the 2.6 mV. The macros' power comes
from their typical-only view plus the 3 mW assumed for each, so the power and
IR figures are estimates.


Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are stitched in
the layout, so they exist only in the layout's netlists.

=====  ======  =======================================================
chain  flops   notes
=====  ======  =======================================================
0      3,086
1-6    3,087   each
7      3,087   ends on the ``cfg_clk`` registers after one lock-up latch
=====  ======  =======================================================

Every scan flop of the block is on a chain, 24,695 in all (run 25). The core
clock's flops come first and the register port's last, so only chain 7 changes
clock, and there the latch ``scan_lockup_7`` (``dlxtn_1``) holds the last core
flop's data until the next edge has passed. No chain ends on a synchronizer's
first stage. Shift runs at 25 MHz with both clocks in phase. Each
``scan_out`` pin is driven through an AND gate with ``scan_mode``, so it stays
at 0 in functional mode, as in the RTL. The project's scan shift simulation
passes a random pattern through all eight chains of the run 25 netlist, and
fails on a netlist with a chain cut. Capture patterns were not generated.


Hand-off views
--------------

Make builds the views of each revision into the build folder. They are not
committed.

===================  =========================================================================
target               views
===================  =========================================================================
``make views``       both revisions
``make views-base``  ``dme_pim``, from the routed database of the base flow
``make views-eco``   ``dme_pim_eco``, from the ECO's database; fails when the ECO has not been
                     built
===================  =========================================================================

Each revision gets:

* GDS, merged with the kit's cell and SRAM layouts.
* A LEF abstract with the outline, the pins above and the obstructions.
* Liberty timing models at the slow (ss, 100 C, 1.60 V), typical (tt, 25 C,
  1.80 V) and fast (ff, -40 C, 1.95 V) corners, each written in a session with
  only that corner loaded, from an SDC without ``set_driving_cell``.
* The final netlist, with and without supply pins.
* SPEF at each corner.
* The SDC of each mode (``func`` and ``shift``).

The SRAMs have only a typical view. Timing inside the block at the slow and
fast corners uses it with a 10% derate, so every figure that rests on an SRAM
path in those views is an estimate.


Known limits
------------

* The block is not signed off. On run 25 sign-off's RTL check is open,
  because 495 registers of the lanes and the scheduler have next states that
  differ from the RTL's from free start states, although every output is
  proved equal.
* The worst setup path of the block (+0.123 ns at the slow corner, run 25)
  is an SRAM read path, so that figure is an estimate, as are the power, the
  macros' share of it and the IR drop.
* The ECO revision misses its 4.63 ns budgets on run 25's base by 0.51 ns
  (bin outputs) and 0.70 ns (sample inputs) before the ECO's own repair.
* The input ports' paths carry 4 to 6 ns of hold delay at the slow corner,
  because the port registers are clocked about 1.3 ns after the pin at the
  fast corner while the minimum input delay is 0 (run record 18). A new
  placement can push these paths past setup. A positive minimum input delay
  from the top level would allow most of that delay to be removed.
* The core clock's insertion is about 5 ns at the slow corner against the
  2.5 ns planned: 4.90 ns on average over the registers in sign-off's timing
  and 5.03 ns over registers and macros in the project's clock report, which
  also gives 2.00 ns of skew over all sinks (run 25). The port figures above
  already include it.
* The flow's own timing reads -0.019 ns at the slow corner on one lane path of
  run 25, where sign-off reads the same layout at +0.123 ns.
* A trial timing model of run 25 at the slow corner put its output delays
  about 0.3 ns early, and they did not follow the SDC's OCV derates (section
  Port budgets). The views of ``make views`` have not been checked for it.
* The bin pin positions of ``dme_pim_eco`` above follow the ECO zone rule on
  the DEF of run 25 and are not read from an ECO database.
