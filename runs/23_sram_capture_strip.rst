Runs 32 to 36: SRAM read capture strips, and placement regions tried
=====================================================================

All runs start from synthesis with the register names kept (``be4148d``) and
use 4 threads. The layout folders lie under the build folder's ``keep/`` and
``trial_tight/``.

Capture registers far from their macros
---------------------------------------

Each SRAM wrapper captures the macro's read data in a register at the next
rising edge, and the specification places that register beside the macro.
On run 32, our baseline on this netlist, the floorplan check's new distance
item read the placed layout as follows:

.. code-block:: text

   FAIL  352 read data pins, every capture register within 40 um (farthest 1482.4 um,
         est_rdata[48] from u_est_ram1.u_macro/dout0[16]) (254 not: ...)

Timing-driven placement draws each capture register towards the lanes and the
FFT that read it, because the read data has half a period before the capture
edge and the register's output a whole one. Two to five buffers then stood
between a ``dout`` pin and its register.

An earlier trial that held the registers beside the pins stopped in detailed
routing with 1,409 violations after nine iterations, and its layout was not
kept. We rebuilt it as closely as the record allows (run T6): the registers
were held in a band 12 µm deep along the whole data-pin edge, with no free row
and other cells free to share the band. The router still had 17,293
violations after five iterations (28,774, 21,454, 21,764, 18,603, 17,293),
and we stopped it. The markers do not lie at the pins. Of the 17,293, 15,560
lay in the west column between y = 250 and 750 µm. Only 408 lay within 16 µm
of a macro edge, most of them at the west corner of ``u_est_ram1``, a median
of 2 µm from its left edge, while its ``dout`` pins start 141 µm in.

In that part of the west column the trial's placement had 80% cell density,
against 73% on run 34, because the scheduler's copy of the gain table
(9,500 µm²) and the gain words (7,650 µm²) had settled beside the detector.
Along the data-pin edge of ``u_est_ram1`` the band itself held only 19%.
Within the band the registers slid along the edge, up to 484 µm from their
pins, and placement buffered their data nets. The markers therefore point at
local density in the west column, not at the pins' access or the band's
width. With the strips below, the vias at the met4 pins route cleanly.

Capture strips
--------------

``77f0a4f`` places the capture registers in a strip along each macro's
data-pin edge (specification, Floorplan, capture strips):

* one free row between the halo and the strip, kept by a soft blockage,
* an exclusive region that holds the 32 capture registers and their read
  enable register, with as many rows as hold them at 45% over the span of
  the pins (three rows for a 512x32, five for the 256x32),
* each register under its own pin, the rows taking the pins in turn, with its
  data net kept free of buffers,
* a floorplan-check item that every capture register stands within 40 µm of
  its pin, seen to fail on a copy of the floorplan with one register moved
  300 µm.

Timing-driven placement stops with an internal error on a region whose cells
are all fixed, so the registers move with it and are put back under their
pins afterwards. Repair upsizes some of them (``sedfxtp_2`` and ``_4``), and
the legalizer shifts those inside the strip. With strips at 60% (run 33) it
moved eight registers up to 92 µm, and one into the free row, which was then
part of the region. At 45%, with the free row outside the region (run 34),
the farthest register stands 38.0 µm from its pin after placement and
35.3 µm on the final layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 32, baseline (``keep/base``)
     - run 33, strips at 60% (``keep/strip1``)
     - run 34, ``77f0a4f`` (``keep/strip2``)
     - T6, band rebuilt (``trial_tight``)
   * - capture registers beyond 40 µm, placed (farthest)
     - 254 of 352 (1,482 µm)
     - 8 (91.6 µm)
     - 0 (38.0 µm)
     - 281 (484 µm)
   * - placed WNS before / after setup repair (ns)
     - -1.776 / +0.416
     - -1.460 / +0.327
     - -1.775 / +0.454
     - -3.456 / +0.295
   * - trial global route WNS / TNS (ns)
     - -0.903 / -7.0
     - -0.401 / -5.9
     - -0.253 / -0.7
     - -0.632 / -18.4
   * - global route, tracks over the cut capacity
     - 16,562
     - 8,378
     - 6,166
     - not reached
   * - router violations, first iteration / final
     - not kept / 0
     - 12,485 / 0
     - 11,749 / 0
     - 28,774 / 17,293 after five (stopped)
   * - final slow setup WNS / TNS (ns)
     - -1.417 / -56.6
     - -0.379 / -5.1
     - -0.945 / -26.9
     - not reached
   * - final fast hold WNS (ns)
     - +0.076
     - +0.105
     - +0.122
     - not reached

Sign-off's slack check on run 34 (``wt_sramcap_so_1``) reads all 352 read
paths from a ``dout`` pin into its capture register with at least +2.946 ns
of setup at the slow corner (``u_sym_ram1.u_macro/dout0[17]``, an estimate on
the typical SRAM view) and +4.3 ns of hold, with no cell between. Run 22 had
missed one such path by 0.027 ns through five buffers.

On run 32 the routed misses were ``scan_in[1]`` to ``smp_ready`` (-1.42 ns),
``est_valid`` to ``est_ready`` (-1.14 ns) and the scheduler's gain broadcast
(``slot`` to ``cmd_gain``, -0.59 ns). On run 34 the five worst routed paths
are all at ports (``est_ready`` -0.95 ns, ``smp_ready`` -0.53 ns, ``bin_data``
-0.50 ns). The port registers hang on a clock tree of their own, so their figures move
with each placement, and this record does not judge them.

Sign-off read and scan outputs
------------------------------

Sign-off's placement and routing checks pass on run 34. Its slack check
fails only at ports and on one reset recovery path (-0.013 ns into
``u_fft64.out_index[5]``, +0.09 ns in the flow's own reading), and its
electrical check fails on the port registers' clock root (0.978 ns of slew)
and on three scan outputs that a chain-end gate drove with no buffer:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[6], scan_out[7]

``buffer_ports`` leaves the scan outputs out, and only where repair happened
to buffer a chain end did the pin get a buffer. Run 35 gives every scan
output its own port buffer, and sign-off then reads ``scan_out[2]`` at
0.781 ns of slew against 0.75 ns, because the buffer stood beside the chain
end, 1.1 mm from its pin. Run 36 moves each of these buffers to its pin after
timing-driven placement and lets repair buffer the net from the chain end.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34, ``77f0a4f`` (``keep/strip2``, ``wt_sramcap_so_1``)
     - run 35, trial (``keep/run29``, ``wt_sramcap_so_2``)
     - run 36, ``993d5c6`` (``keep/run30``, ``wt_sramcap_so_3``)
   * - placed WNS before repair / trial global route (ns)
     - -1.775 / -0.253
     - -1.760 / -0.509
     - -1.760 / -0.285
   * - router violations, first iteration / final
     - 11,749 / 0
     - 11,919 / 0
     - 11,669 / 0
   * - flow's final slow setup WNS / TNS (ns)
     - -0.945 / -26.9
     - -1.206 / -68.3
     - -0.103 / -0.1
   * - farthest capture register, final layout
     - 35.3 µm
     - 39.6 µm
     - 32.7 µm
   * - sign-off electrical
     - fail: 3 scan outputs unbuffered, port clock root 0.978 ns
     - fail: ``scan_out[2]`` 0.781 ns
     - pass, 19 of 19
   * - sign-off setup, worst (ns)
     - -1.201, ``est_ready`` output
     - -0.850, ``bin_ready`` input
     - -0.285, ``est_ready`` output
   * - sign-off hold, worst (ns)
     - +0.020
     - +0.099
     - -0.0097, ``scan_in[5]`` input at ff
   * - sign-off placement / routing
     - pass / pass
     - pass / pass
     - pass / pass

All the sign-off misses of run 36 are at ports, and they move from run to run
with the placement, as on run 34. The worst internal setup path at the slow
corner is the gain broadcast into ``cmd_gain`` at +0.106 ns, and the SRAM read
paths into their capture registers read at least +2.750 ns (estimate).

Placement regions from the data flow
------------------------------------

On run 34 the placement report put these groups worst before setup repair:

.. code-block:: text

   -1.77  14 ends  u_lane_sched.u_seq.pass -> cmd_gain
   -1.17   2 ends  u_lane_sched.u_seq.slot -> cmd_gain
   -1.00  15 ends  u_lane_sched.lane_proj_shift -> g_lane[].u_bin_lane.second_a
   -0.93   1 end   g_lane[].u_bin_lane.sub_restart -> sub_sum_re
   -0.87   2 ends  u_fft64.u_bfly1.difference_slices -> g_loop.line
   -0.80   2 ends  g_lane[].u_bin_lane.spec_gain -> gain_low_im

Two are structural. The gain broadcast leaves the sequencer at (922, 854) µm,
runs through the 33-way mux over the scheduler's gain copy, which the placer
had drawn about 350 µm west and 400 µm south towards the gain words of the
register bank, and comes back to ``cmd_gain``. That is about 1.4 mm of wire
on a path of 25 cells. Lane 3's copy of the projection shift sat 300 µm west
of the lane and reached it through buffers 700 µm east. The rest lie inside
one lane or the FFT.

We tried to answer them by placement and judged each trial at placement and
after the trial global route. None was routed. The reports of P2 to P6 are
kept in ``keep/`` under the names given, and P1's were overwritten.

.. list-table::
   :header-rows: 1

   * - trial (``keep/``)
     - change on run 34
     - before repair / trial route (ns)
     - what moved
   * - P1
     - scheduler, command registers and their cones in a region in the empty
       slot B2; lane copies moved to their loads
     - -1.976 / -0.689
     - gain broadcast and lane copies gone from the list; the gain words
       followed the copy to B2, so the register port's read path
       (``hold_addr`` to ``read_data``) fell to -1.98, and lane paths fell to
       -1.73 with lane 2 stretched into the west column
   * - P2 (``sched2``)
     - P1, and the gain words with the other configuration registers in a
       region at the south end of a west column widened by their area
     - -1.808 / -2.082
     - read path -0.04; configuration registers left the detector
       (``blank_w`` to ``event_mask`` -1.81) and a lane's reliability path
       fell to -1.60
   * - P3 (``sched3``)
     - P2 with the gain words alone
     - -1.537 / -1.867
     - gain broadcast -0.68 on one end; the scheduler in B2 stood 1.2 mm from
       the pair RAM (``fetch_base`` -1.54) and the FFT spread over 2.5 mm
   * - P4 (``sched5``)
     - scheduler region where the first placement put its sequencer, with the
       gain-word region
     - -4.810 / -5.671
     - the detector was pushed up the west column (-3 to -4.8)
   * - P5 (``copies``)
     - run 34 with only the lane copies moved to their loads
     - -1.775 / -0.266
     - no change: the copy's loads were buffers spread over the lane
   * - P6 (``p7``)
     - run 34 with only the gain copy, its mux and ``cmd_gain`` in a region
       where the first placement put the sequencer (gap between C1 and C2)
     - -1.462 / -2.191
     - gain broadcast -1.46; the gain words followed the copy, and the
       register port's read path fell to -2.19 after the trial route

Each region answered its own group, and each moved a unit that it did not
hold. The scheduler drives every RAM port as well as the lanes, so a box for
it pulls one side away from the other, and the gain table and the detector
compete for the west column. Run 34 therefore stays without these regions.
Lane regions along the channels were not tried again here. On run 06, fences for
the lanes and the FFT left 33,415 and 15,840 gcell edges of the trial route
short of tracks.

Not run
-------

* The rebuilt trial T6 is a reconstruction. The earlier trial's layout and
  script were not kept, so its own markers could not be read.
* Sign-off read runs 34 to 36 with the slack, electrical, placement and
  routing checks only. No GDS was written, and the other checks of a whole
  run (DRC, LVS, equivalence, power and the rest) were not run on them.
* Run 33's layout was not read by sign-off.
* Trials P1 to P6 were judged at placement and the trial route only.
* The capture registers can move after placement, when later repair upsizes
  them. The farthest reached 39.6 µm on run 35 against the 40 µm limit, and
  the check runs on the placed layout only in ``make floorplan-check``.
