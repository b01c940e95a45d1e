Run 10: internal registers at the scan chain ends
==================================================

``make gds`` at ``024d63d``, 8 threads. No overflow, no router, antenna or
wiring fault, but setup came back:

.. code-block:: text

   final, extracted
     slow  setup wns   -1.096 tns    -57.700   hold wns   0.265
     fast  setup wns    2.341 tns      0.000   hold wns   0.021

   u_lane_sched.u_seq.slot[1] -> u_lane_sched.u_seq.cmd_gain[11]     -1.10
     launch from the port tree at 3.25 ns, hold30069 (dlygate4sd3_1) 1.33 ns
   u_core_rst_sync.release_q -> u_out_stage.next_base[3] (recovery)  -0.49
     load_slew21039 (dlygate4sd3_1) 1.14 ns ahead of the reset mux

Cause
-----

Scan inputs and outputs are timed in the functional mode, so a chain's first
and last flops are port registers and hang on the port tree. ``302beb4`` chose
as chain ends the flops nearest the scan pins that the clock port drives
directly, which made ``slot[1]`` of the scheduler's sequencer and the core
reset synchronizer's ``release_q`` chain ends. Clocked 1.2 ns before their
neighbours, they needed hold delay on their own outputs, and that delay sat
on the scheduler's gain select and on the whole reset tree.

Fix
---

``d617b33`` gives each chain end to a flop that already sits at a port (data
straight from an input port, or driving an output port), trading places with
the end in its own chain or another, so that chain lengths and the order of
clocks stay as they are. Only where no such flop is left does a flop on the
free clock take the place. The check of the placed design still passes: 8
chains from scan_in to scan_out, lengths 3,082 to 3,083, every scan flop on a
chain, none ending on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (``024d63d``)
     - run 11 (``d617b33``)
   * - chain ends
     - 6 internal registers, ``release_q`` among them
     - 15 port registers of ``smp_in``, ``hold_addr[5]`` of the register port
   * - port registers at ss, tree stage (ns)
     - 3.01 to 3.04
     - 2.96 to 3.00
   * - slow setup WNS, tree stage
     - -0.003
     - +0.038
   * - slow setup WNS / TNS, final
     - -1.096 / -57.7
     - -1.725 / -129.1
   * - fast hold WNS, final
     - +0.021
     - +0.036
   * - global route
     - 0 overflow, 17,371 tracks over the cuts
     - 0 overflow, 20,638 tracks over the cuts

Run 11 lost its slack after the tree stage for a different reason: the
sequencer's path from ``slot[1]`` (now clocked with its neighbours at 4.5 ns)
to ``cmd_gain`` is 9.8 ns of logic and wire once routed, and routed repair
undid all three of its rounds. Run record 11 follows it.
