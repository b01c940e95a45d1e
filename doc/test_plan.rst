dme_pim test plan
=================

``dme_pim`` is checked against the bit-exact reference model
(``model/dme_pim_model.py``) at three levels. The top-level testbench drives
the block's ports from case files that the model writes and compares every
cleaned bin. The lane-level test runs ``bin_lane`` alone against the model's
iterations, and two unit tests cover the estimate port and the register port.
All testbenches are written from the specification and the interface
specification. Sign-off runs the top-level testbench on the RTL and both
netlists, and measures its coverage and the mutants it catches.


Top-level testbench
-------------------

``tb/dme_pim_tb.sv`` has twelve runs, each named by its plusargs. The case
files are in ``tests/cases`` and are written by ``tests/gen_cases.py``. The
same runs check both functions of the block (section Revisions).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - what it covers
   * - ``test=workload``
     - Five symbols with six pairs in every list, samples offered whenever
       ``smp_ready`` allows and bins taken every cycle. Every bin is compared,
       and the run prints ``FIGURE symbol_cycles``, the throughput figure.
   * - ``test=registers``
     - Reset values, every writable bit with four patterns, read-only
       registers and 24 unused addresses ignoring writes, FRAME_ERR from a
       wrong stream field and from a misplaced ``smp_sos``, the STATUS
       write-1-to-clear rules, and both resets in shift mode.
   * - ``test=pulses``
     - Random pacing, zero to eight pairs a stream in both modes, an odd
       BLANK_W and framing errors in the case. PAIR_OVF and FRAME_ERR must be
       set at the end and clear on a write of 1.
   * - ``test=half_pulses``
     - Gaussian DME pairs with one pulse half-way between two samples, and
       estimates of 0. Besides every bin, the cleaned bins' energy must be
       20 dB below that of the same input without cancellation (section
       Pulses between samples).
   * - ``test=backpressure``
     - Random ``bin_ready``, then 20,000 cycles without it (the queue fills,
       the lanes hold and the time-buffer stall stops the samples), then a
       reader that takes one bin in sixteen. A full-scale stream drives the
       FFT into both clamps.
   * - ``test=estimates``
     - Five estimate sets: two back to back, one sent slowly across a lane
       symbol start and two ending in later rounds. Each symbol is compared
       with the set that the rise of ``est_ready`` names.
   * - ``test=detector``
     - DET_EN cleared in the middle of symbol 0 and set in the middle of
       symbol 1, so that symbol 1 has empty lists and symbol 2 starts with a
       cleared energy history.
   * - ``test=resets``
     - A core reset cuts the traffic during a held read, and samples are
       offered from the first cycle after it. A second core reset falls 20
       cycles into lane symbol 0, while the first pair lists are fetched. The
       register port is then reset alone during a read and read in its first
       cycle, and a last core reset comes in shift mode with the core clock
       stopped while the queue streams bins.
   * - ``test=reset_min``
     - Each reset at its minimum length (240 ns and 180 ns), alone and
       together, from a random state after random traffic, and in every
       ``cfg_clk`` cycle of a read and of a write, then a whole case after a
       reset of both.
   * - ``test=pair_zero``
     - An X pair at sample 0 of every symbol on every stream and list writes
       that land while the lanes still read the lists of two symbols before
       (design review R1). The case runs at real-time pacing, then after a
       reset of both domains at full pace.
   * - ``test=reliability``
     - Case ``rel_floor`` at REL_SHIFT 31, where every data bin of revision 1
       reads 0, then a reset of both domains, ID as the first access, and case
       ``rel_weak`` at REL_SHIFT 12 with random pacing and ``bin_ready``. In
       ``rel_weak`` 734 of 1,600 data bins read 0 at revision 1, among them the
       64 whose channel estimate is 0, and 293 read 1.
   * - ``test=identity``
     - ID as the first access after the first reset, after each reset at its
       minimum length from random traffic, after a write of its complement and
       after both resets in shift mode.

In every run the testbench also holds the port rules of the interface
specification: the ready outputs and ``bin_valid`` are low during a core
reset and never unknown, ``bin_valid`` stays low until a start of symbol has
been taken, a waiting bin never changes, ``est_ready`` is low in the cycle
after an ``est_last`` transfer, ``smp_ready`` never falls at real-time pacing
with ``bin_ready`` high, and the register port keeps the four-phase rules and
its acknowledge timing. Every bin taken, whether scored or not, must read a
reliability of 0 on a null bin, and of 1 or more on a data bin at revision 2.


Pulses between samples
~~~~~~~~~~~~~~~~~~~~~~

Pulse positions lie on the half-sample grid, and with spacings of 15 and 45
half samples one pulse of every pair lies half-way between two samples. Case
``half_pulses`` is built from the pulses' time-domain formula, not from the
model's spectrum, so that it tests the pair spectra against real pulses. In
each of three symbols every stream carries one pair and nothing else:

* an X or a Y pair at random, Gaussian pulses of sigma 0.93 samples and peak
  20,000, with a random carrier phase,
* the first pulse on sample 4 to 9 of the cyclic prefix, the second 7.5 or
  22.5 samples later, half-way between two samples inside the window,
* GAIN[k] = round(32000 exp(-2 pi^2 sigma^2 k^2 / 4096)), the pulse's own
  spectrum, NORM_1 = 3540 (a least-squares fit of one pulse), NORM_X = NORM_Y
  = 0x0800, SHIFTS 0x0C0F, THRESH 25,000 and BLANK 0,
* an estimate set of zeros, so that every decision is 0 and the lanes fit the
  pulse alone.

The generator stops unless the detector lists every pair once with in1 = 0
and in2 = 1. It runs the model a second time with every norm at 0, which
cancels nothing, and writes that run's bin energy into ``energy.hex``, summed
over all bins and for each stream of each symbol. The energy of a bin is
I^2 + Q^2 of its 12-bit ``bin_data``.

The run compares every bin with the model, then sums the energy of the
cleaned bins it took. It fails unless 20 dB is removed in all (at most 1% of
the energy left) and 10 dB in each stream of each symbol. The mended lanes
remove 22.6 dB in all and 13.4 dB in the worst stream (stream 7 of symbol 2).
The 12-bit output and the half-sample grid limit the figure to the low 20s of
dB, so the total bound keeps 2.6 dB of margin. The arithmetic that took the
unsigned bin frequency above bin 32 removes 0.0 dB, and no stream reaches
0.1 dB, so either bound fails it by far. The per-stream bound also catches a
fault that reaches only some lanes, modes or symbols. The generator stops if
a new model falls below either bound.

The run fails on the lane that takes the bin frequency unsigned. In a scratch
copy with that ``bin_lane`` it stops at the first bin:

.. code-block:: text

   ERROR at 83539.830 ns, cycle 9020: MISMATCH test=half_pulses symbol 0 output 0: expected stream 0 bin 0 data 002fff rel 00, got stream 0 bin 0 data 02dffd rel 00

With the case also written by the model of that arithmetic, every bin matches
and the energy check alone fails:

.. code-block:: text

   energy: 1919772 left of 1923724 without cancellation, 0.0 dB removed; worst stream 8 of symbol 1, -0.0 dB
   ERROR at 425417.305 ns, cycle 45940: ENERGY in all: 1919772 of 1923724 left, 0.0 dB removed, at least 20 dB required
   ERROR at 425417.305 ns, cycle 45940: ENERGY symbol 0 stream 0: 40331 of 40306 left, -0.0 dB removed, at least 10 dB required

On the mended RTL the run passes:

.. code-block:: text

   energy: 10565 left of 1923724 without cancellation, 22.6 dB removed; worst stream 7 of symbol 2, 13.4 dB

Twelve runs
~~~~~~~~~~~

Sign-off allows twelve runs, and the design descriptions listed twelve
before ``half_pulses``. The two runs of ``pair_zero`` (``+pace=real`` and
``+pace=full``) became one, ``test=pair_zero``, to make room. It runs the case
at real-time pacing from the first reset, then resets both domains at their
minimum length, reads ID as the first access and runs the case again at full
pace. Both parts keep every check of the runs they replace: the same case,
pacing and expected bins, the port rules and the end registers. ``+pace=real``
or ``+pace=full`` still runs one pace alone. Both design descriptions list
the same twelve runs. Sign-off's bench check at ``1319006`` passed all twelve
in 10.1 s of simulation together (``rtl_simulation_s``), against the 40 s it
allows. Run alone, ``pair_zero`` and ``half_pulses`` took 1.0 to 1.6 s
each.

Changes to the testbench for these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``load_case`` reads ``energy.hex`` where a case has one.
* ``take_bin`` adds every bin's energy to a total and to its symbol and
  stream, and ``score_start`` clears them.
* ``check_energy`` and run ``half_pulses``.
* ``run_pair_zero`` runs both paces without ``+pace``, and its watchdog is
  180,000 cycles.
* Run ``fill_reset``, which waits for ``fill_reset_request`` and is run only
  by the loop-fill reset check (section Checks of our own).

No earlier check or expected value changed. ``tests/gen_cases.py`` still
writes every other case byte for byte as before.


Revisions
---------

The RTL carries revision 1 (release 1.1's function) and revision 2 (the
metal-fixed layouts), selected by the define ``PIM_REVISION_2``. The
testbench reads the same define, which the design description of the fixed
layouts gives to the RTL and the testbench alike, so sign-off's
``dme_pim`` and ``dme_pim_eco`` run revision 1 and ``dme_pim_mfix`` and
``dme_pim_eco_mfix`` run revision 2. Both descriptions list the same twelve
runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - revision 1
     - revision 2
   * - ID after a reset
     - 0x504D_0104
     - 0x504D_0204
   * - expected bins of ``rel_floor`` and ``rel_weak``
     - ``exp.hex``, the model at revision 1
     - ``exp_rev2.hex``, the model at revision 2
   * - expected bins of the other cases
     - ``exp.hex``
     - ``exp.hex`` with every data bin's 0 raised to 1
   * - ``bin_rel`` of a data bin, any run
     - not judged beyond the case
     - 1 or more
   * - ``bin_rel`` of a null bin, any run
     - 0
     - 0

The older cases are locked and hold revision 1's bins only, and
``half_pulses`` holds them alone too. Revision 2 differs from them only where
a data bin reads 0, so the testbench raises those expected bytes to 1. We
checked that rule against the model with the signed bin frequency, by running
the builders of ``tests/gen_cases.py`` with the model at revision 2 into a
scratch folder. All nine cases gave exactly the raised bins, and every other
file was the same. The generator also checks it for ``half_pulses``, whose
estimates of 0 leave every data bin at 0 in revision 1.

.. list-table::
   :header-rows: 1

   * - case
     - bins
     - data bins raised to 1
   * - ``workload``
     - 5,120
     - 132
   * - ``pulses``
     - 2,048
     - 194
   * - ``backpressure``
     - 3,072
     - 77
   * - ``estimates``
     - 15,360
     - 389
   * - ``detector``
     - 3,072
     - 54
   * - ``reset_a``
     - 2,048
     - 34
   * - ``reset_b``
     - 1,024
     - 32
   * - ``pair_zero``
     - 2,048
     - 62
   * - ``half_pulses``
     - 3,072
     - 2,400

``tests/gen_cases.py`` runs the model at both revisions for ``rel_floor`` and
``rel_weak`` and stops unless they differ only in ``bin_rel``, exactly where
revision 1 reads 0 on a data bin. ``rel_floor`` must floor all 1,600 data
bins, and ``rel_weak`` must hold at least 400 zeros, 50 ones and 100 larger
values, and a 0 on every bin whose estimate is 0.

Changes to the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench was taken out of the lock for this change, while the cases stay
locked. Every earlier check is kept as it was, and at revision 1 every earlier
expected value is the same.

* ``REVISION`` follows ``PIM_REVISION_2``, and ``ID_VALUE`` is
  {0x504D, ``REVISION``, 0x04} instead of the fixed 0x504D_0104. The reset
  value table, the register run and the reset runs use it as before.
* ``load_case`` reads the expected bins through ``load_expected``, which picks
  ``exp_rev2.hex`` at revision 2 where the case has one, and otherwise raises
  a data bin's expected 0 to 1 at revision 2.
* ``check_reliability`` judges every bin taken (null bin 0, and at revision 2
  data bin 1 or more) and counts zeros and ones, which ``score_start`` clears
  for each case.
* New runs ``reliability`` and ``identity``, and the revision in the first
  line of every run.

Seen to fail
~~~~~~~~~~~~

``make revision-runs`` runs the two new runs in the simulator on the RTL of
``REVISION`` (1 by default), and ``make revision-runs-bad`` runs them with the
testbench of the other revision, which must fail both. A define set in a file
between the RTL and the testbench reaches the testbench alone. At revision 1
the testbench of revision 2 reports:

.. code-block:: text

   ERROR at 83956.530 ns, cycle 9065: data bin 1 of stream 0: bin_rel 0, revision 2 reads 1 or more
   ERROR at 83956.530 ns, cycle 9065: MISMATCH test=reliability symbol 0 output 4: expected stream 0 bin 1 data fe600e rel 01, got stream 0 bin 1 data fe600e rel 00
   ERROR at 1057.305 ns, cycle 113: ID 504d0104, expected 504d0204 for revision 2

and at revision 2 the testbench of revision 1 reports:

.. code-block:: text

   ERROR at 83956.530 ns, cycle 9065: MISMATCH test=reliability symbol 0 output 4: expected stream 0 bin 1 data fe600e rel 00, got stream 0 bin 1 data fe600e rel 01
   ERROR at 1057.305 ns, cycle 113: ID 504d0204, expected 504d0104 for revision 1

The older runs fail in the same way. The ``workload`` run of the revision 1
testbench on revision 2's RTL stops at the first floored bin:

.. code-block:: text

   ERROR at 84928.830 ns, cycle 9170: MISMATCH test=workload symbol 0 output 75: expected stream 3 bin 18 data ffc005 rel 00, got stream 3 bin 18 data ffc005 rel 01

Each run that passes prints its counts, for example at revision 2:

.. code-block:: text

   rel_floor, revision 2: data bins read 0 in 0 and 1 in 1600, null bins 0 in 448
   rel_weak, revision 2: data bins read 0 in 0 and 1 in 1045, null bins 0 in 448
   ID 504d0204 after the first reset: revision 2, 4 lanes

Sign-off runs the testbench in Verilator. We also ran all twelve runs of each
revision in the four-state simulator at ``30f3dca``. All 24 print ``BENCH
PASS``, and 22 end without an error. In ``registers`` at both revisions the
immediate assertion of ``pulse_det`` ("two peaks of one mode on one sample")
fails four times, at 215.0 to 217.9 µs, while the run sends its few samples
for the FRAME_ERR checks with THRESH at 0x49329. The hit flags it reads are
unknown there, not both set, so the simulator fails the assertion on an
unknown value. The run fails the same way at ``6fd6f87``. Sign-off's
two-state runs pass it, and no output of that run is judged to be unknown.

The other checks under ``tests/`` take ``REVISION=2`` too. The four-state
check, the lane test, the unit tests and the lane hold watch pass at both
revisions with their bad inputs. The register unit test expects ID
0x504D_0204 at revision 2, and the lane test raises its vectors' zeros on data
bins as the testbench does. Without that step the lane test fails at revision
2 on ``lane_shifts`` (``output word of bin 1``). At ``REVISION=2`` the
netlist run of the four-state check reads revision 2's synthesized netlist
(``make synth-mfix``). We ran it on both netlists with the change that added
it, each synthesized on four threads. Revision 2's (105,867 cells, 24,808
registers) and revision 1's both passed, with 466 core cycles and 105
register-port cycles checked. The scan shift reads the layout's netlist and no
ID, so it needs no define.


Lane-level and unit tests
-------------------------

The lane-level test (``tests/lane``) compares each lane's decisions,
residuals, projection sums, amplitudes and output words with the model, with
the lane enable held on random cycles, under the testbench's commands and
under ``lane_sched``'s sequencer, and checks the loop fill of 12 cycles. The
unit tests (``tests/unit``) check the estimate port's set handover and the
register port's map, STATUS rules and resets in every phase of a transfer.
The notes Lane-level test and Unit tests give their runs and the broken
copies that each must reject.


Checks of our own
-----------------

* The four-state reset check (``tests/xcheck``) starts the RTL and the
  synthesized netlist from an unknown state and requires every control output
  to be known once the resets have acted.
* The scan shift simulation (``tests/scan``) shifts a pattern through each of
  the eight chains of the last netlist.
* The lane hold watch (``tests/hold``) confirms, in the backpressure run, that
  every hold of the lanes begins where the gain register and the decision
  operands have nothing new to load. It backs two of the reasons below.
* The loop-fill reset check (``tests/fill``) resets the core for 240 ns six
  enabled lane edges after the last projection sum of pass 4 in round 0, then
  runs case ``reset_b`` with a new estimate set and samples from a new
  ``smp_sos``, with ``bin_ready`` high. Every bin is compared, and no
  assertion may fail. It needs the lanes' internal signals to place the
  reset, so it runs the testbench's ``fill_reset`` run inside a watch, outside
  sign-off's bench. It fails on a loop-fill assertion whose history survives
  the reset (``a_loop_fill`` in all four lanes about 12 enabled cycles into the
  next lane symbol), and passes on the one that judges no fill with an edge
  in reset.


Landing checks
--------------

``make ci`` runs the lane-level test, the unit tests, the hold watch, the
loop-fill reset check and the revision checks as steps of their own ahead of
the layout flow, each with its bad inputs. The times of the first three are as
the CI steps measured them at ``c977712``, with the machine shared with other
work. The two revision steps were timed from the command line at ``0601788``,
which added them, and the fill step, with its share of ``revision2``, at
``72bc785``. Together they add about a minute to the 30 minutes that CI aims
at.

.. list-table::
   :header-rows: 1

   * - step
     - command
     - seeds
     - runs
     - bad inputs
     - time
   * - ``lane``
     - ``make lane``
     - 1, 2, 3
     - 39
     - 3 at each seed
     - 20 s
   * - ``unit``
     - ``make unit``
     - 1 to 5
     - 15
     - 2
     - 3 s
   * - ``hold``
     - ``make lane-hold lane-hold-bad``
     - 1, the testbench's default
     - 1
     - 1
     - 4 s
   * - ``fill``
     - ``make fill-reset fill-reset-bad``
     - 1, the testbench's default
     - 1
     - 1
     - 3 s
   * - ``revision``
     - ``make revision-runs revision-runs-bad``
     - 1, the testbench's default
     - 2
     - 2
     - 3 s
   * - ``revision2``
     - ``make REVISION=2 xcheck xcheck-bad unit lane lane-hold lane-hold-bad fill-reset fill-reset-bad revision-runs revision-runs-bad``
     - as above
     - 59
     - 16
     - 32 s, and 3 s for the fill check

A step that fails and cannot be fixed at once stays in CI and is listed in
``signoff/pending`` under its step name, so that CI reports it as a listed
miss.


Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic from
the RTL, and requires the testbench to catch 85% and 70% of them. The draw
depends only on the RTL, so the same mutants are drawn until the RTL changes.
We reran the mutants check after adding the checks above. Neither the RTL nor
the testbench had changed, and every mutant got the same verdict.

.. list-table::
   :header-rows: 1

   * - run
     - all modules
     - control logic
     - survivors
   * - whole sign-off of run 25
     - 27 of 30 (90%), one more proved equivalent
     - 16 of 20 (80%)
     - 7
   * - ``--only mutants`` at ``c977712``, 703 s
     - 27 of 30 (90%), one more proved equivalent
     - 16 of 20 (80%)
     - the same 7
   * - ``dme_pim``, ten runs, at ``dccc6f5``, 744 s
     - 28 of 30 (93%), two more proved equivalent
     - 16 of 20 (80%)
     - 6, all but mutant 1
   * - ``dme_pim``, twelve runs, at ``aad05a9``, 812 s
     - 28 of 30 (93%), two more proved equivalent
     - 16 of 20 (80%)
     - the same 6
   * - ``dme_pim_mfix``, twelve runs, at ``aad05a9``, 795 s
     - 28 of 30 (93%), two more proved equivalent
     - 16 of 20 (80%)
     - the same 6
   * - ``dme_pim``, twelve runs with ``half_pulses``, at ``30f3dca``, 844 s
     - 27 of 30 (90%), one more proved equivalent
     - 16 of 20 (80%)
     - the 7 of run 25

The three rows before the last are ``signoff run CONFIG --only
design,bench,coverage,mutants -j 4``, the two at ``aad05a9`` side by side on
four cores each. Mutant 1 of run 25 is proved equivalent at ``dccc6f5``
already, where the RTL carries both revisions. Both revisions draw the same
50 mutants with the same verdicts, and none of them lies in the logic that
``PIM_REVISION_2`` selects. That logic is covered instead: the branch of the
floor is reached on ``dme_pim_mfix`` (592 of 593 branches, against 590 of 591
on ``dme_pim``, the same one left in ``out_stage``), and the revision runs
fail on the other revision's RTL (section Revisions).

The last row is ``--only bench,coverage,mutants -j 4`` at ``30f3dca``, on the
RTL with the signed bin frequency and the loop-fill assertion that judges no
fill across a core reset. The same check at ``7d93977``, before that
assertion was merged (785 s), drew the same 50 mutants with the same
verdicts. Mutant 1, proved equivalent at ``dccc6f5`` and ``aad05a9``, was left
undecided in both and counts as a survivor again, with the reason below.
Coverage reads 1,510 of 1,510 lines and 590 of 591 branches on ``dme_pim``,
the same branch of ``out_stage`` left. All twelve runs take 8.7 s of
simulation together on ``dme_pim`` and 10.6 s on ``dme_pim_mfix`` (sign-off's
bench check at ``30f3dca``), against the 40 s that sign-off allows.


Surviving mutants
~~~~~~~~~~~~~~~~~

Seven mutants survived run 25, six of them survive at ``aad05a9`` on both
revisions, and all seven at ``30f3dca``. None of them can be shown at a
port, so each has a written reason instead of a test. Numbers and texts are
sign-off's (``mutants/mutants.csv`` of the run). The last column names the
testbench runs in which the mutated condition occurs, so that each mutant is
run and still changes no output.

.. list-table::
   :header-rows: 1
   :widths: 5 30 50 15

   * - no.
     - mutant
     - reason
     - exercised
   * - 0
     - ``rtl/blank_clip.sv:53``: ``u_smp_in.s_index[1]`` stuck at 0 in
       ``index >= 7'(DELAY)``, in the logic of ``u_blank_clip.buf1``
     - DELAY is 32, so ``index >= 32`` depends on bits 5 and 6 of the 7-bit
       index alone. Bit 1 cannot change the comparison for any index, so the
       mutant is equivalent.
     - every run
   * - 1
     - ``rtl/lane_sched.sv:230``: ``u_lane_sched.lane_run[2]`` stuck at 1 in
       ``if (seq_start && run)``, in the logic of ``u_lane_sched.lane_run``
       (hold input of the multiplexer)
     - The mutant sets ``lane_run[2]`` while ``lane_sched`` waits in its start
       state. ``lane_run[2]`` is already 1 there except before round 0, and
       before round 0 ``lane_fetch[2]`` is 1, so ``lane_active`` is unchanged.
       The other reader, the read enable of lane 2, also needs ``yh_valid``,
       which the sequencer keeps low while it is idle before round 0. At the
       start ``lane_run`` is loaded from ``lane_fetch``, which ends the
       difference. This holds at any lane count, because lane 2 can be idle
       only in the last round of a lane symbol, and ``lane_run`` is cleared
       after that round.
     - every run, at each lane symbol start
   * - 12
     - ``rtl/smp_in.sv:136``: ``u_smp_in.s_stream`` is never reset
     - Every reader of ``s_stream`` (the delay slot, blank masks and stall
       prediction of ``blank_clip``, the symbol start, list clearing and
       pipeline tags of ``pulse_det``) acts only with ``s_valid`` or a valid
       bit delayed from it. ``s_valid`` is cleared by the reset and is set
       only at an edge that also loads ``s_stream`` with the counted stream,
       so the stale value left by the reset is never used.
     - ``test=resets`` and ``test=reset_min``, whose core resets cut the
       sample traffic
   * - 92
     - ``rtl/bin_lane.sv:544``: ``u_out_stage.run`` stuck at 1 as the
       condition of ``if (norm_select[0])``, in the logic of
       ``g_lane[3].u_bin_lane.first_b``
     - The mutant lets ``first_b`` load while the lanes hold. It loads a new
       value only when ``norm_select[0]`` or ``dec_in_valid`` is set, and
       neither is set at a held edge. ``run`` can fall only at the edge that
       counts a new group of output words, because nothing else adds to the
       queue's count, and a group forms at one fixed point of each
       output-pass slot. Every hold therefore begins at step 3 of an
       output-pass slot or, after bin 63, in the tail. The lane hold watch
       confirms it.
     - ``test=backpressure``, 118 holds and 23,211 held edges, none with a
       lane operand waiting
   * - 94
     - ``rtl/lane_sched.sv:238``: ``u_lane_sched.u_seq.pairs_free`` inverted
       as the condition of ``if (32'(fetch_base) + NUM_LANES >= 16)``, in the
       logic of ``u_lane_sched.lane_fetch``
     - In the last round the mutant clears ``lane_fetch`` as soon as the
       round runs instead of when the pair lists are free. ``lane_run`` is
       loaded from ``lane_fetch`` when the round starts and equals it until
       the round ends, so ``lane_active`` (``lane_fetch | lane_run``) is
       unchanged, and nothing else reads ``lane_fetch`` until the next fetch
       rewrites it.
     - every run, in the last round of each lane symbol
   * - 103
     - ``rtl/lane_sched.sv:357``: ``u_lane_sched.fetch_issue`` is never reset
     - A core reset during a pair-list fetch leaves the fetch pending, and it
       runs on for six cycles a lane (24 at four lanes) after the release.
       The reset clears the list counts, so the fetch reads nothing from the
       pair RAM and only loads empty entries into lanes whose clocks are gated
       off, and every round's fetch reloads all six entries of each lane.
       The pending fetch delays only the start of a round, and the first round
       after a reset waits for a complete and transformed time buffer,
       thousands of cycles later.
     - ``test=resets``, whose second core reset falls in the first pair-list
       fetch
   * - 105
     - ``rtl/lane_seq.sv:256``: ``u_out_stage.run`` stuck at 1 as the
       condition of ``if (run)``, in the logic of ``u_lane_sched.u_seq.cmd_gain``
     - The mutant lets ``cmd_gain`` load the gain of the sequencer's current
       command while the lanes hold. Holds begin only at step 3 of an
       output-pass slot, where the current command is for the same bin as the
       one on the bus, or in the tail, where the gain stays at G[0]. The lane
       hold watch finds no held edge with a different gain waiting.
     - ``test=backpressure``, 118 holds, none with a new gain waiting

The reasons for mutants 92 and 105 rest on where holds begin, which the lane
hold watch checks in CI. A design change that lets a hold begin elsewhere
fails that step and reopens both mutants. The watch runs at four lanes only.
