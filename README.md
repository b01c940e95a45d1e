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

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 99
(`runs/runs.rst`).

## Releases

| release | commit | layouts | what changed |
|---|---|---|---|
| 1.2, in progress | main, from `8407ba4` on | runs 99 (`dme_pim`), 100 (`dme_pim_eco`), 120 (`dme_pim_mfix`) and 121 (`dme_pim_eco_mfix`) | spare cells in the base layers, and the revision 2 function made in metal alone; the fixed revisions are not signed off |
| 1.1 | `58e9030` | runs 94 (`dme_pim`) and 95 (`dme_pim_eco`) | the clock network rebuilt for power and area, the hand-off views committed |
| 1.0 | `f2eab10` | runs 67 (`dme_pim`) and 68 (`dme_pim_eco`) | first signed-off release |

To rebuild a release, check out its commit and run `make signoff`. The base
revisions of release 1.2 were built by the flow at `989b2ff` and signed off at
`8407ba4` and later, and every later commit rebuilds them byte for byte (run
record 31). [doc/releases.rst](doc/releases.rst) lists each release's changes
and runs.

## Targets and results

Figures for release 1.2 come from the whole sign-off of run 99
(`signoff run signoff/dme_pim.toml -j 4 --record`) and of run 100, the ECO
made from run 99 by `make eco`, and for its fixed revisions from runs 120 and
121 (`make mfix` and its own timing, with sign-off's checks run one group at a
time, run record 30). Those for release 1.1 come from runs 94 and 95 (run record 27). Slack is
at the slow corner ss 100 C 1.60 V with maximum RC for setup and at ff -40 C
1.95 V with minimum RC for hold, with 5% OCV. Paths that touch an SRAM use
its typical-only view with a 10% derate, so their figures are estimates, as
are the macros' power and IR drop.

| target | limit | 1.2 `dme_pim` (run 99) | 1.2 `dme_pim_eco` (run 100) | 1.2 `dme_pim_mfix`, `dme_pim_eco_mfix` (runs 120, 121) | 1.1 `dme_pim` (run 94) | 1.1 `dme_pim_eco` (run 95) |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | not run whole; equiv and frozen pass (run 120), DRC and LVS passed on runs 116 and 117 | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |
| function | revision 1 on the base revisions, revision 2 on the fixed ones | revision 1 | revision 1 | revision 2, proved against its RTL | revision 1 | revision 1 |
| core clock | 108 MHz (9.259 ns) | setup +0.045 ns at ss | +0.045 ns | -0.682 ns on lanes 1 to 3's `out_word[24]` (flow's timing) | +0.098 ns | +0.098 ns |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty; +0.020 ns aimed | +0.062 ns | +0.062 ns | +0.062 ns (flow) | +0.057 ns | +0.057 ns |
| sample inputs | 3.70 ns base, 4.63 ns ECO | +0.975 ns | +0.527 ns at 4.63 ns (flow) | unchanged by the patch | +1.661 ns | +0.609 ns at 4.63 ns (flow) |
| cleaned-bin outputs | 3.70 ns base, 4.63 ns ECO | +1.172 ns | +0.354 ns at 4.63 ns (flow) | unchanged by the patch | +1.181 ns | +0.343 ns at 4.63 ns (flow) |
| estimate port, register port | 4.17 ns, 16 ns | met (+0.887 ns, +15.5 ns) | met (unchanged) | unchanged | met (+0.805 ns, +15.2 ns) | met |
| bin pins | east (base), north in the same order (ECO) | east | north, order held by the floorplan check | as their base | east | north |
| cells added or moved | 3% (ECO); none (fix) | | 0 added, 0 moved, 1 resized (0.001%) | 0 added, removed, moved or resized; 35 spares reconnected, 127 nets rerouted | | 0 added, 0 moved, 1 resized |
| equivalence | to the frozen netlist (ECO), to revision 2 (fix) | | proved by the project's job and sign-off's equiv check | proved by the project's job and sign-off's equiv check | | proved |
| slew and capacitance | Liberty and 0.75 ns | no pin over | no pin over | 37 logic pins over the slew limit at ss on nets the patch drives or loads (flow's timing) | no pin over | no pin over |
| spare cells | about 1% of the cell area, every register within the plan's reach of 300 µm | 1,885 in 65 clusters, 1.08%, worst register 282.3 µm | same cells | 35 used | none | none |
| clock tree, project's own aims | core spread 0.45 ns ss, 0.25 ns ff; port, SRAM and cfg_clk groups | all met: core 0.336 ns ss, 0.216 ns ff (clock report) | same tree (frozen) | same tree (frozen) | all met: core 0.306 ns ss, 0.229 ns ff | same tree |
| clock padding and leaf buffers | none | 920 `clkbuf_2` (313 at hubs, 231 at taps, 376 after routing), 2,333 `clkbuf_8` leaves | same tree | same tree | 1,121 `clkbuf_2`, 2,293 `clkbuf_8` leaves | same tree |
| power, workload | at most 275 mW | 273.0 mW (67.2 mW in the macros; estimates) | 273.0 mW | not measured | 273.7 mW | 273.7 mW |
| clock network power (sign-off's clock group) | at most 68 mW | 63.9 mW | 63.9 mW | not measured | 63.9 mW | 63.9 mW |
| standard-cell utilization of the free core area | 58% at the floorplan, at most 68.0% routed (plan) | 67.03% routed (floorplan check, 132,044 placed cells) | 67.03% (ECO floorplan check) | same cells | 66.88% | 66.88% |
| static IR drop | 3% a rail | 0.148% (2.67 mV on VDD) | 0.148% | not measured | 0.149% | 0.149% |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | same RTL | same pipeline | 12,536 cycles | same RTL |
| line and branch coverage | 90% | 100% and 99.8% | same RTL | 100% and 99.8% at revision 2 (`--only design,bench,coverage,mutants`) | pass | same RTL |
| mutants caught | 85% of 30, 70% of 20 | 93.3% and 80% | same RTL | 93.3% and 80% at revision 2 (same run) | 90% and 80% | same RTL |
| sign-off RTL check | pass | pass | pass | not run | pass | pass |
| outline | at most 5,420,000 µm², 1.295 to 1.305 : 1 | 2,644.5 x 2,034.6 µm (5,380,500 µm², 1.2998) | same | same | same | same |
| DRC and LVS | clean | clean | clean | clean on runs 116 and 117 (`--only drc,lvs`), not run on 120 and 121 | clean | clean |
| SRAM read capture registers | within 40 µm of their dout pins | at most 31.5 µm | at most 31.5 µm | same cells | at most 29.0 µm | at most 29.0 µm |
| sign-off run | fits the machine | 41.2 GiB peak, 47 min on 4 cores | 42.7 GiB peak, 53 min on 4 cores | not run | | |

## Status

The base revisions of release 1.2 pass. Run 99's whole sign-off gives
SIGNOFF PASS with 30 checks passed, and run 100, the ECO revision made from
it, SIGNOFF PASS with 31 checks passed, each on 4 cores with its figures
recorded in `runs/signoff.csv`. `make -k checks eco-checks` on the same
layouts passed every one of the project's own checks and failed each on its
bad input, the spare-cell reach among them (worst register 282.3 µm from a
complete cluster, against 300 µm). CI on clean clones of `8407ba4` and
`d50a4af` passed and rebuilt run 99's final DEF byte for byte.

The metal-fixed revisions `dme_pim_mfix` and `dme_pim_eco_mfix` (runs 120
and 121, from runs 99 and 100) are **not signed off**. `make mfix` makes them
with 35 spare cells and no cell added, removed, moved or resized, only the 127
nets that the patch touches rerouted, and the project's equivalence job proves
both against the revision 2 RTL; sign-off's equiv and frozen checks pass on run
120. The revision field enters `read_data[9:8]` through their scan inputs, so
the read multiplexer's paths keep their base wiring and meet (+0.080 ns).
Setup at ss is still missed on lanes 1 to 3's `out_word[24]`, by up to
0.682 ns in the fixed layout's own timing, because their spare clusters stand
145 to 166 µm from the registers and the floor's two gates of drive 1 take
more than the base's slack there. 37 logic pins on nets that the patch drives
or loads are over the slew limit at ss (run record 30, `signoff/pending`).
Hold meets its 0.020 ns aim (+0.062 ns). Sign-off's DRC and LVS passed on the
first fixed layouts (runs 116 and 117) and have not run on runs 120 and 121.
No whole sign-off of either fixed revision has been run, and `make signoff`,
which now builds and signs off all four layouts, has not been run from a clean
checkout; release 1.2 is therefore not signed off, and release 1.1 stays the
signed-off release.

A `make signoff` from a clean checkout of `d21e385` ended SIGNOFF FAIL on a
machine of the project's size when the kernel stopped the rtl check's RTL
reader for memory. Each sign-off now runs on 4 cores: run 99's peaked at
41.2 GiB and run 100's at 42.7 GiB of the machine's 48 GiB, so a sign-off
needs the machine to itself. Two earlier attempts at run 100's sign-off, with
other jobs using 10 to 15 GiB beside it, were stopped the same way (run
record 31).

Release 1.1 (runs 94 and 95 at `58e9030`) and release 1.0 (runs 67 and 68 at
`f2eab10`) were signed off by one `make signoff` each and passed
`signoff run --release`.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it. Release
1.1 changes no RTL. Release 1.2 adds the revision 2 function under the define
`PIM_REVISION_2` (`6231595`), for the change of specification that the fixed
revisions carry (design review, row F1); without the define the synthesized
netlist is byte for byte release 1.1's.

Weaknesses found and not yet answered:

- The route stage's last hold repair reads OpenROAD's extraction of the routed
  layout, and the final figures agree with sign-off's only as far as that
  extraction does (run 99: +0.062 ns in both). The layout program's own
  extraction, which the other repairs use, read one SRAM address path
  0.18 ns slower than sign-off's (run record 27).
- The route stage's surplus hold step now resizes the delay cells behind the
  input ports itself. It was seen to act on run 67's tree-stage database
  (`scan_in[1]` from -0.143 to +0.172 ns), but on runs 94 and 99 no input
  path was short of its margin and it changed nothing: the scan inputs meet
  setup at +0.155 ns on run 99 with the delay cells that the tree stage sized
  within its 0.3 ns setup reserve.
- Sign-off binds the first `[[timing.port]]` entry that matches a port, which
  for the ECO's sample and bin ports is the locked 3.70 ns entry, so the
  project's own `make eco-budgets` holds them to 4.63 ns (a `tool:` row in
  `signoff/pending`, run record 21; tried again with `signoff` 1.6d in run
  records 25 to 27 and 31, with the same result).
- Core clock insertion is 5.21 ns mean at ss on run 99 (1.91 ns at ff;
  5.35 and 1.96 ns on run 94), against the 2.5 ns first planned. The
  root and the hubs add a stage, and the farthest taps (the lanes' branches to
  the north-east and the detector's to the north of the west column) set it.
- The route stage's repairs vary widely with small changes: the setup repair
  on global routes inserted 3,373 buffers on one trial and none on the next,
  and three trials (90 to 92) ended with 159 to 204 pins of the scan enable
  tree over the slew limit, whose cause was not traced (run record 27). It did
  not come back on runs 97 and 99, whose mending rounds took 189 such pins to
  none, so there was nothing to trace (run record 29).
- Sign-off's RTL check proves 23,223 of the RTL's 24,695 registers on run 99
  and rests the rest, the lanes' partial products and the detector's
  correlator halves among them, on 64 random runs of 20,000 cycles; the
  project's equivalence job proves the whole netlist.
- The routed layout's last misses are mended by scripted steps of the route
  stage (run records 24 to 26). On run 99 the tightest setup end is
  `cmd_gain[15]` at +0.045 ns, and the functional scan inputs keep +0.155 ns
  of their 6.5 ns budget.
- Placement's own timing is -1.66 ns before its setup repair (run 45, whose
  placement runs 48 to 67 keep), and the placement regions tried for the
  worst groups made other units worse (run record 23).
- The routed repair reads the router's own extraction, which reads long nets
  lighter than sign-off's, so the route stage keeps margins (0.65 ns of slew
  on the scan enable tree against the 0.75 ns limit) and the flow's final
  timing reads sign-off's extraction (run record 20).
- Four mutants of sign-off's draw in control logic survive on run 99 (80%
  against the bar of 70%), and two others were proved equivalent. None can be
  shown at a port, and the test plan gives each one's reason;
  two of the reasons rest on where the lanes' holds begin, which the hold
  step of CI checks at four lanes only.
- DRC and LVS treat the SRAM macros as the kit's black boxes, and sign-off's
  DRC does not check density.
- On the finished layouts the west column holds 80.1% of its free area (run
  99), just over the 80% that the floorplan check allows at placement (74.1%
  there), because the input
  ports' hold delay and the clock tree come after placement; the ECO
  revision's floorplan check reports the figure without holding it.
- The reach check counts a cluster as complete by its content, whatever its
  spread: legalization scattered cluster 57 over 700 x 370 µm on run 99. No
  register has cluster 57 as its nearest, so the reach does not rest on it,
  but a fix cannot use it as one group.
- The spare cells' reach of 300 µm was planned for a fix that adds a few
  tenths of a ns. The first known fix merges into ends that have less slack
  than that, so the fixed revisions miss setup on lanes 1 to 3 by up to
  0.682 ns (design
  review, rows M1 and M2; run record 30). A base laid out for a known fix
  needs a cluster beside each end that the fix changes.
- A whole sign-off takes 41 to 43 GiB on 4 cores, most of it the rtl check's
  RTL reader (24 to 31 GiB), so it fits the project's 48 GiB machine only
  with nothing else running. Two attempts at run 100's sign-off were stopped
  by the kernel for memory while other jobs ran beside them.
- Sign-off's frozen check reads `[frozen] layers` as the layers held
  unchanged, and counts the li1 pad of every new mcon via as an li1 change,
  so the fixed revisions hold via4 and met5 there and `make mfix-masks` shows
  that the li1 mask itself is unchanged (run record 30).

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest, on the sky130A PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the equivalence check, each stage rerun only when its inputs' content changes |
| `make ci` | the landing checks; this is the test command that CI runs |
| `make signoff` | everything above, the ECO revision and the views, the whole sign-off run of each revision, one after the other, and the project's own checks (`SIGNOFF_FLAGS=--record` writes the revisions' figures to `runs/signoff.csv`); all four revisions are built and signed off, each run on the 4 cores that `SIGNOFF_JOBS_base`, `SIGNOFF_JOBS_eco`, `SIGNOFF_JOBS_mfix` and `SIGNOFF_JOBS_eco_mfix` give, and each leaves its wall time and peak memory in `build/signoff_memory/NAME.json`; a run needs the machine to itself (about 41 of 48 GiB) |
| `make checks` | the four-state reset check, the scan shift simulation, the clock report, the flow gate (routing faults, limits, and setup and hold in both modes at both corners), the ECO pin check and the floorplan check, each with the bad input it must fail on |
| `make lane`, `make unit` | the lane-level test and the unit tests of the estimate and register ports at their fixed seeds, each with the broken copies it must fail on |
| `make revision-runs revision-runs-bad` | the testbench's reliability and identity runs on the RTL, and the same runs failing under the other revision's testbench; `REVISION=2` gives these, the four-state check of the RTL, the lane and unit tests and the hold watch the metal-fixed revisions' function |
| `make synth-mfix`, `make equivalence-synth-mfix` | synthesis of revision 2 (the RTL with the defines of `design_mfix.json`) in `build/synth_mfix`, and its proof against that RTL with the broken copy it must fail on; `make equivalence-rev1-mfix` shows the revision 1 netlist failing the same job |
| `make eco-pins` | the distance from each bin output register to its ECO pin, against the ECO's output budget |
| `make views` | the hand-off views of each revision in `build/views/NAME` (GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner, SDC per mode), checked against the revision's DEF; `make views-base`, `make views-eco`, `make views-mfix` and `make views-eco_mfix` build one revision, and `make views-check-bad` shows the check failing on damaged copies |
| `make release-views` | copies each revision's LEF, Liberty and SDC from `build/views` into the committed `views/` folder for a release (`RELEASE=1.2 RELEASE_RUN_base=99 RELEASE_RUN_eco=100 RELEASE_RUN_mfix=120 RELEASE_RUN_eco_mfix=121 RELEASE_UNSIGNED="dme_pim_mfix dme_pim_eco_mfix"`); sign-off compares the committed views with the ones just built |
| `make clock-parts` | the clock network's power by part and its latest taps' paths, from a sign-off folder (`SIGNOFF_DIR`) and the tree stage's tap report |
| `make eco` | the ECO revision from the base's routed database: pins moved north, port paths resized, routed, with its netlists, SPEF and GDS in `build/eco/` |
| `make eco-checks` | the ECO's equivalence to the frozen netlist, its port budgets, its floorplan check and its timing gate (setup and hold in both modes at both corners, on the ECO's own extraction), each with the bad input it must fail on |
| `make mfix` | the metal-fixed revisions `dme_pim_mfix` and `dme_pim_eco_mfix` from the routed databases of `dme_pim` and `dme_pim_eco`: the revision 2 patch on spare cells, only the touched nets routed again, each extracted and timed at ss and ff, with netlists, SPEF and GDS in `build/mfix/` and `build/eco_mfix/` (`make mfix-base` and `make mfix-eco` build one) |
| `make mfix-checks` | the fixed revisions' own checks: `mfix-equivalence` (each fixed netlist against the revision 2 RTL), `mfix-timing` (setup at ss, hold with 0.020 ns at ff), `mfix-masks` (the mask layers that differ from the start, by XOR of the GDS, against mcon and met1 to met4 with their vias) with `mfix-masks-bad` (a copy with one li1 shape added), `eco-budgets-mfix` with its bad input, and `mfix-scan-shift` (every chain traced and shifted on each fixed netlist) |

Build results go to `build/`, which is never committed. The hand-off views of
release 1.2's base revisions (runs 99 and 100) are committed in `views/`, with
those of the fixed revisions (runs 120 and 121), which are not signed off. Sign-off can read a
kept copy of a layout with `-D build=FOLDER`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [doc/test_plan.rst](doc/test_plan.rst): the testbenches, their runs in CI and the surviving mutants
- [doc/releases.rst](doc/releases.rst): the releases, their commits, runs and changes
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
