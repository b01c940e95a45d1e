Design review
=============

The plan was reviewed before any design work, by working concrete cases
through it and recomputing its budgets. Findings R1 to R14 come from the first
review and S1 to S4 from a second review of the refined plan. Each fix is in
the specification, and each row names the test or run that covers it. A state
of "open" means that the test or run has not been carried out yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - R1
     - With two pair buffers, the last lane round reads symbol n's pairs about
       2,300 to 3,100 cycles into n+2. An X pair at samples 0 and 7.5 of n+2 is
       detected near cycle 1,730 and overwrites n's list first.
     - serious
     - Three pair buffers indexed by symbol modulo 3. Timeline corrected and
       the time-buffer stall point stated.
     - Bench run with an X pair at sample 0 of every symbol on every stream,
       at real-time pacing and saturated.
     - passed: bench runs pair_zero at real-time and saturated pacing (11e51af)
   * - R2
     - ``est_last`` swapped the banks at once. A set ending in round 2 gives
       streams 0 to 7 one set and 8 to 15 another, and a second set sent
       straight after lands in the bank that the lanes still read.
     - serious
     - ``est_last`` only arms the swap, which happens at the lane symbol
       start. ``est_ready`` is low from ``est_last`` to the swap. The set that
       applies to each symbol is stated.
     - Bench runs with ``est_last`` in each lane round and with two sets back
       to back, compared with the model symbol by symbol.
     - passed: bench run estimates (11e51af)
   * - R3
     - With 6 lanes the output pass writes 384 words in 384 cycles into a
       256-word RAM with no cycle left to read. With 4 lanes, ``bin_ready`` low
       for more than about 2,800 cycles overwrites unsent bins.
     - serious
     - The output RAM is a 256-word queue read on port 1, and the lanes hold
       on one enable while it is full. ``NUM_LANES`` is signed off at 4 or 6
       only.
     - Bench run with ``bin_ready`` low for 20,000 cycles mid-symbol, against
       the model. Trial synthesis at 4 and 6 lanes.
     - passed: bench run backpressure, 20,000 cycles of bin_ready low (11e51af)
   * - R4
     - Twiddles cannot be broadcast. At bin 1, lane 0's pair at sample 20
       needs W\ :sup:`20` while lane 1's pair at sample 45 needs
       W\ :sup:`45` in the same cycle, and half-sample positions need a
       128-point grid.
     - serious
     - Only k and G[k] are broadcast. Each lane forms its own phase terms
       from a 128-entry ROM outside the loop. Lane estimate raised to 14,000
       cells.
     - Lane-level test against the model with different pair positions in
       every lane. Cell count at the first synthesis.
     - passed in the top-level bench (11e51af); the lane-level test is being brought back onto the restructured lane
   * - R5
     - With a registered ``bin_ready``, the edge after ready falls still loads
       the next bin, so each back-pressure episode loses one bin and sends
       another twice.
     - serious
     - ``bin_ready`` drives the output register's load enable and the queue
       read directly. ``smp_ready`` and ``est_ready`` stay registered: the
       sample port through a two-entry skid buffer, the estimate port because
       its bank write is never refused.
     - Bench run with random ``bin_ready``, every bin checked once and in
       order.
     - passed: bench run backpressure with random bin_ready (11e51af)
   * - R6
     - A core reset during a register read lets the acknowledge already in
       the ``cfg_clk`` synchronizer rise with read data captured during the
       reset. A register-port reset during a core write corrupts its address
       or data.
     - serious
     - Both halves of the handshake are cleared by either reset (refined by
       S2). Captured address, write data and read data hold no reset.
       Minimum reset lengths derived.
     - Bench runs with each reset alone in each cycle of a register
       transfer, at minimum length, alone and together, from a random start
       state.
     - passed: bench runs resets and reset_min (11e51af)
   * - R7
     - The detector's clock gate also stopped the delay line, so disabling
       the detector stalled the blanker and the pipeline, or a bypass jumped
       the delay by 32 samples mid-symbol.
     - serious
     - The delay line is in ``blank_clip``, which is never gated. Only
       energy, correlation and picking are gated. The enable changes at a
       symbol start and clears the energy history.
     - Bench run that disables and enables the detector mid-traffic.
     - passed: bench run detector (11e51af)
   * - R8
     - SRAM address and mask pins allow 40 ps of slew at every corner. At
       the slow corner only inverters of size 8 or more within about 15 µm of
       the pin meet it (``buf_8`` gives 44.5 ps at the bare pin), and repair
       cannot fix it. About 106 pins are affected.
     - serious
     - Write masks tied high. Each address pin has its own ``inv_12``,
       placed by script beside the pin and kept through repair.
     - Sign-off slew check at every corner. The flow's pin-driver stage is
       seen to place every driver.
     - passed: sign-off's electrical check at every corner and mode on run 17 (af39534), with the 106 pins held to the SDC's limit
   * - R9
     - The floorplan regions did not hold their logic. The rows left 61 µm
       for every gap, halo and the ECO pin zone, the lane region was at 92.5%
       before halos while the west column was at 43%, the 256x32 was placed
       twice and taps were left out of the outline.
     - serious
     - West column sized from its cells. ``u_out_ram`` in row A's east slot
       with ``out_stage`` and the ECO pin zone beside it. Lanes along both
       channels and in an empty slot. Taps in the outline, region budgets
       derived.
     - Placement run with per-region utilization from our own script, and
       the global-route overflow map.
     - partly: floorplan check passes; global routing shows no overflow, with crowding in the gaps beside row B
   * - R10
     - 1.5 ns of insertion cannot be reached from a south-west clock pin. The
       trunk to the north-east output stage alone is about 1.35 ns and about
       2.4 ns balanced, which leaves the ECO's 4.63 ns output budget about
       0.6 ns.
     - minor
     - Clock pin at the foot of the gap between slots 1 and 2. Trunks of our
       own along the corridors, clock gates at the root, and the port
       registers on taps of their own with their own aims, derived in the
       clock tree section; each input's hold delay on its own net.
     - Our clock report at ss and ff against each group's aim, with its bad
       input. ``make eco-pins``.
     - done on run 52: sign-off passes (SIGNOFF PASS, setup +0.084 ns, hold +0.087 ns) with the port registers at 2.41 to 2.71 ns (west) and 2.79 to 2.82 ns (north-east) at ss, the ECO revision made from it (run 53) meets its 4.63 ns budgets in the flow's reading (bin outputs +0.259 ns, sample inputs +0.109 ns), and our clock report meets every group's aim (core spread 0.341 ns at ss and 0.221 ns at ff, run record 25); core insertion is 5.09 ns mean at ss, above the 2.5 ns first planned, which the plan now states as following from the farthest taps
   * - R11
     - As worded, the passes gave 2,688 products a stream, not 3,072, because
       the fourth iteration's subtraction and decision had no pass.
     - minor
     - Five passes stated: 384, 3 x 768 and 384 products.
     - Lane-level test counting products and loop fills. The
       ``symbol_cycles`` figure.
     - passed: workload run measures 12,536 cycles a symbol; the lane counts 3,072 products a stream (11e51af)
   * - R12
     - The SRAMs' typical-only view with a 10% derate understates the slow
       corner, where standard cells are about 2.1 times slower.
     - minor
     - Figures on SRAM paths marked as estimates. Read paths end in a
       capture register beside the macro, in a strip along its data-pin
       edge, within 40 µm of its pin.
     - Sign-off report. The README marks the estimate. The floorplan check
       measures each capture register's distance to its pin.
     - done: on run 36 (993d5c6) every capture register stood under its pin, at most 32.7 µm away on the final layout, with no buffer between (on run 32, 254 of 352 stood beyond 40 µm, up to 1,482 µm); on run 52 the tree stage's last legalization moved ``est_rdata[15]`` to 41.0 µm (run record 25), and since run 67 the tree stage places the registers again at their final sizes, so that on runs 67 and 68 every one stands within 33.9 µm of its pin on the routed layout and the ECO's floorplan check passes (run record 26); the read paths have +2.794 ns or more at the slow corner (estimate), and sign-off and the README mark SRAM paths as estimates
   * - R13
     - Port 1's tie-off pins (``csb1``, ``addr1``) are on the right and bottom
       edges, outside the narrow gap between rows B and C.
     - minor
     - Orientations and gaps chosen so that the tie-off pins can be reached.
     - Routing run with no unconnected macro input. Sign-off structure
       check.
     - passed: sign-off's routing (no open net) and structure checks on run 17 (af39534)
   * - R14
     - The FFT's alternation between the two RAMs of a buffer collides for
       about 12 cycles at every stream boundary.
     - minor
     - A gap of the FFT latency less 64 cycles between streams. The lanes
       start when the last stream's bins are written.
     - FFT unit test against the model with back-to-back streams. RAM port
       assertion.
     - passed: FFT unit bench against the model, port assertion seen to fail on a shortened slot
   * - S1
     - A pair that straddles a symbol boundary, or has one pulse in the
       cyclic prefix, has only one pulse inside the FFT window of its list.
       Rebuilt as a full pair with the pair normalization, it cancels a pulse
       that is not there and scales the real one wrongly.
     - serious
     - Each pair word carries one in-window flag a pulse. A straddling pair
       is recorded in both lists. The lanes sum only flagged pulses' phase
       terms and use NORM_1 for a single pulse.
     - Model and lane tests with pairs across symbol boundaries and in the
       cyclic prefix. Bench run with straddling pairs.
     - passed: bench runs pulses and pair_zero against the model (11e51af)
   * - S2
     - A reset of one domain, applied directly as an asynchronous clear to
       the other domain's half of the handshake, arrives at any point of that
       domain's clock. In the cycle where the core writes a register it can
       corrupt the write.
     - serious
     - Each half is cleared asynchronously only by its own reset. The far
       reset enters through a local ``pim_sync2`` and clears the handshake
       synchronously.
     - Bench runs of R6. Clock-domain crossing check in sign-off.
     - passed: bench run reset_min and the register-port unit test (11e51af)
   * - S3
     - A second estimate set sent straight after ``est_last`` writes the
       write bank before the swap and overwrites the armed set.
     - serious
     - ``est_ready`` is low from ``est_last`` until the swap.
     - Bench run with two sets back to back (with R2).
     - passed: bench run estimates, with a set spanning the lane symbol start (11e51af)
   * - S4
     - With the list clearing inside the gated detector logic, disabling the
       detector keeps the last symbol's pairs, and the lanes go on cancelling
       pulses that are gone.
     - serious
     - The pair counts are cleared by ungated logic at each stream's symbol
       start, whether the detector is enabled or not.
     - Bench run that disables the detector mid-traffic and checks the bins
       against the model.
     - passed: bench run detector, switched off after full lists (11e51af)

A later change to the architecture gets the same review before design work on
it starts. Its concrete cases are worked through against the requirements and
the specification, its budgets are recomputed, and every fault that can be
shown joins this table with its failing case, fix and covering test.

Review of release 1.1 and the metal fix
---------------------------------------

Release 1.1 was reviewed after it was signed off, and the spare cells and the
metal-only fix of release 1.2 were worked through as a change to the
architecture. Findings V1 to V5 come from the review of release 1.1. Row F1
is the change of function that the fix makes, and rows M1 and M2 come from
the review of the spare cells and the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - V1
     - The route stage called three of the layout program's own commands, so
       the flow scripts did not keep to OpenROAD's commands, and a change of
       layout program would have meant editing them.
     - minor
     - Every own command and option of the layout program stands in the
       layout hooks of the tool folder, called by neutral names from the
       tree, route, final and ECO stages.
     - Run 98: the stages rerun through the hooks rebuilt runs 94 and 95
       byte for byte.
     - passed (run 98)
   * - V2
     - The README gave release 1.0's ``scan_in[3]`` at +0.112 ns as the
       tightest setup end, while run 94's was ``scan_in[1]`` at +0.098 ns.
     - minor
     - The weaknesses name the current run's figures.
     - Run 99's sign-off, whose tightest end is ``cmd_gain[15]`` at
       +0.045 ns.
     - passed (run 99)
   * - V3
     - The work that built release 1.1's hand-off views ran without the
       project's tool, style and registry rules, and read the installed
       sign-off command's source to learn how one check compares files.
     - moderate
     - Every task of the project carries those rules, and the sign-off
       command is known by its help alone.
     - The work of release 1.2 (runs 96 to 121).
     - applied
   * - V4
     - Trial runs 90 to 92 ended with 159 to 204 pins of the scan enable
       tree over the slew limit, and the cause was not traced.
     - moderate
     - Trace the cause before any setting is changed, if it comes back.
     - Runs 97 and 99: the route stage's repair left 189 pins over the
       limit and its mending rounds took them to none, as on run 94, so
       the failure did not come back.
     - passed (runs 97, 99)
   * - V5
     - ``make signoff`` from a clean checkout on a machine of the project's
       size (15 cores, 48 GiB) ended SIGNOFF FAIL, because the kernel's
       out-of-memory killer stopped the rtl check's RTL reader while the
       other checks ran beside it.
     - serious
     - ``make signoff`` gives every sign-off run a core count (4), and
       records each run's peak memory and wall time. A sign-off run needs
       the machine to itself, because the RTL reader alone takes 24 to
       30 GiB at any core count.
     - Runs 99 and 100: peak and time in run record 31.
     - see run record 31
   * - F1
     - A data bin whose reliability rounds to 0 reads 0 on ``bin_rel``, the
       value of a null bin, so the demodulator cannot tell a weak data bin
       from a null one. The ID register does not say which function a
       layout carries.
     - serious
     - Revision 2 floors a data bin's reliability at 1 and reads 2 in
       ID[15:8]. It is made in metal alone on the spare cells of both base
       revisions (``dme_pim_mfix``, ``dme_pim_eco_mfix``), which keep
       revision 1.
     - Testbench runs reliability and identity on both revisions, the
       project's equivalence job and sign-off's equiv check on runs 120 and
       121, and a whole sign-off of each fixed revision.
     - open: lanes 1 to 3 miss setup by up to 0.682 ns (runs 120, 121)
   * - M1
     - The plan's reach of 300 µm assumes that a fix adds a few tenths of a
       ns. The known fix merges into the lanes' ``out_word[24]``, whose
       nearest clusters stand 140 to 170 µm away, through two drive-1 gates
       and two long wires, 1.5 to 2.2 ns in all at ss, which is more than
       those ends' slack on lanes 1 to 3.
     - serious
     - A base for a known fix places a cluster beside each end that the fix
       changes, and the fix takes its last gate from that cluster.
     - Runs 116 to 121 show the miss, down to 0.682 ns with a ``buf_4``
       behind each far lane's last gate (run record 30). A base with such
       clusters has not been built.
     - open
   * - M2
     - ``read_data[8]`` and ``[9]`` end the register port's crossing, which
       is held to one core period (9.259 ns) and leaves them 0.15 to 0.17 ns
       on the base (run 99). Any gate merged into their D paths misses setup.
     - serious
     - Merge the ID field through the registers' scan data and scan enable
       inputs, which lie off the D path, so that only the scan shift path
       gains a multiplexer.
     - Runs 118 to 121: ``read_data[9]`` keeps +0.080 ns and
       ``read_data[8]`` +0.15 ns, and the scan chains still shift (run
       record 30).
     - passed (run 120)
   * - M3
     - Legalization can scatter a cluster's cells. On run 99 cluster 57
       stands in three groups over 700 x 370 µm, and the reach check still
       counts it complete, because it checks a cluster's content, and a
       register's distance to every cell of it.
     - minor
     - None yet. A limit on a cluster's spread in the reach check, and a
       reserved place for each cluster before legalization, would hold it.
     - The spare map of run 99 (integration notes, Spare cells).
     - open
