Runs 98 to 100: release 1.2's base revisions and sign-off's memory
==================================================================

Release 1.2 keeps release 1.1's function on its base revisions and puts
spare cells into their base layers (run record 29). These runs rebuild the
base on the project's main line and sign it off, and measure what each whole
sign-off takes in memory and time.

Run 98: the layout hooks
------------------------

The layout program's own commands and options (the routed repair, the
incremental edits, the routing check and the tree builder's bounds) moved from
the flow scripts into hooks in the tool folder. The tree, route and final
stages and the ECO were run again from run 94's placement through the hooks,
at the flow's fixed thread count of 8. The final DEF and netlist of both
revisions, the tree and route databases, every stage report apart from its
runtime line and the ECO's arrival file came out byte for byte as on runs 94
and 95. Only the SPEF files' date line differs.

Runs 99 and 100: the spare-cell base
------------------------------------

Run 99 is the main line's build of the spare-cell base, from synthesis to
GDS, and run 100 its I/O ECO. Both came out byte for byte as trial run 97
and its ECO: the placed DEF, the final DEF and netlist, and the ECO's DEF.
CI on a clean clone of ``8407ba4`` passed 14 of 14 steps in 1,255 s and its
flow rebuilt run 99's final DEF byte for byte. The flow step took 969 s.
CI on a clean clone of ``d50a4af``, with the fixed revisions merged, passed
14 of 14 steps in 1,249 s and again rebuilt run 99's final DEF byte for byte.

``make -k checks eco-checks`` on runs 99 and 100 passed every check and
failed each on its bad input.

.. code-block:: text

   flow gate: setup slack 0.043 ns at the slow corner
   flow gate: hold slack 0.062 ns at the fast corner
   ECO PINS PASS: worst ECO output slack +0.220 ns
   func   ss      core_skew   0.336   0.336    0.00 to 0.45   pass
   func   ff      core_skew   0.216   0.216    0.00 to 0.25   pass
   clock report: PASS
   PASS  standard-cell utilization 67.03% (at most 68% placed)
   PASS  352 read data pins, every capture register within 40 um (farthest 31.5 um, out_rd_data\[9\]$_DFFE_PP_ from u_out_ram.u_macro/dout1[9])
   SCAN PASS: 8 chains shift
   spare reach: PASS
   ECO BUDGETS PASS: 0 failed

Run 99's whole sign-off (``signoff run signoff/dme_pim.toml -j 4 --record``)
ended in SIGNOFF PASS with 30 checks passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 470 s
   PASS  lvs          11 of 11 items passed, 1595 s
   figures: ... power_mw=273.01 period_ns=9.259 setup_slack_ns=0.044844 hold_slack_ns=0.062285 ...
   SIGNOFF PASS dme_pim: 30 passed; not applicable: frozen, levels, faults, record
   peak memory: 41.23 GiB of resident memory in the process tree, 46.6 min, exit 0

The spare cells needed no entry in the configuration. Sign-off's equiv check
paired all 24,808 registers of the netlist and its rtl check proved 23,223 of
the RTL's 24,695 registers, leaving the rest to its random runs as on run 94.
The 130 spare flops have their clock pins on their cluster's low tie net, so
the clock report's 24,819 sinks (24,749 on ``clk``, 70 on ``cfg_clk``) hold
none of them, and they draw no clock power.

Run 100's whole sign-off (``signoff run signoff/dme_pim_eco.toml -j 4
--record``) ended in SIGNOFF PASS with 31 checks passed, the frozen check
among them (0 cells added, moved or removed, 1 resized, 0.0008% of the
placed cells):

.. code-block:: text

   figures: ... power_mw=273.01 period_ns=9.259 setup_slack_ns=0.044844 hold_slack_ns=0.062285 ... eco_changed_pct=0.00075732
   SIGNOFF PASS dme_pim_eco: 31 passed; not applicable: levels, faults, record
   peak memory: 42.74 GiB of resident memory in the process tree, 52.9 min, exit 0

The ECO's own report had read -0.009 ns of setup for the whole design on the
layout program's extraction. Sign-off's extraction reads +0.045 ns, the same
worst end as run 99's.

Sign-off's memory
-----------------

A ``make signoff`` from a clean checkout of ``d21e385`` ended SIGNOFF FAIL
on a machine of the project's size (15 cores, 48 GiB): the kernel stopped the
rtl check's RTL reader for memory while the other checks ran beside it.
``scripts/peak_memory.py`` now wraps every sign-off run of ``make signoff``
and records its wall time and the largest sum of resident memory over its
process tree, sampled every 2 s. Shared pages count once in each process, so
the sum errs high.

==============================  =====  ==========  =========  =======================================
run                             cores  peak (GiB)  time       largest processes (GiB)
==============================  =====  ==========  =========  =======================================
run 94's layout (measurement)   6      37.5        7.1 min    stopped: RTL reader 20.8 killed
run 99                          4      41.2        46.6 min   RTL reader 28.8, OpenROAD 9.9, Yosys 8.8
run 100, first attempt          4      39.2        27.0 min   stopped: RTL reader 30.7 killed
run 100, second attempt         4      31.8        8.6 min    stopped: RTL reader 24.0 killed
run 100                         4      42.7        52.9 min   RTL reader 30.3, OpenROAD 9.9, Yosys 8.7
==============================  =====  ==========  =========  =======================================

The three stopped runs shared the machine with other jobs that took 10 to
33 GiB, among them other sign-off checks run one group at a time. The RTL
reader alone grows to 24 to 31 GiB whatever the core count, so fewer cores
cannot bring a run much under 40 GiB; they only keep other large checks from
running beside it. ``make signoff`` runs each sign-off on 4 cores, one after
the other, and a sign-off run needs the machine to itself. On 4 cores a run
takes 47 to 53 minutes, against 33 minutes with every check started at once
on release 1.1's runs.

The fixed revisions on the main line
-------------------------------------

``make mfix`` on the main line rebuilt runs 120 and 121 byte for byte (their
DEFs against the trial folder's). The main line's hook file had gained the
fix's routing hook, which is an input of every layout stage, so the tree,
route, final and ECO stages ran again first and rebuilt runs 99 and 100 byte
for byte as well (final DEF, netlist and the ECO's DEF). ``make views`` then
built the fixed revisions' views, and ``make release-views`` committed them
marked as not signed off. ``make -k mfix-checks`` passed every check but the
timing aim, which fails as it must while lanes 1 to 3 miss setup:

.. code-block:: text

   equivalence: exit 0 after 25 s on build/mfix/dme_pim_mfix.v, where 0 is due
   equivalence: exit 0 after 24 s on build/eco_mfix/dme_pim_eco_mfix.v, where 0 is due
   setup aim at the slow corner: MISSED, worst -0.682 ns against 0.000 ns
   hold aim at the fast corner: met, worst 0.062 ns against 0.020 ns
   mask layers that differ: mcon met1 met2 met3 met4 via via2 via3
   ECO BUDGETS PASS: 0 failed
   SCAN PASS: 8 chains shift

Before and after
----------------

==========================  ====================  =====================  ============================
figure                      release 1.1 (94, 95)  release 1.2 (99, 100)  fixed revisions (120, 121)
==========================  ====================  =====================  ============================
sign-off, base and ECO      PASS, PASS            PASS, PASS             not run whole
setup at ss                 +0.098 ns             +0.045 ns              -0.682 ns (their own timing)
hold at ff                  +0.057 ns             +0.062 ns              +0.062 ns (flow)
power at the workload       273.7 mW              273.0 mW               not measured
clock group                 63.9 mW               63.9 mW                not measured
utilization, routed         66.88%                67.03%                 same cells
spare cells                 none                  1,885 (1.08%)          35 reconnected
IR drop, VDD                0.149%                0.148%                 not measured
ECO: added, moved, resized  0, 0, 1               0, 0, 1                no cell changed
``make eco-pins``           +0.229 ns             +0.220 ns              unchanged
==========================  ====================  =====================  ============================

Not run
-------

* A whole sign-off of ``dme_pim_mfix`` and ``dme_pim_eco_mfix``. Their slack
  and electrical checks fail when run alone (run record 30), so such a run
  could not pass, and each takes the machine for about 50 minutes.
* ``make signoff`` from a clean checkout, which now builds all four layouts
  and runs four whole sign-offs one after the other (about 3.5 hours of
  sign-off on 4 cores), and ``signoff run --release`` on the four
  configurations.

The ``tool:`` row on the ECO's port budgets was tried again on run 100's
layout: sign-off's sdc check, run alone on a copy of the configuration whose
functional SDC gives the sample and bin ports 4.0 ns, again passed 21 of 21
items, so the row stays and ``make eco-budgets`` stands in.
