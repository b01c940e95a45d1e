Run 27: the ECO revision on run 25's layout
===========================================

``make eco`` at ``e66e0db`` on run 25's routed database (``bde695b``), whose
build folder was copied in with its input stamps, so that nothing of the base
was rebuilt. The ECO script took 40 s on 4 threads and wrote the ECO's
database, DEF, both netlists, SPEF for each corner and, by the base's merge,
the GDS. Sign-off's light checks then read the ECO with
``signoff/dme_pim_eco.toml``.

What the script changed
-----------------------

.. code-block:: text

   pin zone: 44 pins, pitch 1.36 um, x 2577.8 to 2639.0 um on the north edge
   pin nets rerouted: 44
   cells resized on ECO port paths: 66
   nets of resized cells rerouted: 130
   fill and decap cells: 107395 of 107427 back in place
   router violations: 0
   cells added: 2
   cells moved: 0
   cells resized: 66
   nets rerouted: 141

The 44 bin pins stand on met2 at the north edge, 1.38 µm apart (three met2
tracks, the nearest to the base pitch of 1.36 µm), ``bin_data[0]`` at the
east end. The repair resized 66 cells in place and added none. The two cells
added are diodes (``ANTENNA_135`` and ``ANTENNA_136``) that the router put on
rerouted nets. Sign-off's frozen check counts 0 cells added, 0 moved, 66
resized and 145 nets rerouted, and the share of the base's 129,466 placed
cells is 0.051%.

========================================================================================  =====  ==================================================
resize                                                                                    cells  where
========================================================================================  =====  ==================================================
``dlygate4sd3_1`` to ``dlygate4sd2_1``                                                    26     hold delay on the sample inputs' paths
``dlygate4sd3_1`` to ``clkbuf_2``, ``clkbuf_4``, ``dlygate4sd1_1`` or ``dlymetal6s6s_1``  11     hold delay on the sample inputs' paths
``buf_1`` to ``clkbuf_2``, ``buf_4`` or ``buf_6``                                         25     bin output port buffers
``buf_1`` or ``clkbuf_1`` to ``buf_2``                                                    2      input buffers of ``smp_valid`` and ``bin_ready``
``clkbuf_1`` to ``buf_6``                                                                 1      hold buffer of ``bin_ready``
``nand2_1`` to ``nand2_2``                                                                1      ``bin_ready`` to the output register's load enable
========================================================================================  =====  ==================================================

Port slack
----------

Worst slack of each port group at ss (setup) and ff (hold), with the ECO's
constraints. The flow's figures come from the script's own timing (base SPEF
before, its extraction after), sign-off's from the slack check's timing of the
ECO layout (``sta.tsv`` of mode func).

=================  ===============  ===============  ===============  ===============
port group         base (flow)      pins moved       ECO (flow)       ECO (sign-off)
=================  ===============  ===============  ===============  ===============
``smp_*`` inputs   -0.916 / +0.433  -0.916 / +0.433  +0.094 / +0.200  +0.292 / +0.109
``bin_*`` outputs  -0.389 / +1.363  -0.507 / +1.381  -0.424 / +1.367  -0.551 / +1.432
``bin_ready``      +0.026 / +0.528  -0.026 / +0.541  +0.090 / +0.516  +0.583 / +0.442
=================  ===============  ===============  ===============  ===============

The sample inputs fail 4.63 ns on the base because hold repair put chains of
``dlygate4sd3_1`` on them (six on ``smp_data[21]``, 1.2 ns each at ss and
0.36 ns at ff) and left about 1 ns of hold slack at ff. One or two cells of
each chain take a smaller delay gate or a buffer, which closes setup and keeps
hold above 0.05 ns.

The bin outputs cannot be closed by sizing. Their registers are clocked at
3.32 ns at ss, ``sedfxtp_1`` takes 1.04 ns to Q and the port buffer 0.4 ns, so
data reaches the pin near 4.77 ns against 4.349 ns. Moving the pins north
added up to 0.12 ns of wire, and the repair won back up to 0.09 ns in the 25
port buffers that had room to grow in place. No register was resized: a
larger register is slower at this load (on ``bin_data[6]``, ``sedfxtp_2``
-0.09 ns and ``sedfxtp_4`` -0.42 ns against ``sedfxtp_1``), so the time must
come from an earlier port tree in the base.

Moving ``bin_ready`` cost it 52 ps and put it 26 ps under its 3.70 ns
budget, and the repair upsized its input buffer, its hold buffer and the
``nand2`` behind them.

Flow and sign-off differ by 0.13 to 0.49 ns on these ports, in both
directions. The repair aimed at the flow's figures, and sign-off's are the
ones that count.

Sign-off
--------

``signoff run signoff/dme_pim_eco.toml --only lock,sdc,constrained,exceptions,
corners,parasitics,slack,clocks,electrical,equiv,structure,crossings,frozen,
placement,macros,grid,routing,goals`` (out folder ``wt_eco_so_3``):

.. code-block:: text

   PASS  grid, structure, macros, placement, crossings, equiv, parasitics,
         electrical, corners, frozen, exceptions, constrained, clocks, sdc, routing
   FAIL  slack        41 of 42 items passed, 237 s
         fail output_setup/func/ss_100C_1v60: -0.55059 ns (at least 0),
         u_out_stage.bin_data[6]$_DFFE_PP_/Q to bin_data[6]; 43 of 78 endpoints miss
   ERROR goals        4 of 5 items passed
         error bench_symbol_cycles: this run measured no figure bench_symbol_cycles
   N/A   lock         (no locked files beside this copy, so nothing was compared)
   figures: cells_added=0 cells_removed=0 cells_resized=66 cells_moved=0
         nets_rerouted=145 eco_changed_pct=0.050978 hold_slack_ns=0.028918

With the pending rows in place, ``--only slack,placement,frozen,goals`` (out
folder ``wt_eco_so_4``) reads slack as OPEN, with the same figures.

``equiv`` proves the ECO's netlist equal to the frozen netlist (run 25's
routed one) for all 24,695 registers, 78 outputs and 647 macro inputs, and
``frozen`` finds no change of ports, logic, clock tree, outline or placement.
The goals error comes from the bench, which was not run. Setup at ss
elsewhere reads +0.123 ns, as on run 25, and hold +0.029 ns (shift, ff).

Port budgets. The locked limits' ``smp_*`` and ``bin_*`` entries (3.70 ns)
come before the ECO's own (4.63 ns) and bind first. A copy of the project
whose ECO SDC gives those ports 4.0 ns passed sign-off's sdc check
(``input_delay/func`` and ``output_delay/func``, out folder
``wt_eco_so_sdcbad``), while its ``unmatched`` item reported that every
tighter entry binds. ``make eco-budgets`` holds the ECO's SDC to the ECO's own
entries instead:

.. code-block:: text

   PASS  input budget 4.63 ns on 38 ports (smp_valid smp_sos smp_stream* smp_data*): late delay 4.630 to 4.630 ns
   PASS  output budget 4.63 ns on 43 ports (bin_valid bin_data* bin_rel* bin_stream* bin_index*): late delay 4.630 to 4.630 ns

and ``make eco-budgets-bad`` fails on the 4.0 ns copy.

Lock. The copy of the project that this run used had no locked files beside
it, so the lock check was N/A above. In a copy placed beside the locked files it failed
with "1 files that are not locked set timing.port.against, which moves the
locked budgets", and it passes since the ECO's port entries leave
``against`` to the locked ones (``d85d0bb``). The sdc check on that
configuration passes 21 of 21 items (out folder ``wt_eco_so_5``).

Own checks
----------

* ``make eco-equivalence``: exit 0 in 3 s (mode strict, register by
  register), and exit 1 in 4 s on a copy with two delay-line address
  inverters exchanged.
* ``make eco-floorplan-check``: every pin on its edge, the 44 bin pins in name
  order from east to west and inside the ECO zone, utilization 67.3% without
  fill and decap. ``make eco-floorplan-check-bad`` fails on a copy with
  ``bin_data[0]`` and ``bin_data[1]`` exchanged.
* ``make eco-budgets`` and ``make eco-budgets-bad`` as above.

A change of ``tools/tools.mk`` during this work made ``make`` rebuild the base
from synthesis. The rebuilt ``5_final`` database, DEF, netlist and both SPEF
files were byte for byte those of run 25.

Not run
-------

A ``make -n signoff`` started whole sign-off runs of the base and of the ECO
outside the lock, because make runs a recipe line that holds ``$(MAKE)`` even
under ``-n``. They were stopped after about 35 minutes without a report, and
the recipe now keeps each sign-off run on a line of its own (``3ece2ac``).

``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``,
``rtl``, ``antenna``, ``power``, ``ir``, ``drc``, ``lvs``, ``rebuilt``,
``levels``, ``faults`` and ``record`` were not run on the ECO. The script's own
``check_antennas`` found no violation. ``signoff/pending`` lists the bin
outputs' slack, the RTL check and the port-budget rule.
