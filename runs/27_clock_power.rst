Runs 69 to 95: the clock network's power and release 1.1
=========================================================

Release 1.0 (runs 67 and 68) took 80.65 mW of its 289.6 mW in the clock
group, and its routed cells took 67.90% of the free core area. The measured
parts (the plan, section Measured clock network, run 67) put 16.0 mW in 1,677
padding buffers, 42.5 mW in 1,605 ``clkbuf_16`` leaves that drive 15 pins on
average, and 11.8 mW in the tree builder's ``clkbuf_16`` buffers. Runs 69 to
93 are trials, each from run 67's placement in a build folder of its own:
tree-stage trials judged by a power estimate and the tree stage's report,
and routed trials judged by the floorplan check, the flow's final timing on
sign-off's extraction and its limits. Runs 94 and 95 are the layouts that
``make signoff`` built for release 1.1.

Structure
---------

The candidates and their tree-stage figures are in the plan, section Clock
structure of release 1.1. Candidate A (gates at a root at the corridor crossing
nearest the register mass, hubs along the corridors, padding ahead of each hub)
was taken over candidate B (one branch, a copy of the gate at each gated tap),
which was 1.3 mW lower in the estimate but 0.29 ns later and 0.30 ns further
from setup closure after the tree stage's repair.

Tree-stage trials that stopped:

* 71 (``clkbuf_8`` tree roots) and 72 (``clkbuf_4`` leaves) stopped in the
  capture strip step: ``no room for the registers of capture strip
  capture_u_sym_ram0``. The repair after the tree had made all 32 of the
  strip's registers ``sedfxtp_4``, which do not fit beside the macro. The step
  now takes the widest register back a size until they fit (trial run 79 took
  32 registers to ``sedfxtp_2`` and two to ``sedfxtp_1``, and their paths were
  mended later).
* 74 stopped at its first attempt, because padding could not go ahead of a
  gate copy under dont_touch (``RSZ-3017``).
* 77 (cluster diameter 140 µm) stopped in the SRAM pin step, because a tap
  with a single cluster had no buffer named as a leaf. The step now takes any
  buffer that drives registers as a leaf.

Routed trials
-------------

=========  ==============================================  ===========  ========  =======  ========
trial run  change                                          utilization  setup ss  hold ff  limits
=========  ==============================================  ===========  ========  =======  ========
80         candidate A, ``clkbuf_8`` leaves                67.40%       +0.152    -0.022   met
82         80, 0.11 ns of hold uncertainty at the SRAMs    67.39%       +0.163    +0.013   1 pin
           in the route stage
84         82, setup repair on global routes by sizing     67.16%       +0.044    -0.024   met
           first
85         84, hold mended on the final extraction         67.16%       +0.044    +0.060   met
86         85 with ``clkbuf_8`` hubs and ``clkbuf_1``      67.38%       +0.058    +0.061   1 pin
           padding
89         85 with ``clkbuf_4`` leaves                     67.44%       +0.049    +0.060   met
90         89, hubs driving their taps' trunks unbuffered  66.89%       +0.086    +0.060   204 pins
91         85, one routed balance round, 0.08 ns hold      67.08%       +0.101    +0.061   185 pins
           margin after the tree
92         85, taps on 240 µm squares of up to 400         66.53%       -0.139    +0.062   159 pins
93         85 as released (no SRAM hold uncertainty)       66.88%       +0.097    +0.057   met
=========  ==============================================  ===========  ========  =======  ========

Setup and hold are the flow's final timing on sign-off's extraction, each
corner alone, and limits its count of pins over the slew or capacitance
limit. Trial runs 87 and 88 (``clkbuf_1`` padding with and without buffered
hubs) were stopped after their tree stage, where the weaker padding took 667
and 648 tap padding buffers against 294 and the latest tap 0.33 ns later.

**Setup repair on global routes.** On trial run 80 the repair on global routes
took back its first sizing pass and inserted 3,373 buffers (0.8% of the free
core area) for 204 ends, the register port's read data and the gain table
first among them. Asked to size first, it reached +0.07 ns by sizing and
rebuilding logic, and buffered nothing (trial run 84).

**Hold on the final extraction.** On trial runs 80 and 84 the path from
``ew_addr[2]`` to ``u_est_ram3``'s address met hold by 0.16 ns in the route
stage and missed by 0.02 ns on the final extraction. Timed in the route
stage's own session with 0.11 ns of hold uncertainty on the SRAM clock pins,
the same path read +0.098 ns with an arrival 0.27 ns later than the final
extraction's. The uncertainty of trial run 82 therefore could not reach it.
The route stage now ends by extracting its routed DEF with OpenROAD as the
final step does, reading that into its session, and putting delay cells ahead
of each end under 0.06 ns (trial run 85: 14 ends, 14 cells, hold -0.024 to
+0.060 ns).

**Slew on the scan enable tree.** Trial runs 90 to 92 ended with 159 to 204
pins of the scan enable tree over the 0.75 ns slew limit (up to 1.88 ns).
The tree's mending rounds inserted about 90 buffers each and were taken back
each time. Their causes were not traced, and none of their changes was kept.

Release 1.1
-----------

``make signoff SIGNOFF_FLAGS=--record`` at ``58e9030`` built run 94, whose
final DEF is trial run 93's byte for byte, and the ECO revision run 95 from it,
and ran the whole sign-off of each and the project's own checks.

.. code-block:: text

   SIGNOFF PASS dme_pim: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS dme_pim_eco: 31 passed; not applicable: levels, faults, record
   setup/func/ss_100C_1v60 0.097827 ns (at least 0), scan_in[1] to u_smp_in.entry_stream[1][0]$_DFFE_PP_/SCD
   hold/func/ff_n40C_1v95 0.057295 ns (at least 0), u_pulse_det.energy_chain[105][2]$_DFF_P_/Q to u_pulse_det.sum_hh[13]$_DFF_P_/SCD
   total 273.7 mW on the run test=workload, mode func, corner tt_025C_1v80
   drop/VDD 0.1485 % (at most 3), 2.67 mV at clkbuf_trunk_root_0 (999.58, 5.44)

==============================================  ====================  ====================
figure (``dme_pim``)                            release 1.0 (run 67)  release 1.1 (run 94)
==============================================  ====================  ====================
power at the workload                           289.6 mW              273.7 mW
clock group                                     80.65 mW              63.87 mW
sequential group                                98.09 mW              98.06 mW
combinational group                             43.69 mW              44.55 mW
standard-cell utilization, routed               67.90%                66.88%
cell area                                       1,529,825 µm²         1,506,338 µm²
placed cells                                    131,205               130,594
setup at ss                                     +0.112 ns             +0.098 ns
hold at ff                                      +0.020 ns             +0.057 ns
core insertion, mean, ss and ff                 5.07 and 1.87 ns      5.35 and 1.96 ns
core spread, ss and ff (clock report)           0.292 and 0.222 ns    0.306 and 0.229 ns
padding buffers, tree stage and routed          1,286 and 391         613 and 508
                                                ``clkbuf_8``          ``clkbuf_2``
leaf buffers                                    1,605 ``clkbuf_16``   2,293 ``clkbuf_8``
hold buffers and input delay cells              1,760 and 510         1,710 and 473
static IR drop, VDD                             0.190%                0.149%
==============================================  ====================  ====================

The clock power table by part of each run is generated by ``make
clock-parts`` (``run67/clock_parts.txt``, ``run94/clock_parts.txt``), with
the latest taps' paths and the taps' spread before padding beside it
(``run67/clock_path.txt``, ``run94/clock_path.txt``). The plan's section Clock
structure of release 1.1 compares the two tables part by part.

The ECO revision, run 95, was made by ``make eco`` from run 94 with the same
rules as release 1.0's. With the bin pins moved north, ``bin_ready`` kept only
+0.048 ns of its 3.70 ns budget, and the ECO resized its delay cell
``input434`` (``dlygate4sd2_1`` to ``clkbuf_4``) to +0.330 ns. It added, moved
or removed no cell (0.001% of the base's 130,594 placed cells). Its ports in
the flow's timing: ``smp_*`` +0.609 ns and ``bin_*`` +0.343 ns at 4.63 ns.
Sign-off's frozen check found no change to the ports, logic, clock tree,
outline or placement, and its equiv check and the project's equivalence job
proved the netlist equal to the frozen one.

``make -k checks eco-checks``, run by the same ``make signoff``, passed every
check and saw each fail on its bad input: the reset check, the scan shift
simulation (8 chains of 3,101 flops), the clock report (core spread 0.306 ns
at ss and 0.229 ns at ff, every group inside its aim), the flow gate,
``make eco-pins`` (+0.229 ns), both floorplan checks (66.88%, capture
registers within 29.0 µm), the ECO's equivalence and the ECO's budgets.

``signoff run --release`` on runs 94 and 95 at ``b6bb689``, whose flow,
constraints and configurations are those of ``58e9030``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dme_pim: 31 passed; not applicable: frozen, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dme_pim_eco: 32 passed; not applicable: levels, faults

CI (``.ci/run`` on a clean clone of ``130e0b4`` with an empty HOME): 12 passed,
0 failed, in 1,020 s, and its flow rebuilt run 94's final DEF byte for byte.

Not run for this record: a trace of the scan enable tree's slew on trial runs
90 to 92, and a routed build of candidate B.
