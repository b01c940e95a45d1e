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

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 94
(`runs/runs.rst`).

## Releases

| release | commit | layouts | what changed |
|---|---|---|---|
| 1.1 | `58e9030` | runs 94 (`dme_pim`) and 95 (`dme_pim_eco`) | the clock network rebuilt for power and area, the hand-off views committed |
| 1.0 | `f2eab10` | runs 67 (`dme_pim`) and 68 (`dme_pim_eco`) | first signed-off release |

To rebuild a release, check out its commit and run `make signoff`. Later
commits than `58e9030` change documents and measurement scripts only.
[doc/releases.rst](doc/releases.rst) lists each release's changes and runs.

## Targets and results

Figures for release 1.1 come from the whole sign-off of run 94 (`make signoff
SIGNOFF_FLAGS=--record` at `58e9030`) and of run 95, the ECO made from run 94
by `make eco` in the same `make signoff`. Those for release 1.0 come from runs
67 and 68 (run records 26 and 27). Slack is at the slow corner ss 100 C 1.60 V
with maximum RC for setup and at ff -40 C 1.95 V with minimum RC for hold,
with 5% OCV. Paths that touch an SRAM use its typical-only view with a 10%
derate, so their figures are estimates, as are the macros' power and IR drop.

| target | limit | 1.1 `dme_pim` (run 94) | 1.1 `dme_pim_eco` (run 95) | 1.0 `dme_pim` (run 67) | 1.0 `dme_pim_eco` (run 68) |
|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| core clock | 108 MHz (9.259 ns) | setup +0.098 ns at ss | +0.098 ns (sign-off) | +0.112 ns | +0.112 ns |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty; +0.020 ns aimed for release 1.1 | +0.057 ns | +0.057 ns (sign-off) | +0.020 ns | +0.020 ns |
| sample inputs | 3.70 ns base, 4.63 ns ECO | +1.661 ns | +0.609 ns at 4.63 ns (flow) | +0.716 ns | +0.326 ns at 4.63 ns (flow) |
| cleaned-bin outputs | 3.70 ns base, 4.63 ns ECO | +1.181 ns | +0.343 ns at 4.63 ns (flow) | +1.127 ns | +0.269 ns at 4.63 ns (flow) |
| estimate port, register port | 4.17 ns, 16 ns | met (+0.805 ns, +15.2 ns) | met (unchanged) | met (+0.700 ns, +15.8 ns) | met |
| bin pins | east (base), north in the same order (ECO) | east | north, order held by the floorplan check | east | north |
| cells added or moved by the ECO | 3% | | 0 added, 0 moved, 1 resized (0.001%) | | 0 added, 0 moved, 1 resized (0.001%) |
| equivalence to the frozen netlist | proved | | proved by the project's job (make eco-equivalence) and sign-off's equiv check | | proved |
| slew and capacitance | Liberty and 0.75 ns | no pin over | no pin over (sign-off) | no pin over | no pin over |
| clock tree, project's own aims | core spread 0.45 ns ss, 0.25 ns ff; port, SRAM and cfg_clk groups | all met: core 0.306 ns ss, 0.229 ns ff (clock report) | same tree (frozen) | all met: core 0.292 ns ss, 0.222 ns ff | same tree |
| core clock insertion, mean | none (2.5 ns first planned) | 5.35 ns ss, 1.96 ns ff | same tree | 5.07 ns ss, 1.87 ns ff | same tree |
| clock padding buffers | none | 1,121 `clkbuf_2`: 324 at hubs, 289 at taps, 508 after routing | same tree | 1,677 `clkbuf_8`: 1,286 at taps, 391 after routing | same tree |
| clock leaf buffers | none | 2,293 `clkbuf_8` | same tree | 1,605 `clkbuf_16` | same tree |
| power, workload | at most 275 mW for release 1.1 | 273.7 mW (67.2 mW in the macros; estimates) | 273.7 mW | 289.6 mW | 289.6 mW |
| clock network power (sign-off's clock group) | at most 68 mW for release 1.1 | 63.9 mW | 63.9 mW | 80.7 mW | 80.7 mW |
| standard-cell utilization of the free core area | 58% at the floorplan, at most 68% placed and routed (plan), at most 67.0% for release 1.1 | 66.88% routed (floorplan check, 130,594 placed cells) | 66.88% (ECO floorplan check) | 67.90% (131,205 placed cells) | 67.90% |
| static IR drop | 3% a rail | 0.149% (2.67 mV on VDD) | 0.149% | 0.190% (3.43 mV) | 0.190% |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | same RTL | 12,536 cycles | same RTL |
| line and branch coverage | 90% | pass | same RTL | pass | same RTL |
| mutants caught | 85% of 30, 70% of 20 | 90% and 80%; the seven survivors have written reasons in the test plan | same RTL | 90% and 80% | same RTL |
| sign-off RTL check | pass | pass, every register paired | pass | pass | pass |
| planned size | 104,951 cells in 1.155 mm² at 4 lanes (first planned at about 85,000 in 0.94 mm²) | 106,192 synthesized cells with the RTL's register names | | same RTL | |
| outline | at most 5,420,000 µm², 1.295 to 1.305 : 1 | 2,644.5 x 2,034.6 µm (5,380,500 µm², 1.2998) | same | same | same |
| DRC and LVS | clean | clean | clean | clean | clean |
| SRAM read capture registers | within 40 µm of their dout pins | at most 29.0 µm on the routed layout | at most 29.0 µm (ECO floorplan check) | at most 33.9 µm | at most 33.9 µm |

## Status

Release 1.1 passes. Run 94's whole sign-off gives SIGNOFF PASS with 30 checks
passed, and the ECO revision made from it, run 95, gives SIGNOFF PASS with 31 checks passed, slack, frozen, equiv, rtl, DRC and LVS among them. Both come from one `make signoff SIGNOFF_FLAGS=--record` at `58e9030`,
which went on to run `make -k checks eco-checks`: every one of the project's
own checks passed and failed on its bad input, among them the clock report
(core spread 0.306 ns at ss and 0.229 ns at ff), the flow gate, the scan
shift simulation, `make eco-pins` (+0.229 ns), the ECO's equivalence to the
frozen netlist, its port budgets at 4.63 ns and both floorplan checks
(66.88% of the free core area, every SRAM capture register within 29.0 µm
of its pin).
The power targets of release 1.1 are met (273.7 mW at the workload, 63.9 mW in
the clock group), and so is its utilization target (66.88%). The clock
network's power by part on run 94 is in run record 27.

The statement of work signs the design off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. That `make signoff` gave SIGNOFF PASS on both revisions with every
project check passing, so release 1.1 **is signed off** on runs 94 and 95.
Release 1.0 (runs 67 and 68 at `f2eab10`) was signed off the same way. Its
commit is unchanged, and CI on a clean clone of `f78b8b3`, which differs from
it in documents only, rebuilt run 67's final DEF byte for byte.

`signoff run --release` passed on both configurations on the layouts of runs
94 and 95 at `b6bb689` (later commits change documents only): `dme_pim`
SIGNOFF PASS with 31 checks, its record compared (19 items); `dme_pim_eco`
SIGNOFF PASS with 32 checks, its record compared (20 items). `signoff/pending` holds only the `tool:` row on the ECO's port
budgets, for which `make eco-budgets` stands in.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it. Release
1.1 changes no RTL.

The metal-fixed revisions `dme_pim_mfix` and `dme_pim_eco_mfix` (runs 120
and 121, from runs 99 and 100) are **not signed off**. `make mfix` makes them
with 35 spare cells and no cell added, removed, moved or resized. The
revision field enters `read_data[9:8]` through their scan inputs, so the read
multiplexer's paths keep their base wiring and meet (+0.080 ns). Setup at ss
is still missed on lanes 1 to 3's `out_word[24]`, by up to 0.682 ns, because
their spare clusters stand 145 to 166 µm from the registers and the floor's
two gates of drive 1 take more than the base's slack there. 37 logic pins on
nets that the patch drives or loads are over the slew limit at ss (run
record 30, `signoff/pending`). Hold meets its 0.020 ns aim (+0.062 ns).
Sign-off's DRC and LVS ran on runs 116 and 117 and have not run on runs 120
and 121.

Weaknesses found and not yet answered:

- The route stage's last hold repair reads OpenROAD's extraction of the routed
  layout, and the final figures agree with sign-off's only as far as that
  extraction does (run 94: +0.057 ns in both). The layout program's own
  extraction, which the other repairs use, read one SRAM address path
  0.18 ns slower than sign-off's (run record 27).
- The route stage's surplus hold step now resizes the delay cells behind the
  input ports itself. It was seen to act on run 67's tree-stage database
  (`scan_in[1]` from -0.143 to +0.172 ns), but on run 94 no input path was
  short of its margin and it changed nothing: `scan_in[1]` meets setup at
  +0.098 ns, the worst end of the block, with the delay cells that the tree
  stage sized within its 0.3 ns setup reserve.
- Sign-off binds the first `[[timing.port]]` entry that matches a port, which
  for the ECO's sample and bin ports is the locked 3.70 ns entry, so the
  project's own `make eco-budgets` holds them to 4.63 ns (a `tool:` row in
  `signoff/pending`, run record 21; tried again with `signoff` 1.6d in run
  records 25 to 27, with the same result).
- Core clock insertion is 5.35 ns mean at ss on run 94 (1.96 ns at ff),
  0.28 ns more than release 1.0's and against the 2.5 ns first planned. The
  root and the hubs add a stage, and the farthest taps (the lanes' branches to
  the north-east and the detector's to the north of the west column) set it.
- The route stage's repairs vary widely with small changes: the setup repair
  on global routes inserted 3,373 buffers on one trial and none on the next,
  and three trials (90 to 92) ended with 159 to 204 pins of the scan enable
  tree over the slew limit, whose cause was not traced (run record 27).
- Sign-off's RTL check rests 1,467 of its 74,810 compare points, the lanes'
  partial products and the detector's correlator halves, on 20,000 random
  cycles; the project's equivalence job proves the whole netlist.
- The routed layout's last misses are mended by scripted steps of the route
  stage (run records 24 to 26); the functional scan input budget of 6.5 ns
  is the tightest setup end (+0.098 ns on `scan_in[1]` in run 94).
- Placement's own timing is -1.66 ns before its setup repair (run 45, whose
  placement runs 48 to 67 keep), and the placement regions tried for the
  worst groups made other units worse (run record 23).
- The routed repair reads the router's own extraction, which reads long nets
  lighter than sign-off's, so the route stage keeps margins (0.65 ns of slew
  on the scan enable tree against the 0.75 ns limit) and the flow's final
  timing reads sign-off's extraction (run record 20).
- Seven mutants of sign-off's draw survive (the bars pass at 90% and 80%).
  None can be shown at a port, and the test plan gives each one's reason;
  two of the reasons rest on where the lanes' holds begin, which the hold
  step of CI checks at four lanes only.
- DRC and LVS treat the SRAM macros as the kit's black boxes, and sign-off's
  DRC does not check density.
- On the finished layouts the west column holds 79.5% of its free area, near
  the 80% that the floorplan check allows at placement, because the input
  ports' hold delay and the clock tree come after placement; the ECO
  revision's floorplan check reports the figure without holding it.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest, on the sky130A PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the equivalence check, each stage rerun only when its inputs' content changes |
| `make ci` | the landing checks; this is the test command that CI runs |
| `make signoff` | everything above, the ECO revision and the views, the whole sign-off run of each revision, one after the other, and the project's own checks (`SIGNOFF_FLAGS=--record` writes the revisions' figures to `runs/signoff.csv`); each run takes the cores that `SIGNOFF_JOBS_base`, `SIGNOFF_JOBS_eco`, `SIGNOFF_JOBS_mfix` or `SIGNOFF_JOBS_eco_mfix` gives and leaves its wall time and peak memory in `build/signoff_memory/NAME.json`, and the metal-fixed revisions join once `SIGNOFF_MFIX_TARGET` names the make target that builds them |
| `make checks` | the four-state reset check, the scan shift simulation, the clock report, the flow gate, the ECO pin check and the floorplan check, each with the bad input it must fail on |
| `make lane`, `make unit` | the lane-level test and the unit tests of the estimate and register ports at their fixed seeds, each with the broken copies it must fail on |
| `make revision-runs revision-runs-bad` | the testbench's reliability and identity runs on the RTL, and the same runs failing under the other revision's testbench; `REVISION=2` gives these, the four-state check of the RTL, the lane and unit tests and the hold watch the metal-fixed revisions' function |
| `make synth-mfix`, `make equivalence-synth-mfix` | synthesis of revision 2 (the RTL with the defines of `design_mfix.json`) in `build/synth_mfix`, and its proof against that RTL with the broken copy it must fail on; `make equivalence-rev1-mfix` shows the revision 1 netlist failing the same job |
| `make eco-pins` | the distance from each bin output register to its ECO pin, against the ECO's output budget |
| `make views` | the hand-off views of each revision in `build/views/NAME` (GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner, SDC per mode), checked against the revision's DEF; `make views-base` and `make views-eco` build one revision, and `make views-check-bad` shows the check failing on damaged copies |
| `make release-views` | copies each revision's LEF, Liberty and SDC from `build/views` into the committed `views/` folder for a release (`RELEASE=1.1 RELEASE_RUN_base=94 RELEASE_RUN_eco=95`); sign-off compares the committed views with the ones just built |
| `make clock-parts` | the clock network's power by part and its latest taps' paths, from a sign-off folder (`SIGNOFF_DIR`) and the tree stage's tap report |
| `make eco` | the ECO revision from the base's routed database: pins moved north, port paths resized, routed, with its netlists, SPEF and GDS in `build/eco/` |
| `make eco-checks` | the ECO's equivalence to the frozen netlist, its port budgets and its floorplan check, each with the bad input it must fail on |
| `make mfix` | the metal-fixed revisions `dme_pim_mfix` and `dme_pim_eco_mfix` from the routed databases of `dme_pim` and `dme_pim_eco`: the revision 2 patch on spare cells, only the touched nets routed again, each extracted and timed at ss and ff, with netlists, SPEF and GDS in `build/mfix/` and `build/eco_mfix/` (`make mfix-base` and `make mfix-eco` build one) |
| `make mfix-checks` | the fixed revisions' own checks: `mfix-equivalence` (each fixed netlist against the revision 2 RTL), `mfix-timing` (setup at ss, hold with 0.020 ns at ff), `mfix-masks` (the mask layers that differ from the start, by XOR of the GDS, against mcon and met1 to met4 with their vias) with `mfix-masks-bad` (a copy with one li1 shape added), `eco-budgets-mfix` with its bad input, and `mfix-scan-shift` (every chain traced and shifted on each fixed netlist) |

Build results go to `build/`, which is never committed. The hand-off views of
release 1.1 (runs 94 and 95) are committed in `views/`. Sign-off can read a
kept copy of a layout with `-D build=FOLDER`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [doc/test_plan.rst](doc/test_plan.rst): the testbenches, their runs in CI and the surviving mutants
- [doc/releases.rst](doc/releases.rst): the releases, their commits, runs and changes
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
