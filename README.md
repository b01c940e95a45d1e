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

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 19
(`runs/runs.rst`).

## Targets and results

Figures come from the whole sign-off run of run 19 at `63a94b7` unless the run
column says otherwise (see `runs/runs.rst`). Slack is at the slow corner
ss 100 C 1.60 V with maximum RC for setup and at ff -40 C 1.95 V with minimum
RC for hold, with 5% OCV. Paths that touch an SRAM use its typical-only view
with a 10% derate, so their figures are estimates, as are the macros' power
and IR drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 108 MHz (9.259 ns) | setup -0.227 ns at 1 of 58,961 ends (SRAM read, estimate); recovery met | 19 |
| port budgets (3.70, 4.17, 16 ns from the pin) | met | est_ready -0.016 ns; every other port met | 19 |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty | +0.109 ns (ff), +0.536 ns (ss) | 19 |
| slew and capacitance | Liberty and 0.75 ns | 3 pins at 0.796 ns on one buffer chain at ss | 19 |
| clock-pin slew at tt | 150 ps | 164.6 ps at 19 pins of one detector leaf | 19 |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | 19 |
| bench runs, RTL and both netlists | all pass | 10 of 10 on the RTL, 20 of 20 gate-level runs | 19 |
| line and branch coverage | 90% | 100% and 99.8% | 19 |
| mutants caught | 85% of 30, 70% of 20 | 90% and 80% | 19 |
| planned size | about 85,000 cells | 105,786 synthesized cells (4 lanes) | 19 |
| standard-cell utilization | 58% | 57.8% at the floorplan | 02 |
| outline | 1.3 : 1 | 2,644.5 x 2,034.6 um | 19 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations | 19 |
| equivalence, RTL to routed netlist | proved | proved (exit 0, 23 s) | 19 |
| static IR drop | 3% a rail | 0.144% (2.6 mV), fed over every met5 strap | 19 |
| power, workload | none | 278.0 mW (67.2 mW in the macros, an estimate) | 19 |
| DRC | clean | clean (18 npc.2 markers on run 19, each an `and2_0` beside a decap cell, which the finish stage replaces from `f656e1a`) | 20 |
| LVS | clean | clean | 19 |
| ECO output budget (4.63 ns), bin ports | met | missed by 0.21 to 0.61 ns (port registers clocked at 3.33 to 3.38 ns) | 16 on run 15 |

## Status

Not signed off. The last whole sign-off run (run 19, `runs/15_second_whole_signoff.rst`)
ends in SIGNOFF FAIL (24 checks pass; clocks and electrical fail, rtl, drc and slack are open); DRC is clean on run 20, which differs from run 19 only in fill cells, and every miss stands in `signoff/pending` with its
figure. The design is one level, so there is no flat timing across a
hierarchy.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it.

Weaknesses found and not yet answered:

- The main clock tree's insertion is 4.32 ns mean at the slow corner against
  the 2.5 ns planned (run 19), so the port registers hang on an early tree of their
  own, listed in the configuration as a pin-timing offset. The project's clock
  report fails its 200 ps skew aim over all sinks (1.09 ns at ss) for that
  reason.
- The ECO revision's 4.63 ns bin output budget is missed on the base layout
  (run 16): the port tree reaches the output registers about 0.5 ns too late.
- Sign-off's RTL check pairs 1,183 registers of the lanes and the scheduler
  with next states it finds different (run 17), while every output is proved
  equal by sign-off and by the project's equivalence job. The cause was not
  found. Listing them under `[[retimed]]` made it worse (run 19).
- Placement's own timing is -1.50 ns on the scheduler's broadcast to the lanes
  (run 19) and is met only after repair at the clock-tree stage, so a change
  of netlist or constraints can move routed setup by over 1 ns (run 18).

## Building and testing

Required tools: the installed `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence programs named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator and
Python 3 with pytest, on the sky130A PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, scan, placement, clock tree, routing, GDS and the equivalence check, each stage rerun only when its inputs' content changes |
| `make ci` | the landing checks; this is the test command that CI runs |
| `make signoff` | everything above, the whole sign-off run and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make checks` | the four-state reset check, the scan shift simulation and the clock report, each with the bad input it must fail on |
| `make eco-pins` | the distance from each bin output register to its ECO pin, against the ECO's output budget |

Build results go to `build/`, which is never committed. Sign-off can read a
kept copy of a layout with `-D build=FOLDER`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and handshakes
- [doc/design_review.rst](doc/design_review.rst): review findings and their state
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
- [tools/README.rst](tools/README.rst): the programs and which step each runs
