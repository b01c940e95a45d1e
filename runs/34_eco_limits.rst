Run 133 signed off against the ECO's own limits
===============================================

The ECO revision tightens the sample input delay and the cleaned-bin output
delay to 4.63 ns. Its sign-off configuration included the base's locked
limits, whose sample and bin port entries (3.70 ns) bind those ports first, so
the configuration's own 4.63 ns entries bound nothing and sign-off held the
ECO's SDC to 3.70 ns there. The limits of the ECO are now a locked file of
their own, the base's with the sample inputs and the cleaned-bin outputs at
4.63 ns against the pin, and the ECO's configuration includes it in place of
the base's. No layout was run: these are sign-off runs on run 133's layout,
on 4 cores each, one at a time.

The configuration's own port entries, the pending row of the port budgets and
the project's stand-in check (``make eco-budgets``) were removed.

Sign-off's sdc check on a bad copy
----------------------------------

``signoff run --only sdc`` on a copy of the ECO's configuration whose
functional SDC sets 4.0 ns on the sample inputs and bin outputs, and on the
ECO's own configuration, side by side into folders of their own:

.. code-block:: text

   4.0 ns copy:
   FAIL  sdc          19 of 21 items passed, 732 s
           fail input_delay/func: smp_data[0], smp_data[10], smp_data[11] and 35 more: [0, 4] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 4.63)
           fail output_delay/func: bin_data[0], bin_data[10], bin_data[11] and 40 more: [0, 4] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 4.63)
   peak memory: 10.41 GiB of resident memory in the process tree, 12.3 min, exit 1
   ECO's SDC:
   PASS  sdc          21 of 21 items passed, 726 s
   peak memory: 10.4 GiB of resident memory in the process tree, 12.2 min, exit 0

The copy fails on the 38 sample inputs and the 43 bin outputs, ``smp_ready``
and ``bin_ready`` aside, which keep 3.70 ns.

Whole sign-off
--------------

``signoff run signoff/dme_pim_eco.toml -j 4 --record`` on run 133:

.. code-block:: text

   PASS  sdc          21 of 21 items passed, 2245 s
   PASS  frozen       5 of 5 items passed, 1214 s
   PASS  slack        42 of 42 items passed, 1185 s
   setup/func/ss_100C_1v60 | 0.021064 ns (at least 0), u_pulse_det.near[3][1]$_DFF_P_/Q to u_pulse_det.metric_x[0][17]$_DFF_P_/D
   output_setup/func/ss_100C_1v60 | 0.23824 ns (at least 0), bin_data[21]$_DFFE_PP_/Q to bin_data[21]
   hold/func/ff_n40C_1v95 | 0.054851 ns (at least 0), u_pulse_det.energy_chain[130][14]$_DFF_P_/Q to u_pulse_det.near[2][16]$_DFF_P_/SCD
   SIGNOFF PASS dme_pim_eco: 31 passed; not applicable: levels, faults, record
   peak memory: 43.7 GiB of resident memory in the process tree, 71.6 min, exit 0

The SDC is the one timed before, so every figure of the report but the RTL
simulation's run time equals that of run 133's release run (run record 33),
and ``runs/signoff.csv`` was written with the same values.

Release run
-----------

``signoff run signoff/dme_pim_eco.toml -j 4 --release`` into a folder of its
own, after the recorded run:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dme_pim_eco: 32 passed; not applicable: levels, faults
   peak memory: 41.91 GiB of resident memory in the process tree, 66.7 min, exit 0

``make -k eco-checks`` then passed: the ECO's floorplan check and timing gate,
each failing on its bad input, and the ECO's equivalence job, whose result for
the same inputs stood in the build.

CI on a clean clone
-------------------

``.ci/run`` on a clean clone of ``b7eeab5`` with an empty HOME, alone on the
machine after the release run:

.. code-block:: text

   ci: pass flow (4477 s)
   ci: pass equivalence (199 s)
   ci: pass early (123 s)
   ci: pass function (4831 s)
   16 passed, 0 failed

It took 4,832 s. The clone's flow rebuilt run 132's ``5_final.def``,
``5_final.v`` and ``4_skew.odb`` byte for byte; its GDS differs from the
build's in bytes only, which was not traced further. ``b7eeab5`` is release
1.3.
