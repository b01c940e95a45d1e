# dme_pim

`dme_pim` removes DME pulse-pair interference from the sixteen reverse-link
streams (eight channels on two antennas) of an LDACS ground-station receiver.
A pulse detector finds X- and Y-mode pulse pairs in the 625 kS/s samples, a
blanking stage cleans the time samples, a shared 64-point FFT converts them,
and four bin lanes run four decide, re-estimate and cancel iterations per
symbol against the channel estimates before the cleaned bins leave with a
reliability byte. It is one flat block in sky130hd at 108 MHz with eleven
SRAM macros, in two revisions: `dme_pim`, and `dme_pim_eco`, made from its
routed database by a top-level I/O ECO that tightens the sample input and
cleaned-bin output budgets to 4.63 ns and moves the bin port to the north
edge.

![Routed layout](doc/layout.png)

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 132
(`runs/runs.rst`).

## Releases

| release | commit | layouts | what changed |
|---|---|---|---|
| 1.3 | `b7eeab5` | runs 132 (`dme_pim`) and 133 (`dme_pim_eco`), signed off | pair spectra take the signed bin frequency, so a pulse half-way between two samples is cancelled; the loop-fill assertion judges no fill across a core reset; the final timing and the landing gate cover both modes at both corners; mending and skew stages on the routed database; the ECO signs off against its own limits |
| 1.2, not completed | `6fd6f87` | runs 99 (`dme_pim`) and 100 (`dme_pim_eco`), signed off; 120 (`dme_pim_mfix`) and 121 (`dme_pim_eco_mfix`), not signed off | spare cells in the base layers, and the revision 2 function made in metal alone |
| 1.1 | `58e9030` | runs 94 (`dme_pim`) and 95 (`dme_pim_eco`) | the clock network rebuilt for power and area, the hand-off views committed |
| 1.0 | `f2eab10` | runs 67 (`dme_pim`) and 68 (`dme_pim_eco`) | first signed-off release |

Releases 1.0 to 1.2 remove none of a DME pulse that lies half-way between two
samples, and one pulse of every real pair does (run record 32). To rebuild a
release, check out its commit and run `make signoff`. The base revisions of
release 1.2 were built by the flow at `989b2ff`, and every commit up to
`6fd6f87` rebuilds them byte for byte (run record 31).
[doc/releases.rst](doc/releases.rst) lists each release's changes and runs.

## Targets and results

Figures for release 1.3 come from the whole sign-off of run 132
(`signoff run signoff/dme_pim.toml -j 4 --record`) and of run 133, the ECO
made from run 132 by `make eco`, and those for release 1.2's base revisions
from runs 99 and 100 (run record 31). Port slacks marked "flow" come from the
ECO stage's own timing. Slack is at the slow corner ss 100 C 1.60 V with
maximum RC for setup and at ff -40 C 1.95 V with minimum RC for hold, with 5%
OCV. Paths that touch an SRAM use its typical-only view with a 10% derate, so
their figures are estimates, as are the macros' power and IR drop.

| target | limit | 1.3 `dme_pim` (run 132) | 1.3 `dme_pim_eco` (run 133) | 1.2 `dme_pim` (run 99) | 1.2 `dme_pim_eco` (run 100) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks, frozen among them, against the ECO's own limits | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| function | revision 1, pair spectra with the signed bin frequency from 1.3 | revision 1, mended pair spectra | revision 1, mended pair spectra | revision 1 | revision 1 |
| core clock | 108 MHz (9.259 ns) | setup +0.021 ns at ss on `pulse_det.metric_x[0][17]`, whose clock the skew stage pads | setup +0.021 ns at ss, the same end | setup +0.045 ns at ss | +0.045 ns |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty; +0.020 ns aimed | +0.055 ns (ff, both modes) | +0.055 ns (ff, both modes) | +0.062 ns | +0.062 ns |
| sample inputs | 3.70 ns base, 4.63 ns ECO | +0.643 ns (flow) | +0.343 ns at 4.63 ns (flow) | +0.975 ns | +0.527 ns at 4.63 ns (flow) |
| cleaned-bin outputs | 3.70 ns base, 4.63 ns ECO | +1.182 ns (flow) | +0.238 ns at 4.63 ns (sign-off's output setup), +0.313 ns (flow) | +1.172 ns | +0.354 ns at 4.63 ns (flow) |
| estimate port, register port | 4.17 ns, 16 ns | met (sign-off's slack check) | met (sign-off's slack check) | met (+0.887 ns, +15.5 ns) | met (unchanged) |
| bin pins | east (base), north in the same order (ECO) | east | north, order held by the floorplan check | east | north, order held by the floorplan check |
| cells added or moved | 3% (ECO) |  | 0 added, 0 moved, 1 resized (0.001%) |  | 0 added, 0 moved, 1 resized (0.001%) |
| equivalence | to the RTL (base), to the frozen netlist (ECO) | proved by the project's job and sign-off's equiv check | proved by sign-off's equiv check; the project's job too |  | proved by the project's job and sign-off's equiv check |
| slew and capacitance | Liberty and 0.75 ns | no pin over (sign-off's electrical check) | no pin over (sign-off's electrical check) | no pin over | no pin over |
| spare cells | about 1% of the cell area, every register within the plan's reach of 300 µm | 1,943 in 67 clusters, 1.10%, worst register 279.4 µm | same cells | 1,885 in 65 clusters, 1.08%, worst register 282.3 µm | same cells |
| clock tree, project's own aims | core spread 0.45 ns ss, 0.25 ns ff; useful skew, port, SRAM and cfg_clk groups | all met: core 0.396 ns ss, 0.243 ns ff; the 2 padded registers 0.116 ns ss after the core (clock report) | same tree (frozen) | all met: core 0.336 ns ss, 0.216 ns ff (clock report) | same tree (frozen) |
| clock padding and leaf buffers | none | 1,715 `clkbuf_2` (288 at hubs, 451 at taps, 974 after routing, 2 by the skew stage), 2,327 `clkbuf_8` leaves | same tree | 920 `clkbuf_2` (313 at hubs, 231 at taps, 376 after routing), 2,333 `clkbuf_8` leaves | same tree |
| power, workload | at most 275 mW | 272.8 mW (67.2 mW in the macros; estimates) | 272.8 mW | 273.0 mW (67.2 mW in the macros; estimates) | 273.0 mW |
| clock network power (sign-off's clock group) | at most 68 mW | 63.9 mW | 63.9 mW | 63.9 mW | 63.9 mW |
| standard-cell utilization of the free core area | 58% at the floorplan, at most 68.0% routed (plan) | 67.89% routed (floorplan check, 134,645 placed cells); west column 82.2% | same cells | 67.03% routed (floorplan check, 132,044 placed cells) | 67.03% (ECO floorplan check) |
| static IR drop | 3% a rail | 0.147% (2.65 mV on VDD) | 0.147% | 0.148% (2.67 mV on VDD) | 0.148% |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | same RTL | 12,536 cycles | same RTL |
| line and branch coverage | 90% | 100% and 99.8% | same RTL | 100% and 99.8% | same RTL |
| mutants caught | 85% of 30, 70% of 20 | 90% and 80% | same RTL | 93.3% and 80% | same RTL |
| sign-off RTL check | pass | pass (1,468 of 74,810 compare points on random cycles) | pass (1,468 of 74,810 compare points on random cycles) | pass | pass |
| outline | at most 5,420,000 µm², 1.295 to 1.305 : 1 | 2,644.5 x 2,034.6 µm (5,380,500 µm², 1.2998) | same | 2,644.5 x 2,034.6 µm (5,380,500 µm², 1.2998) | same |
| DRC and LVS | clean | clean | clean | clean | clean |
| SRAM read capture registers | within 40 µm of their dout pins | at most 19.7 µm | same cells | at most 31.5 µm | at most 31.5 µm |
| sign-off run | fits the machine | 40.0 GiB peak, 73.9 min on 4 cores | 43.7 GiB peak, 71.6 min on 4 cores | 41.2 GiB peak, 47 min on 4 cores | 42.7 GiB peak, 53 min on 4 cores |

## Status

Release 1.3's layouts are **signed off**: run 132 (`dme_pim`) gives SIGNOFF
PASS with 30 checks passed, and run 133 (`dme_pim_eco`, the ECO made from
it) SIGNOFF PASS with 31, frozen among them, against the ECO's own limits,
which hold the sample inputs and the cleaned-bin outputs to 4.63 ns (run
record 34). Each whole run took 4 cores (40.0 GiB and 73.9 minutes,
43.7 GiB and 71.6 minutes) and recorded its figures in `runs/signoff.csv`.
`signoff run --release` then passed on both (31 and 32 checks, the record
among them; 41.4 GiB in 68.4 minutes, and against the ECO's own limits
41.9 GiB in 66.7 minutes), so release 1.3 meets the command's release bars.

The mended RTL changed the placement, and the route stage then left six
shorts, five antenna violations and eight pins over the slew limit around the
top-left corner of `u_est_ram1`, where the west column meets the channel above
the macro and the router found more nets than tracks. A mending stage on the
routed database (`flow/mend.tcl`) moves the cells around each marker out,
buffers the kept `scan_mode` port buffer's net, repairs slew, setup and hold
and sizes on sign-off's extraction. It left no marker, antenna violation or
pin over a limit, and one `pulse_det` adder end, `near[3][1]` to
`metric_x[0][17]`, at -0.138 ns (run 125, run record 32). The skew stage
(`flow/skew.tcl`) then gives that end's capture register, and one other
register within 0.05 ns, a padding buffer on its own clock pin, since the
paths they start had over 5 ns to spare, and brings shift-mode hold at ff to
its margin with one hold buffer. Run 132's final stage reads +0.020 ns of
setup at ss and +0.055 ns of hold at ff in both modes (run record 33).

The flow gate passes on run 132 and reads setup and hold in both modes at
both corners. `make signoff` then ran `make -k checks eco-checks`, in which
each of the project's own checks passed and failed on its bad input: the
four-state reset check, the scan shift (8 chains), the clock report
(core spread 0.396 ns at ss and 0.243 ns at ff, the two padded registers
0.116 ns after the core at ss), the spare reach (279.4 µm), `make eco-pins`
(+0.242 ns), the floorplan checks, the ECO's equivalence and its timing
gate; `make -k eco-checks` passed again with the ECO's own limits. CI
(`.ci/run` with an empty HOME) passed on a clean clone of `b7eeab5`, the
release commit, in 4,832 s, and its flow rebuilt run 132's final DEF and
netlist byte for byte. Its flow step holds the 31-minute route stage and the 23-minute mending stage,
so CI runs past its 30-minute aim even with the flow started beside the
simulation steps.

Release 1.2's base revisions (runs 99 and 100 at `6fd6f87`) were signed off,
and its metal-fixed revisions (runs 120 and 121) were not; release 1.2 was
not completed. Release 1.1 (runs 94 and 95 at `58e9030`) and release 1.0
(runs 67 and 68 at `f2eab10`) were signed off by one `make signoff` each and
passed `signoff run --release`. None of them cancels a pulse that lies
half-way between two samples.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it. Release
1.2 adds the revision 2 function under the define `PIM_REVISION_2`
(`6231595`, design review row F1). Release 1.3 changes `bin_lane` for the pair
spectra's sign above bin 32 (`2e531c6`: the signed bin frequency) and for the
loop-fill check across a core reset (`eef248b`: `a_loop_fill`, which holds no
logic; the synthesized netlist is unchanged by it).

Weaknesses found and not yet answered:

- The west column stays crowded beside `u_est_ram1`: on the finished layout
  it holds 82.2% of its free area (80.1% on run 99) and the core 67.89%
  against the 68.0% ceiling; the floorplan check allows 80% at placement and
  only reports the finished figure. The `pulse_det` adder end that the crowding
  lengthened, `metric_x[0][17]`, meets setup only through the skew stage's
  later clock, with +0.020 ns at ss on run 132.
- The skew stage counts each padding buffer at 0.24 ns at ss and judges the
  padded register's own paths before routing, at the slack they had. One pad
  brought `metric_x[0][17]` 0.158 ns, and the final stage and sign-off read
  the result; no step iterates on it.
- The mending stage moves the movable cells within 6 µm of each router
  marker that the route stage left. It cleared run 122's six shorts, but
  which cells move, and so the layout, follows from where the markers fall.
  On the stray-cell trials, run 129's first reroute left 10 markers where run
  127's left 1 after the same three moves, which was not traced; run 125's
  stage gave the same figures on each of its reruns.
- The route stage's last hold repair reads OpenROAD's extraction of the
  routed layout, and the mending stage sizes on it, so the final figures agree
  with sign-off's only as far as that extraction does. The routed repair
  reads the router's own extraction, which read run 125's last end at
  -0.387 ns where OpenROAD's read -0.161 ns (run record 32).
- The route stage's surplus hold step resizes the delay cells behind the
  input ports itself. On run 122 it resized the one behind `scan_in[3]`
  (setup -0.088 to +0.232 ns).
- `read_final_extraction` stands in both the mending stage's script and the
  shared file that the skew stage sources, because moving it out of
  `flow/mend.tcl` reruns that 23-minute stage; it moves when the stage next
  changes.
- The flow gate's setup and hold figures include the output-port checks,
  which sign-off names `output_setup` and `output_hold`, so a pending row
  keyed by those names would not cover an output miss in the gate.
- The ECO's own router and antenna counts are judged by sign-off alone, not
  by a check of the project's.
- Clock insertion is 5.48 ns mean at ss over every `clk` register on run
  132, by sign-off's figure (2.00 ns at ff; 5.21 and 1.91 ns on run 99),
  against the 2.5 ns first planned. The root and the hubs add a stage, and
  the farthest taps set it. With 5% OCV on the part below the common trunk,
  the `metric_x[0][17]` end's capture clock read 0.6 ns earlier than its
  launch on run 125, which the skew stage's pad now offsets.
- The route stage's repairs vary widely with small changes: the setup repair
  on global routes inserted 3,373 buffers on one trial and none on the next,
  three trials (90 to 92) ended with the scan enable tree over the slew limit,
  and the one-gate change of the pair-spectrum mend turned run 99's clean
  route into run 122's shorts and misses.
- Sign-off's RTL check proves 73,342 of the 74,810 compare points on run 132
  and rests the other 1,468, the lanes' partial products among them, on
  20,000 random cycles; the project's equivalence job proves the whole netlist.
- Placement's own timing was -1.44 ns before its setup repair on run 122,
  and the placement regions tried for the worst groups on earlier runs made
  other units worse (run record 23).
- The routed repair reads the router's own extraction, which reads long nets
  lighter than sign-off's, so the route stage keeps margins (0.65 ns of slew
  on the scan enable tree against the 0.75 ns limit) and the flow's final
  timing reads sign-off's extraction (run record 20).
- Seven mutants of sign-off's draw survive on the merged bench (27 of 30 and
  16 of 20 caught, against bars of 26 and 14), one of them undecided where an
  earlier run proved it equivalent. None can be shown at a port, and the test
  plan gives each one's reason; two of the reasons rest on where the lanes'
  holds begin, which the hold step of CI checks at four lanes only.
- In the four-state simulator the `registers` run prints BENCH PASS but fails
  `pulse_det`'s assertion "two peaks of one mode on one sample" four times,
  on hit flags that are unknown, at both revisions and at `6fd6f87`. Whether
  the unknown can reach an output has not been shown (test plan).
- The fill reset check (`make fill-reset`) places one reset, at four lanes,
  by internal signals, outside sign-off's bench, so coverage and mutants do
  not count it. `a_loop_fill` relies on the core reset being released on a
  `clk` edge, which holds inside the block.
- DRC and LVS treat the SRAM macros as the kit's black boxes, and sign-off's
  DRC does not check density.
- The reach check counts a cluster as complete by its content, whatever its
  spread: legalization scattered cluster 57 over 700 x 370 µm on run 99.
- The spare cells' reach of 300 µm was planned for a fix that adds a few
  tenths of a ns. Release 1.2's fix merged into ends with less slack, and its
  fixed revisions missed setup by up to 0.682 ns (design review, rows M1 and
  M2; run record 30).
- A whole sign-off takes 40 to 43 GiB on 4 cores (run 132: 40.0 GiB in
  73.9 minutes), most of it the rtl check's RTL reader, so it fits the
  project's 48 GiB machine only with nothing else running.
- CI's flow step includes the 31-minute route stage, the 23-minute mending
  stage and the skew stage, so CI runs well past its 30-minute aim: the
  landing CI of the mending stage took 4,943 s.
- Commit `30f3dca` changes `tools/README.rst` together with the test plan,
  where the customer's tool paragraph asks for commits of their own.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest, on the sky130A PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, the mending stage and the skew stage on the routed database, GDS and the equivalence check, each stage rerun only when its inputs' content changes |
| `make ci` | the landing checks; this is the test command that CI runs |
| `make signoff` | everything above, the ECO revision and the views, the whole sign-off run of each revision, one after the other, and the project's own checks (`SIGNOFF_FLAGS=--record` writes the revisions' figures to `runs/signoff.csv`); each run uses the 4 cores that `SIGNOFF_JOBS_base` and `SIGNOFF_JOBS_eco` give, and each leaves its wall time and peak memory in `build/signoff_memory/NAME.json`; a run needs the machine to itself (about 41 of 48 GiB) |
| `make checks` | the four-state reset check, the scan shift simulation, the clock report, the flow gate (routing faults, limits, and setup and hold in both modes at both corners), the ECO pin check and the floorplan check, each with the bad input it must fail on |
| `make lane`, `make unit` | the lane-level test and the unit tests of the estimate and register ports at their fixed seeds, each with the broken copies it must fail on |
| `make revision-runs revision-runs-bad` | the testbench's reliability and identity runs on the RTL, and the same runs failing under the other revision's testbench; `REVISION=2` gives these, the four-state check of the RTL, the lane and unit tests, the hold watch and the fill reset check the revision 2 function |
| `make fill-reset fill-reset-bad` | the testbench with a core reset in a turn's loop fill, which must pass, and the same run with the unmended loop-fill assertion bound into every lane, which must fail in each |
| `make synth-mfix`, `make equivalence-synth-mfix` | synthesis of revision 2 (the RTL with the defines of `design_mfix.json`) in `build/synth_mfix`, and its proof against that RTL with the broken copy it must fail on; `make equivalence-rev1-mfix` shows the revision 1 netlist failing the same job |
| `make eco-pins` | the distance from each bin output register to its ECO pin, against the ECO's output budget |
| `make views` | the hand-off views of each revision in `build/views/NAME` (GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner, SDC per mode), checked against the revision's DEF; `make views-base` and `make views-eco` build one revision, and `make views-check-bad` shows the check failing on damaged copies |
| `make release-views` | copies each revision's LEF, Liberty and SDC from `build/views` into the committed `views/` folder for a release (`RELEASE=1.3 RELEASE_RUN_base=132 RELEASE_RUN_eco=133`; `RELEASE_UNSIGNED` names revisions that are not signed off); sign-off compares the committed views with the ones just built |
| `make clock-parts` | the clock network's power by part and its latest taps' paths, from a sign-off folder (`SIGNOFF_DIR`) and the tree stage's tap report |
| `make eco` | the ECO revision from the base's routed database: pins moved north, port paths resized, routed, with its netlists, SPEF and GDS in `build/eco/` |
| `make eco-checks` | the ECO's equivalence to the frozen netlist, its floorplan check and its timing gate (setup and hold in both modes at both corners, on the ECO's own extraction), each with the bad input it must fail on |
| `make mfix`, `make mfix-checks` | at `6fd6f87` only: the metal-fixed revisions of release 1.2 from runs 99 and 100, and their checks (run record 30); the scripts (`eco/mfix.mk`, `eco/mfix.tcl`, `eco/mfix_timing.tcl`, `scripts/mask_layers.py`) stay in the tree, but the Makefile no longer includes them, since their patch applies to run 99's base |

Build results go to `build/`, which is never committed. The hand-off views of
release 1.3 (runs 132 and 133) are committed in `views/`; those of earlier
releases stand at their commits. Sign-off can read a kept copy of a layout
with `-D build=FOLDER`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [doc/test_plan.rst](doc/test_plan.rst): the testbenches, their runs in CI and the surviving mutants
- [doc/releases.rst](doc/releases.rst): the releases, their commits, runs and changes
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
