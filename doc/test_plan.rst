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

``tb/dme_pim_tb.sv`` has ten runs, each named by its plusargs. The case files
are in ``tests/cases`` and are written by ``tests/gen_cases.py``.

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
   * - ``test=pair_zero`` at real and full pace
     - An X pair at sample 0 of every symbol on every stream and list writes
       that land while the lanes still read the lists of two symbols before
       (design review R1).

In every run the testbench also holds the port rules of the interface
specification: the ready outputs and ``bin_valid`` are low during a core
reset and never unknown, ``bin_valid`` stays low until a start of symbol has
been taken, a waiting bin never changes, ``est_ready`` is low in the cycle
after an ``est_last`` transfer, ``smp_ready`` never falls at real-time pacing
with ``bin_ready`` high, and the register port keeps the four-phase rules and
its acknowledge timing.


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


Landing checks
--------------

``make ci`` runs the lane-level test, the unit tests and the hold watch as
steps of their own ahead of the layout flow, each with its bad inputs. The
times are as the CI steps measured them at ``c977712``, with the machine shared
with other work, and add about half a minute to the 30 minutes that CI aims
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


Surviving mutants
~~~~~~~~~~~~~~~~~

Seven mutants survived run 25. None of them can be shown at a port, so each
has a written reason instead of a test. Numbers and texts are sign-off's
(``mutants/mutants.csv`` of the run). The last column names the testbench
runs in which the mutated condition occurs, so that each mutant is run and
still changes no output.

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
     - ``rtl/bin_lane.sv:537``: ``u_out_stage.run`` stuck at 1 as the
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
