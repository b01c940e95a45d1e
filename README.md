# dme_pim

`dme_pim` removes DME pulse-pair interference from the sixteen reverse-link
streams (eight channels on two antennas) of an LDACS ground-station receiver.
A pulse detector finds X- and Y-mode pulse pairs in the 625 kS/s samples, a
blanking stage cleans the time samples, a shared 64-point FFT converts them,
and four bin lanes run four decide, re-estimate and cancel iterations per
symbol against the channel estimates before the cleaned bins leave with a
reliability byte. It is one flat block in sky130hd at 108 MHz with eleven
SRAM macros.

![Routed layout](doc/layout.png)

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 05
(`runs/runs.rst`).

## Targets and results

Measured on the latest recorded runs (see `runs/runs.rst`); slack at the slow
corner ss 100 C 1.60 V with 5% OCV for setup and at ff -40 C 1.95 V for hold.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 108 MHz (9.259 ns) | setup WNS -1.375 ns routed, -0.331 ns placed | 05 |
| hold, fast corner | 0 ns, 50 ps uncertainty | +0.051 ns | 05 |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | bench at 11e51af |
| bench runs | all pass | 10 of 10 | bench at 11e51af |
| line and branch coverage | 90% | 100% and 99.8% | landing checks at d81c402 |
| mutants caught | 85% of 30, 70% of 20 | 27 of 30 and 16 of 20; the remaining survivors cannot be seen at any port | 4e77335 |
| planned size | about 85,000 cells | 103,697 standard cells (4 lanes) | 05 |
| standard-cell utilization | 58% | 57.8% at the floorplan | 02 |
| outline | 1.3 : 1 | 2,644.5 x 2,034.6 um | 02 |
| routing | no overflow, no DRC | 0 and 0 | 05 |
| sample and cleaned-bin ports | 3.70 ns from the pin | bin out -0.08 ns short | 02 |
| estimate port | 4.17 ns from the pin | est_ready -1.1 ns short | 03 |
| clock insertion, skew | 2.5 ns, 200 ps (plan) | 4.1 ns, 0.65 ns | 02 |
| static IR drop | 3% a rail | 0.14% (2.6 mV), fed over every met5 strap | 04 |
| power, workload | none | 236.8 mW (67.2 mW in macros) | 04 |
| DRC | clean | 57 npc.2 markers at tie cells | 04 |
| LVS | clean | clean | 04 |

## Status

Not signed off. The first routed layout misses setup and the port budgets
(run 03), the clock tree is deeper than planned, and DRC shows 57 npc.2
markers at tie cells (run 04). LVS, power and IR drop pass on that layout.
The equivalence job proves both the synthesized and the routed netlist equal
to the RTL (exit 0 in about 20 s each at 399239f), and fails on a broken copy
as it must. Gate-level simulation has not been run. RTL fixes for the
lanes' and FFT's long paths and a synthesis margin have landed since run 02
and are not yet through a recorded layout.
Every miss stands in `signoff/pending` with its figure. The design is one
level, so there is no flat timing across a hierarchy. RTL freeze has not been
declared, and the engineering change (ECO) revision is not started.

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest, on the sky130A PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the equivalence check, each stage rerun only when its inputs' content changes |
| `make ci` | the landing checks; this is the test command that CI runs |
| `make signoff` | everything above, the whole sign-off run and the project's own checks |
| `make checks` | the four-state reset check, the scan shift simulation and the clock report, each with the bad input it must fail on |

Build results go to `build/`, which is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
