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

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 67
(`runs/runs.rst`).

## Targets and results

Figures for `dme_pim` come from the whole sign-off of run 67 (`make signoff
SIGNOFF_FLAGS=--record` at `0d36a10`, which rebuilt trial run 66's layout byte
for byte), and those for `dme_pim_eco` from run 68, the ECO made from run 67 by
`make eco` in the same `make signoff`, and its whole sign-off (see
`runs/runs.rst` and run record 26). Slack is at the slow corner ss 100 C
1.60 V with maximum RC for setup and at ff -40 C 1.95 V with minimum RC for
hold, with 5% OCV. Paths that touch an SRAM use its typical-only view with a
10% derate, so their figures are estimates, as are the macros' power and IR
drop.

| target | limit | `dme_pim` (run 67) | `dme_pim_eco` (run 68) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| core clock | 108 MHz (9.259 ns) | setup +0.112 ns at ss | +0.112 ns (sign-off) |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty | +0.020 ns | +0.020 ns (sign-off) |
| sample inputs | 3.70 ns base, 4.63 ns ECO | +0.716 ns | +0.326 ns at 4.63 ns (flow) |
| cleaned-bin outputs | 3.70 ns base, 4.63 ns ECO | +1.127 ns | +0.269 ns at 4.63 ns (flow) |
| estimate port, register port | 4.17 ns, 16 ns | met (+0.700 ns, +15.8 ns) | met (unchanged) |
| bin pins | east (base), north in the same order (ECO) | east | north, order held by the floorplan check |
| cells added or moved by the ECO | 3% | | 0 added, 0 moved, 1 resized (0.001%) |
| equivalence to the frozen netlist | proved | | proved by the project's job (make eco-equivalence) and sign-off's equiv check |
| slew and capacitance | Liberty and 0.75 ns | no pin over | no pin over (sign-off) |
| clock tree, project's own aims | core spread 0.45 ns ss, 0.25 ns ff; port, SRAM and cfg_clk groups | all met: core 0.292 ns ss, 0.222 ns ff (clock report) | same tree (frozen) |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | same RTL |
| line and branch coverage | 90% | pass | same RTL |
| mutants caught | 85% of 30, 70% of 20 | 90% and 80%; the seven survivors have written reasons in the test plan | same RTL |
| sign-off RTL check | pass | pass, every register paired | pass |
| planned size | 104,951 cells in 1.155 mm² at 4 lanes (first planned at about 85,000 in 0.94 mm²) | 106,192 synthesized cells with the RTL's register names | |
| outline | at most 5,420,000 µm², 1.295 to 1.305 : 1 | 2,644.5 x 2,034.6 µm (5,380,500 µm², 1.2998) | same |
| standard-cell utilization of the free core area | 58% at the floorplan, at most 68% placed and routed (plan) | 67.90% routed (floorplan check, 131,205 placed cells) | 67.90% (ECO floorplan check) |
| static IR drop | 3% a rail | 0.190% (3.43 mV on VDD) | 0.190% |
| power, workload | none | 289.6 mW (67.2 mW in the macros, 80.7 mW in the clock tree; estimates) | 289.6 mW |
| DRC and LVS | clean | clean | clean |
| SRAM read capture registers | within 40 µm of their dout pins | at most 33.9 µm on the routed layout (`sym_rdata[13]`) | at most 33.9 µm (ECO floorplan check) |

## Status

`dme_pim` passes: run 67's whole sign-off gives SIGNOFF PASS with 29
checks passed, and the project's own checks pass on the same layout, the
clock report and the floorplan check among them (`runs/26_capture_settle_hold.rst`).
The ECO revision `dme_pim_eco` (run 68, made from run 67 in the same `make
signoff`) gives SIGNOFF PASS with 30 checks passed, slack, frozen, equiv,
rtl, DRC and LVS among them, and its figures are in `runs/signoff.csv`.
Its own checks pass too: equivalence to the frozen netlist, port budgets
at 4.63 ns, `make eco-pins` on the base at +0.174 ns, and its floorplan
check on the routed layout (cells 67.90% of the free core area, every SRAM
capture register within 33.9 µm of its pin).

The statement of work signs the design off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. The `make
signoff` of runs 67 and 68 at `0d36a10` gave SIGNOFF PASS on both revisions,
and every one of the project's own checks passed after it, so the hand-off
**is signed off** on those runs.

`signoff run --release` passed on both configurations on the layouts of runs
67 and 68, with the flow, constraints and configurations of `f2eab10` (later
commits change documents only): `dme_pim` SIGNOFF PASS with 30 checks, its
record compared (19 items); `dme_pim_eco` SIGNOFF PASS with 31 checks, its
record compared (20 items). `signoff/pending` holds only the `tool:` row on
the ECO's port budgets, for which `make eco-budgets` stands in.

**Release 1.0** is the layouts of runs 67 (`dme_pim`) and 68 (`dme_pim_eco`)
at commit `f2eab10`.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it.

Weaknesses found and not yet answered:

- Hold at the fast corner is thin: +0.020 ns in sign-off on run 67, from
  `est_wdata[103]` into a data pin of `u_est_ram1`, a path through an SRAM's
  typical-only view and so an estimate (+0.087 ns on run 52). Hold repair
  after the tree stage now pads only the ends under its 0.08 ns margin, and
  sign-off's extraction for the fast corner reads up to 0.06 ns below the
  route stage's own; the flow's final timing reads sign-off's extraction and
  agrees with sign-off's figure (run record 26).
- The route stage's surplus-hold step chooses delay cells behind input ports
  for removal, but `remove_buffers` refuses them (`RSZ-0097`), so the step
  removes none. On run 67 the functional setup of `scan_in[1]`, which missed
  by 0.10 ns on trial runs 59 to 63, was mended only because choosing a cell
  clears its dont_touch and a later repair step then resized it (run record
  26).
- Sign-off binds the first `[[timing.port]]` entry that matches a port, which
  for the ECO's sample and bin ports is the locked 3.70 ns entry, so the
  project's own `make eco-budgets` holds them to 4.63 ns (a `tool:` row in
  `signoff/pending`, run record 21; tried again with `signoff` 1.6d in run
  records 25 and 26, with the same result).
- Core clock insertion is 5.07 ns mean at ss on run 67 (sign-off's
  extraction), against the 2.5 ns first planned: the farthest taps (the
  lanes' gated trunks to the north-east corner and the detector's to the
  north of the west column) set it, and the routed tap balance adds about
  0.4 ns and 391 padding buffers (the clock tree takes 80.7 mW of the
  289.6 mW).
- The utilization of the routed layout, 67.90% of the free core area, is
  0.10 points under the plan's 68% ceiling, so a change that adds cells after
  placement may cross it. Smaller padding buffers, which would leave more
  room, spread the routed taps beyond the clock aims (trial runs 56 to 58).
- Sign-off's RTL check rests 1,467 of its 74,810 compare points, the lanes'
  partial products and the detector's correlator halves, on 20,000 random
  cycles; the project's equivalence job proves the whole netlist.
- The routed layout's last misses are mended by scripted steps of the route
  stage (run records 24 to 26); the functional scan input budget of 6.5 ns
  is the tightest setup end (+0.112 ns on `scan_in[3]`).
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
- On the finished layouts the west column holds 80.4% of its free area, over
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
| `make signoff` | everything above, the ECO revision and the views, the whole sign-off run of each revision and the project's own checks (`SIGNOFF_FLAGS=--record` writes both revisions' figures to `runs/signoff.csv`) |
| `make checks` | the four-state reset check, the scan shift simulation, the clock report, the flow gate, the ECO pin check and the floorplan check, each with the bad input it must fail on |
| `make lane`, `make unit` | the lane-level test and the unit tests of the estimate and register ports at their fixed seeds, each with the broken copies it must fail on |
| `make eco-pins` | the distance from each bin output register to its ECO pin, against the ECO's output budget |
| `make views` | the hand-off views of each revision in `build/views/NAME` (GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner, SDC per mode), checked against the revision's DEF; `make views-base` and `make views-eco` build one revision, and `make views-check-bad` shows the check failing on damaged copies |
| `make release-views` | copies each revision's LEF, Liberty and SDC from `build/views` into the committed `views/` folder for a release (`RELEASE=1.0 RELEASE_RUN_base=67 RELEASE_RUN_eco=68`); sign-off compares the committed views with the ones just built |
| `make eco` | the ECO revision from the base's routed database: pins moved north, port paths resized, routed, with its netlists, SPEF and GDS in `build/eco/` |
| `make eco-checks` | the ECO's equivalence to the frozen netlist, its port budgets and its floorplan check, each with the bad input it must fail on |

Build results go to `build/`, which is never committed. The hand-off views of
release 1.0 (runs 67 and 68) are committed in `views/`. Sign-off can read a
kept copy of a layout with `-D build=FOLDER`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [doc/test_plan.rst](doc/test_plan.rst): the testbenches, their runs in CI and the surviving mutants
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
