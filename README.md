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

The picture is made by `scripts/layout_picture.py` from the routed DEF of run 25
(`runs/runs.rst`).

## Targets and results

Figures come from the whole sign-off run of run 25 at `bde695b` unless the run
column says otherwise (see `runs/runs.rst`). Slack is at the slow corner
ss 100 C 1.60 V with maximum RC for setup and at ff -40 C 1.95 V with minimum
RC for hold, with 5% OCV. Paths that touch an SRAM use its typical-only view
with a 10% derate, so their figures are estimates, as are the macros' power
and IR drop.

| target | limit | measured | run |
|---|---|---|---|
| core clock | 108 MHz (9.259 ns) | setup +0.123 ns at ss, every end met (SRAM paths are estimates) | 25 |
| port budgets (3.70, 4.17, 16 ns from the pin) | met | met | 25 |
| hold, both modes, every corner | 0 ns, 50 ps uncertainty | +0.029 ns (shift, ff), +0.093 ns (func, ff) | 25 |
| slew and capacitance | Liberty and 0.75 ns | no pin over | 25 |
| clock-pin slew at tt | 150 ps | 136.2 ps | 25 |
| placed timing, slow corner | within 5% of the period (-0.46 ns) | +0.310 ns after the placement's setup repair, -1.808 ns before it | 21 |
| symbol throughput (`bench_symbol_cycles`) | 12,960 cycles | 12,536 cycles | 25 |
| bench runs, RTL and both netlists | all pass | every run on the RTL (14 of 14 items), 20 of 20 gate-level runs | 25 |
| line and branch coverage | 90% | 100% and 99.8% | 25 |
| mutants caught | 85% of 30, 70% of 20 | 90% and 80% | 25 |
| planned size | 104,951 cells in 1.155 mm² at 4 lanes (first planned at about 85,000 in 0.94 mm²) | 104,951 synthesized cells, 1.155 mm² | 25 |
| standard-cell utilization | 58% | 57.8% at the floorplan | 02 |
| outline | 1.3 : 1 | 2,644.5 x 2,034.6 um | 25 |
| routing | no overflow, no DRC | 0 overflow, 0 router violations | 25 |
| equivalence, RTL to routed netlist | proved | proved (exit 0, 20 s) | 25 |
| sign-off RTL check | pass | open: every register paired; 495 next states differ with the register copies listed as moved (1,503 without) | 25 |
| static IR drop | 3% a rail | 0.144% (2.6 mV), fed over every met5 strap | 25 |
| power, workload | none | 282.9 mW (67.2 mW in the macros, an estimate) | 25 |
| DRC | clean | clean | 25 |
| LVS | clean | clean | 25 |
| ECO revision: sample input budget (4.63 ns) | met | +0.292 ns at ss, hold +0.109 ns at ff (sign-off's light checks) | 26 |
| ECO revision: bin output budget (4.63 ns) | met | missed by up to 0.551 ns at ss (port registers clocked at 3.32 ns) | 26 |
| ECO revision: cells added or moved | 3% | 0 added, 0 moved, 66 resized (0.051%) | 26 |
| ECO revision: equivalence to the frozen netlist | proved | proved by sign-off and by the project's job (3 s) | 26 |
| ECO output budget (4.63 ns), bin ports | met | +0.147 ns worst (`make eco-pins`, bin registers clocked at 2.76 to 2.81 ns) | 29 |

## Status

Not signed off. The last whole sign-off run (run 25, `runs/19_third_whole_signoff.rst`)
ends in SIGNOFF OPEN: 28 checks pass and the RTL check is open, as
`signoff/pending` lists. The design is one level, so there is no flat timing
across a hierarchy.

The ECO revision (`signoff/dme_pim_eco.toml`) is not signed off either. Its
script runs on run 25's routed database, and sign-off's light checks on the
result (run 27, `runs/21_eco_revision.rst`) pass 15 checks and fail slack on
the bin outputs. Its whole sign-off has not been run.

**RTL freeze** is declared at `0527d19`. Every later change to `rtl/` must
cite the report, review finding or failing test that calls for it.

Weaknesses found and not yet answered:

- Sign-off's RTL check finds 1,503 registers of the lanes and the scheduler
  whose next states differ from the RTL's from free start states (run 25).
  Most read register copies that synthesis keeps but whose readers it shares
  among the copies; with the copies listed under `[[retimed]]` in the
  configuration, 495 are left (the lanes' operand and pair-flag registers and
  the sequencer's read slots), cause not found. Every output is proved equal
  by sign-off and by the project's equivalence job. Synthesis with Yosys's register names passed the
  check on a placed netlist but broke routed setup (run record 18).
- Each input's hold delay sits on its own net behind its port buffer (1.3 to
  3.8 ns at the slow corner on run 31), but hold repair after routing can still
  add delay on logic behind it: the sample port misses the ECO revision's
  4.63 ns input budget by 0.72 ns on `smp_valid` (run record 22).
- The core registers are clocked 4.40 ns after the pin at the slow corner on
  run 31 (5.03 ns on run 25), and the project's clock report fails its aims
  for their spread (0.81 ns at ss against 0.45 ns) and for the SRAM clock
  pins, which lag their capture registers by up to 0.35 ns.
- Sign-off's electrical check fails on run 31 on 5 signal pins that routed
  repair left over the 0.75 ns slew limit at the slow corner (worst 0.99 ns).
- The SRAMs' read capture registers sit far from their macros (up to 2.8 ns
  of buffers on one path), against the plan's registers beside the macro.
  Holding them beside the pins in placement left detailed routing with over
  1,400 violations, and was not kept (run record 17).
- The ECO revision's 4.63 ns bin output budget is missed by up to 0.551 ns
  on run 25's layout (run 27): the port tree reaches the output registers
  about 0.5 ns too late, and sizing in place cannot make that up.
- Sign-off holds the ECO's sample and bin ports to the locked 3.70 ns entry,
  which it matches first, so the project's own `make eco-budgets` holds them
  to 4.63 ns (run record 21).
- Placement's own timing is -1.81 ns before its setup repair (run 21), so the
  placed figure of +0.31 ns rests on that repair.
- The routed repair reads the router's own extraction, which sees the output
  ports up to 0.155 ns better than sign-off does (run 26). The flow's final
  timing now reads sign-off's extraction, within 2 ps of its slack check, so
  such a miss fails the flow gate (run record 20).
- Seven mutants of sign-off's draw survive (the bars pass at 90% and 80%).
  None can be shown at a port, and the test plan gives each one's reason;
  two of the reasons rest on where the lanes' holds begin, which the hold
  step of CI checks at four lanes only.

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
