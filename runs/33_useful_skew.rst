Runs 131 to 133: useful skew on the mended layout
=================================================

Run 125, the mended layout of the pair-spectrum RTL, missed setup at ss on one
``pulse_det`` adder end, ``near[3][1]`` to ``metric_x[0][17]``, by 0.138 ns
(run record 32). These runs take that end, and the 11 ps of shift-mode hold at
ff, on the routed database, in a new stage after the mending stage
(``flow/skew.tcl``), and sign both revisions off.

Diagnosis
---------

The miss was read on run 125's mended database with sign-off's extraction
loaded (the mending stage's last SPEF of each corner). The end's clock path
runs through a 5.6 ns deep tree: the launch register arrives at 5.94 ns at ss,
while the capture register's clock, timed early with the 5% derate, arrives at
5.34 ns, and the two part below ``clkbuf_trunk_core_20``, so the common path
credits only 0.17 ns. Its data path holds three full adders of 0.8 to
1.06 ns each, one of them 130 µm from its driver in the crowded west column.
The timer read for the capture register and the ends just above it:

.. code-block:: text

   end                                slack    paths it starts   hold at D, ff   hold at scan in, ff
   u_pulse_det.metric_x[0][17]        -0.138   +5.219            +0.495          +0.267
   u_pulse_det.far_y[2][16]           +0.010   +5.658            +0.474          +0.180
   u_smp_in.ready                     +0.093   +5.112            +0.439          +1.358
   smp_ready                          +0.093   +1.199            +0.439          +1.498

The paths that ``metric_x[0][17]`` starts had 5.2 ns to spare, and its inputs
kept 0.27 ns of hold or more at ff, so a later clock on that one register
takes the end without moving any cell of the crowded column. The shift-mode
hold end is the crossing from ``u_pim_regs.req_port`` (``cfg_clk``) into
``u_pim_regs.u_req_sync.meta`` (``clk``), which the tester drives in phase:
the route stage repairs it on the router's extraction, which read it with
more margin than sign-off's.

The skew stage
--------------

* A core register (on a core or gated tap; port registers are left alone)
  whose data end is short of 0.05 ns at ss gets ``clkbuf_2`` padding buffers
  on its own clock pin, as many as bring the end to +0.10 ns at 0.24 ns a
  buffer. It is padded only where the paths it starts keep that much more than
  +0.10 ns, and its data and scan inputs keep 0.10 ns a buffer and 0.06 ns
  more of hold at ff.
* Under the shift SDC, with sign-off's extraction still loaded, ends under
  0.04 ns of hold at ff get hold delay.
* Both edits are placed and routed in one incremental session, and the
  result is extracted as sign-off extracts.

Run 131, the stage's first version, routed each edit in a session of its own
and extracted after each (9 min 26 s). Run 132 reads the mending stage's last
SPEFs in place of a fresh extraction and routes both edits at once (3 min
26 s); it is the layout of release 1.3's ``dme_pim``.

.. code-block:: text

   skew: u_pulse_det.metric_x\[0\]\[17\]$_DFF_P_ at -0.138 ns, 1 pads; out 5.219 ns, hold at D 0.495 ns, at SCD 0.267 ns: padded
   skew: u_pulse_det.far_y\[2\]\[16\]$_DFF_P_ at 0.010 ns, 1 pads; out 5.658 ns, hold at D 0.474 ns, at SCD 0.18 ns: padded
   ends given a later clock: 2, left: 0
   shift mode, mended, extracted as sign-off extracts
     fast  setup wns   -9.605 tns   -817.206   hold wns   0.011 tns     0.000  ns
   markers and rings left after the edits: 0
   skewed, extracted as sign-off extracts
     slow  setup wns    0.020 tns      0.000   hold wns   0.373 tns     0.000  ns
     fast  setup wns    1.773 tns      0.000   hold wns   0.055 tns     0.000  ns
   skewed, extracted as sign-off extracts: pins over the slew limit 0, over the capacitance limit 0

(The shift-mode setup figures in a session that keeps the functional
``set_max_delay`` bounds are not shift mode's; the final stage times shift
mode alone.) Hold repair gave the crossing one buffer. One pad brought
``metric_x[0][17]`` 0.158 ns, less than the 0.24 ns planned, so the end is
now the worst at +0.020 ns. The final stage read:

.. code-block:: text

   flow gate: setup/func/ss_100C_1v60 slack 0.020 ns
   flow gate: hold/func/ss_100C_1v60 slack 0.373 ns
   flow gate: setup/func/ff_n40C_1v95 slack 1.773 ns
   flow gate: hold/func/ff_n40C_1v95 slack 0.055 ns
   flow gate: setup/shift/ss_100C_1v60 slack 14.562 ns
   flow gate: hold/shift/ss_100C_1v60 slack 0.373 ns
   flow gate: setup/shift/ff_n40C_1v95 slack 18.224 ns
   flow gate: hold/shift/ff_n40C_1v95 slack 0.055 ns
   flow gate: no pin over the slew or capacitance limits
   flow gate: pass

The next ends are ``smp_ready`` and ``u_smp_in.ready`` at +0.09 ns and a lane
register at +0.10 ns.

The clock report's core spread
------------------------------

The two padded registers arrive after every other core register, and the
clock report read the core spread at 0.513 ns at ss and 0.268 ns at ff,
against the specification's aims of 0.45 and 0.25 ns. The spread now counts
the core registers that the tree balances, and the padded registers, which
the report finds on the skew stage's nets, form a group of their own with an
aim of their own (specification, Clock tree and I/O budgets):

.. code-block:: text

   func   ss      core_skew   0.396   0.396    0.00 to 0.45   pass
   func   ss      skewed      0.116   0.116    -0.45 to 0.30  pass
   func   ff      core_skew   0.243   0.243    0.00 to 0.25   pass
   func   ff      skewed      0.018   0.025    -0.25 to 0.15  pass

``make clock-report-bad-skew`` fails on a copy of the layout and SPEF whose
skew nets are renamed (core spread 0.513 ns) and on the layout with the
group's aim at ss lowered to 0.05 ns.

Run 133: the ECO
----------------

``make eco`` made ``dme_pim_eco`` from run 132 as it made run 130 from run
125: the bin pins moved north, one cell resized on the ECO port paths, 47
nets rerouted, 0.001% of the 134,648 placed cells changed. Its timing gate
(``make eco-gate``) read the same eight figures as run 132's final stage:
setup +0.020 ns at ss and hold +0.055 ns at ff in both modes.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` built the ECO and the views (copied
into ``views/`` first by ``make release-views``), ran each whole sign-off on 4
cores, one after the other, and then ``make -k checks eco-checks``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2051 s
   setup/func/ss_100C_1v60 | 0.021007 ns (at least 0), u_pulse_det.near[3][1]$_DFF_P_/Q to u_pulse_det.metric_x[0][17]$_DFF_P_/D
   hold/func/ff_n40C_1v95 | 0.054853 ns (at least 0), u_pulse_det.energy_chain[130][14]$_DFF_P_/Q to u_pulse_det.near[2][16]$_DFF_P_/SCD
   SIGNOFF PASS dme_pim: 30 passed; not applicable: frozen, levels, faults, record
   peak memory: 39.96 GiB of resident memory in the process tree, 73.9 min, exit 0
   PASS  frozen       5 of 5 items passed, 922 s
   SIGNOFF PASS dme_pim_eco: 31 passed; not applicable: levels, faults, record
   peak memory: 43.15 GiB of resident memory in the process tree, 70.3 min, exit 0

Sign-off read the setup end at +0.021 ns, 1 ps above the final stage's
+0.020 ns, and shift-mode hold at ff at +0.055 ns on another end, since the
crossing into ``u_req_sync.meta`` now has more. Every one of the project's
checks passed and failed on its bad input, the new ``clock-report-bad-skew``
among them.

===================================  ======================  ======================
figure (``dme_pim``)                 run 125                 run 132
===================================  ======================  ======================
sign-off verdict                     OPEN, slack             PASS
setup at ss                          -0.137 ns (listed)      +0.021 ns
hold at ff, both modes               +0.011 ns (shift)       +0.055 ns
core spread, ss and ff               0.398 and 0.243 ns      0.396 and 0.243 ns
padded registers after the core, ss  none                    0.116 ns
power at the workload                272.8 mW                272.8 mW
clock group                          63.9 mW                 63.9 mW
placed cells                         134,645                 134,648
sign-off peak memory, time           41.0 GiB, 67.7 min      40.0 GiB, 73.9 min
===================================  ======================  ======================

The setup rows of ``signoff/pending`` for both revisions are gone.

The ``tool:`` row of the ECO's port budgets
-------------------------------------------

Sign-off's sdc check was run alone (``--only sdc``, 4 cores) on run 133 with a
copy of the ECO's configuration whose functional SDC sets 4.0 ns on the
sample inputs and bin outputs, below the ECO's own 4.63 ns entries:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 749 s
   peak memory: 10.38 GiB of resident memory in the process tree, 12.5 min, exit 0

It passed the copy, as on every earlier try, so the row stays in
``signoff/pending`` and ``make eco-budgets`` (which failed that copy and
passed the ECO's SDC in ``make signoff``) stands in.

Release runs
------------

``signoff run --release`` on each configuration, each on 4 cores into a
folder of its own, on the same layouts:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dme_pim: 31 passed; not applicable: frozen, levels, faults
   peak memory: 41.37 GiB of resident memory in the process tree, 68.4 min, exit 0
   SIGNOFF PASS dme_pim_eco: 32 passed; not applicable: levels, faults
   peak memory: 43.05 GiB of resident memory in the process tree, 69.2 min, exit 0

Not run for this record: CI on a clean clone (the landing's CI is its first
at this commit). The skew stage adds 3.4 minutes to CI's flow step.
