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

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 52
(`runs/runs.rst`).

## Targets and results

Figures for `dme_pim` come from the whole sign-off run of run 52 (`make signoff
SIGNOFF_FLAGS=--record` at `9d1a587`), and those for `dme_pim_eco` from run 53,
the ECO made from run 52 by `make eco` in the same `make signoff`, and its whole
sign-off (see `runs/runs.rst` and run record 25). Slack is at the slow corner
ss 100 C 1.60 V with maximum RC for setup and at ff -40 C 1.95 V with minimum
RC for hold, with 5% OCV. Paths that touch an SRAM use its typical-only view
with a 10% derate, so their figures are estimates, as are the macros' power
and IR drop.

| target | limit | `dme_pim` (run 52) | `dme_pim_eco` (run 53) |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| core clock | 108 MHz (9.259 ns) | setup +0.084 ns at ss | +0.084 ns (sign-off) |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty | +0.087 ns | +0.087 ns (sign-off) |
| sample inputs | 3.70 ns base, 4.63 ns ECO | +0.546 ns | +0.109 ns at 4.63 ns (flow) |
| cleaned-bin outputs | 3.70 ns base, 4.63 ns ECO | +1.104 ns | +0.259 ns at 4.63 ns (flow) |
| estimate port, register port | 4.17 ns, 16 ns | met (+0.168 ns, +16.0 ns) | met (unchanged) |
| bin pins | east (base), north in the same order (ECO) | east | north, order held by the floorplan check |
| cells added or moved by the ECO | 3% | | 0 added, 0 moved, 4 resized (0.003%) |
| equivalence to the frozen netlist | proved | | proved by the project's job (make eco-equivalence) and sign-off's equiv check |
| slew and capacitance | Liberty and 0.75 ns | no pin over | no pin over (sign-off) |
| clock tree, project's own aims | core spread 0.45 ns ss, 0.25 ns ff; port, SRAM and cfg_clk groups | all met: core 0.341 ns ss, 0.221 ns ff (clock report) | same tree (frozen) |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | same RTL |
| line and branch coverage | 90% | pass | same RTL |
| mutants caught | 85% of 30, 70% of 20 | 90% and 80%; the seven survivors have written reasons in the test plan | same RTL |
| sign-off RTL check | pass | pass, every register paired | pass |
| planned size | 104,951 cells in 1.155 mm² at 4 lanes (first planned at about 85,000 in 0.94 mm²) | 106,192 synthesized cells with the RTL's register names | |
| outline | at most 5,420,000 µm², 1.295 to 1.305 : 1 | 2,644.5 x 2,034.6 µm (5,380,500 µm², 1.2998) | same |
| static IR drop | 3% a rail | 0.186% (3.35 mV on VDD) | 0.186% |
| power, workload | none | 290.4 mW (67.2 mW in the macros, 80.9 mW in the clock tree; estimates) | 290.4 mW |
| DRC and LVS | clean | clean | clean |
| SRAM read capture registers | within 40 µm of their dout pins | at most 31.7 µm at placement (floorplan check); on the routed layout `est_rdata[15]` stands at 41.0 µm, which the base's check does not read | `est_rdata[15]` at 41.0 µm on the routed layout, a listed miss of the ECO floorplan check |

## Status

`dme_pim` passes: run 52's whole sign-off gives SIGNOFF PASS with 29
checks passed, and the project's own checks pass on the same layout, the
clock report among them (`runs/25_routed_tap_balance.rst`). The ECO revision
`dme_pim_eco` (run 53, made from run 52 in the same `make signoff`) gives SIGNOFF PASS with 30 checks passed, slack, frozen, equiv,
rtl, DRC and LVS among them, and its figures are in `runs/signoff.csv`. Its
own checks pass (equivalence to the frozen netlist, port budgets at 4.63 ns,
and `make eco-pins` on the base at +0.152 ns), but for its floorplan check,
which fails two items on the routed layout: the standard cells take 68.85% of
the free core area against the 68% ceiling (the routed tap balance's padding
and the repair after the new tree added 25,500 µm² of cells; the layout routed
with no violation), and one SRAM capture register stands 41.0 µm from its
dout pin against 40 µm (listed in `signoff/pending`).

The statement of work signs the design off when one `make signoff` gives
SIGNOFF PASS at every level and the project's own scripts pass. The `make signoff` of
runs 52 and 53 gave SIGNOFF PASS on both revisions, but the ECO revision's
floorplan check failed, so the hand-off as a whole **is not signed off** until
that check passes.

`signoff run --release` passed on both configurations on the layouts of runs
52 and 53, with the flow, constraints and configurations of `d18fd93` (later
commits change documents only): `dme_pim` SIGNOFF PASS with
30 checks, its record compared within 2% (19 items); `dme_pim_eco` SIGNOFF PASS with 31 checks, its record compared (20 items).
Release 1.0 is not declared: the ECO floorplan check's two misses stand in
`signoff/pending` after one attempt (run 54), not three.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it.

Weaknesses found and not yet answered:

- The ECO revision's floorplan check fails two items on run 53: utilization
  68.85% against 68%, and `est_rdata[15]` 41.0 µm from its `u_est_ram0` dout
  pin against 40 µm, moved 27.6 µm along its capture strip by the tree
  stage's last legalization (the base's check at placement reads 31.7 µm at
  most). Run 46 passed both. Trial runs 54 and 55 (run record 25) showed
  that `u_est_ram0`'s capture strip has no room for its registers at the
  sizes the tree stage's repair gives them; a wider strip and smaller padding
  buffers are the next steps, not yet tried.
- Sign-off binds the first `[[timing.port]]` entry that matches a port, which
  for the ECO's sample and bin ports is the locked 3.70 ns entry, so the
  project's own `make eco-budgets` holds them to 4.63 ns (a `tool:` row in
  `signoff/pending`, run record 21; tried again with `signoff` 1.6d in run
  record 25, with the same result).
- Core clock insertion is 5.09 ns mean at ss on run 52, against the 2.5 ns
  first planned: the farthest taps (the lanes' gated trunks to the north-east
  corner and the detector's to the north of the west column) set it, and the
  routed tap balance adds about 0.4 ns and 427 padding buffers (the clock
  tree takes 80.9 mW of the 290.4 mW, 9.2 mW more than run 45's).
- Sign-off's RTL check rests 1,467 of its 74,810 compare points, the lanes'
  partial products and the detector's correlator halves, on 20,000 random
  cycles; the project's equivalence job proves the whole netlist.
- The routed layout's last misses are mended by scripted steps of the route
  stage (run records 24 and 25); the functional scan input budget of 6.5 ns
  is the tightest end (+0.084 ns on `scan_in[2]`).
- Placement's own timing is -1.66 ns before its setup repair (run 45, whose
  placement runs 48 to 52 keep), and the placement regions tried for the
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
- On the finished layouts the west column holds 82.0% of its free area, over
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
| `make signoff` | everything above and the ECO revision, the whole sign-off run of each revision and the project's own checks (`SIGNOFF_FLAGS=--record` writes both revisions' figures to `runs/signoff.csv`) |
| `make checks` | the four-state reset check, the scan shift simulation, the clock report, the flow gate, the ECO pin check and the floorplan check, each with the bad input it must fail on |
| `make lane`, `make unit` | the lane-level test and the unit tests of the estimate and register ports at their fixed seeds, each with the broken copies it must fail on |
| `make eco-pins` | the distance from each bin output register to its ECO pin, against the ECO's output budget |
| `make views` | the hand-off views of each revision in `build/views/NAME` (GDS, LEF abstract, Liberty at ss, tt and ff, netlists with and without supplies, SPEF per corner, SDC per mode), checked against the revision's DEF; `make views-base` and `make views-eco` build one revision, and `make views-check-bad` shows the check failing on damaged copies |
| `make eco` | the ECO revision from the base's routed database: pins moved north, port paths resized, routed, with its netlists, SPEF and GDS in `build/eco/` |
| `make eco-checks` | the ECO's equivalence to the frozen netlist, its port budgets and its floorplan check, each with the bad input it must fail on |

Build results go to `build/`, which is never committed. Sign-off can read a
kept copy of a layout with `-D build=FOLDER`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [doc/test_plan.rst](doc/test_plan.rst): the testbenches, their runs in CI and the surviving mutants
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
