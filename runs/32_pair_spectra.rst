Runs 122 to 130: the pair-spectrum mend laid out
================================================

The lanes' pair spectra took the unsigned bin frequency above bin 32, so a
pulse centred half-way between two samples was projected onto a spectrum whose
upper half band had the wrong sign and was not cancelled at all. The mend
(signed frequency k' = k - 64 for k >= 33) changes the base
netlist, so both revisions were laid out again. Runs 122 to 129 are layouts
of the mended RTL at the flow's fixed 8 threads, and run 130 is the ECO made
from run 125.

Function
--------

The RTL inverts bit 6 of each phase index for k >= 33 when the offset is odd,
and the model's ``phase_sum`` takes k'. The locked test cases regenerated with
the rule are rebuilt byte for byte by the project's generators from the mended
model. Checks that fail before the mend and pass after it:

* the model test of real Gaussian pairs, one pulse half-way between samples:
  22.5 dB removed with k', 0.02 dB with the old rule (bound 15 dB);
* the testbench run ``half_pulses``: 22.6 dB removed in total and 13.4 dB in
  the worst stream and symbol (bounds 20 and 10 dB); the old lane removes
  0.0 dB and fails the energy check on a case written by the old model, and
  the first bin word on the committed case;
* ``make fill-reset``: a core reset in a turn's loop fill made ``a_loop_fill``
  fire in every lane before the assertion was mended, and passes after.

Sign-off's bench, coverage and mutants checks passed on the merged bench: 12
runs in 8.7 s, 1,510 of 1,510 lines and 590 of 591 branches, 27 of 30 and 16
of 20 mutants caught.

Run 122: the first layout
-------------------------

The route stage ran as on run 99 and took 30 min 43 s. Its last hold step, on
sign-off's extraction, gave 30 ends delay cells, and its clean-up then left 6
shorts beside the top-left corner of ``u_est_ram1``. The final stage read:

.. code-block:: text

   router violations: 6
   antenna violations: 5
   final, slow corner alone, extracted as sign-off extracts
     slow  setup wns   -0.174 tns     -0.174   hold wns   0.372 tns     0.000  ns
   final, extracted as sign-off extracts: pins over the slew limit 8, over the capacitance limit 0

* The shorts sat where the router found more nets than tracks, at
  (229.1, 423.3) to (230.8, 425.5) µm, just outside the macro's halo where the
  west column meets the channel above ``u_est_ram1``.
* Five of the slew pins were on ``scan_mode``'s net. Its port buffer at the
  south edge is kept, and drove four loads spread over 730 x 540 µm at 1.1 ns.
  Repair splits no net whose driver is kept, so the route stage's three scan
  enable rounds left them at 5, 5 and 5.
* The setup end is a ``pulse_det`` adder path, ``near[3][1]`` to
  ``metric_x[0][17]``. Its cells zig-zag over the crowded corner: a full adder
  130 µm west of its driver and loads, and a buffer 130 µm south of the
  register it feeds.

Runs 123 to 125: the mending stage
----------------------------------

A stage after routing (``flow/mend.tcl``) mends the routed database on
sign-off's extraction.

================================  =========================  ==================  ================
run                               what the stage did         markers             setup at ss
================================  =========================  ==================  ================
123, stopped                      buffer beside the kept     13, then 27, then   not reached
                                  driver, slew repair,       53 on later steps
                                  routed repair, diodes
124                               cells around each marker   0 at every step     -0.161 ns
                                  moved out first (53)
125                               and two sizing passes on   0                   -0.138 ns
                                  sign-off's extraction
================================  =========================  ==================  ================

Run 123 added cells into the crowded corner, and each reroute there added
markers, so it was stopped. In run 124 the 53 movable cells within 6 µm of the
six markers were moved out while the placer legalized, and their nets were
routed again; no marker was left at any later step, the reroute took the
antenna violations with it, and the buffer beside ``scan_mode``'s port buffer
let repair bring every pin under the slew limit. Routed repair then read the
adder end at -0.387 ns by the router's extraction and stopped, while sign-off's
extraction read -0.161 ns. Run 125 sized on sign-off's extraction: -0.138 ns
after one pass, and the second changed nothing. The path's own cells were not
resized.

Runs 126 to 129: moving the path's stray cells (not taken)
----------------------------------------------------------

A further trial stage (script not committed) moved the logic cells of failing
paths that stood far from the pins they connect.

* Run 126 moved the cells of every path within the 0.05 ns margin (229 nets
  lost their wires) and left markers that the clean-up could not clear. It
  was stopped.
* Run 127 moved only the cells of failing ends farther than 40 µm from their
  pins' centre: the full adder (162.7 µm), the buffer (95.5 µm) and a nand2
  (42.7 µm). Setup went to -0.058 ns, and to -0.062 ns after sizing, but the
  xnor2 of drive 1 then drove a longer wire and 6 pins were over the slew
  limit.
* Run 128 added slew repair to run 127's session and left 8 markers that did
  not clear. Run 129 dropped it and gave each cell of the worst path the next
  stronger drive where the timer read better slack. Its first reroute left 10
  markers where run 127's left 1 from the same moves, and it was stopped.

Run 125 is therefore the layout of both revisions: one setup end at -0.138 ns,
no router or antenna violation and no pin over a limit. The miss stands in
``signoff/pending``. What limits it is the west column's crowding beside
``u_est_ram1`` (80% of its free area on run 99), which the route stage's late
repairs fill further. A layout that leaves that corner room at placement is
the next attempt.

Final timing in both modes
--------------------------

The final stage now times the shift SDC too, each mode at each corner in a
session of its own, and the flow gate judges all eight figures. On run 125:

.. code-block:: text

   flow gate: setup/func/ss_100C_1v60 slack -0.138 ns, listed as dme_pim:slack:setup*
   flow gate: hold/func/ss_100C_1v60 slack 0.372 ns
   flow gate: setup/func/ff_n40C_1v95 slack 1.775 ns
   flow gate: hold/func/ff_n40C_1v95 slack 0.053 ns
   flow gate: setup/shift/ss_100C_1v60 slack 14.562 ns
   flow gate: hold/shift/ss_100C_1v60 slack 0.372 ns
   flow gate: setup/shift/ff_n40C_1v95 slack 18.224 ns
   flow gate: hold/shift/ff_n40C_1v95 slack 0.011 ns
   flow gate: no pin over the slew or capacitance limits
   flow gate: pass

Shift-mode hold at ff keeps only 11 ps, on ``u_pim_regs.req_port`` to
``u_req_sync.meta``. The route stage repairs shift hold on the router's own
extraction, so that margin is not held by any step.

Sign-off of runs 125 and 130
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` built the ECO (run 130) and the
views, ran each whole sign-off on 4 cores, one after the other, and then
``make -k checks eco-checks``:

.. code-block:: text

   SIGNOFF OPEN dme_pim (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record
   peak memory: 40.98 GiB of resident memory in the process tree, 67.7 min, exit 0
   SIGNOFF OPEN dme_pim_eco (not signed off): 30 passed; open: slack; not applicable: levels, faults, record
   peak memory: 42.56 GiB of resident memory in the process tree, 74.8 min, exit 0
   OPEN  slack        41 of 42 items passed
           fail setup/func/ss_100C_1v60: -0.1372 ns (at least 0), u_pulse_det.near[3][1]$_DFF_P_/Q to u_pulse_det.metric_x[0][17]$_DFF_P_/D

Every other check passed on both, DRC, LVS, the RTL check, equiv and, on run
130, frozen among them. The project's checks passed and failed each on its
bad input:

.. code-block:: text

   func   ss      core_skew   0.398   0.398    0.00 to 0.45   pass
   func   ff      core_skew   0.243   0.243    0.00 to 0.25   pass
   clock report: PASS
   spare reach: PASS
   ECO PINS PASS: worst ECO output slack +0.242 ns
   ECO BUDGETS PASS: 0 failed
   flow gate: pass

===================================  ======================  ======================
figure (``dme_pim``)                 1.2 (run 99)            1.3 (run 125)
===================================  ======================  ======================
setup at ss                          +0.045 ns               -0.137 ns (listed)
hold at ff, both modes               +0.062 ns               +0.011 ns (shift)
power at the workload                273.0 mW                272.8 mW
clock group                          63.9 mW                 63.9 mW
static IR drop, VDD                  0.148%                  0.147%
standard-cell utilization, routed    67.03%                  67.89%
west column, finished                80.1%                   82.2%
spare cells                          1,885 in 65 clusters    1,943 in 67 clusters
placed cells                         132,044                 134,645
sign-off peak memory, time           41.2 GiB, 47 min        41.0 GiB, 67.7 min
===================================  ======================  ======================

Shift-mode hold at ff (+0.011 ns) meets the limit but not the project's
+0.020 ns aim. CI on a clean clone was not run at this commit. Its flow step
now runs the mending stage after a 31-minute route stage, so CI takes well
over its 30-minute aim.
