Runs 23 and 24: register names for sign-off's RTL check
=======================================================

Sign-off's RTL check on run 17 found 11,472 registers of the RTL and as many of
the final netlist without a partner, and then 981 paired registers whose next
states differed, all fed by the unpaired ones. The names it printed for the
unpaired RTL registers show the cause: Yosys's reading of the RTL names bits
of unpacked arrays by row and bit and joins rows, and a register that drives a
port often goes by a wire of another module.

.. code-block:: text

   only in the RTL:           gain_flat[N]                      528
   only in the final netlist: u_pim_regs.gain[N][N]             528
   only in the RTL:           g_lane[N].u_bin_lane.first_low[N] 100
   only in the final netlist: g_lane[N].u_bin_lane.u_dec_first.part_low[N]  100
   only in the RTL:           u_fft64.u_bfly1.g_loop.line[10][0] ...
   only in the final netlist: u_fft64.u_bfly1.g_loop.line[0][100] ...

Synthesis can name arrays by row and bit (``-arrays bits``) and take a list of
register names that it must give its registers. ``dfb31b3`` built that list
from Yosys's own slang reading of the RTL (``scripts/register_names.py``: the
first name in the alphabet among the public wires that carry each register's
output), and ``a462222`` gave it to synthesis and named the equivalence job's
reference the same way.

.. list-table::
   :header-rows: 1

   * - check
     - run 17 (``af39534``)
     - placed netlist with the list (``dfb31b3``)
   * - sign-off RTL check
     - 981 registers differ, 11,472 without a partner
     - pass (7 of 8 items; the eighth is the pending row, which had nothing left under it), 1,465 of 74,810 points on 20,000 random cycles
   * - project equivalence job, synthesized netlist
     - proved
     - proved in 22 s (with the reference named alike; inconclusive without)

The RTL check read the placed DEF of that netlist (``-D build=FOLDER``), 23
minutes at two cores. A first attempt beside other runs was stopped when the
machine ran out of memory: the check alone took 21.5 GB.

The new names also moved the placement, and the routed layout (run 23) missed
setup by 1.41 ns on paths from the input ports. Each such path carries four or
five delay cells for hold at the fast corner (the port registers are clocked
1.3 ns after the pin there and the input's minimum delay is 0), which cost 4.5
to 6 ns at the slow corner:

.. code-block:: text

   run 23  final, extracted   slow setup wns -1.414   fast hold wns 0.076
           scan_in[1] -> smp_ready (SCD)            -1.41
           est_valid -> u_est_in.ready               -1.14
   run 24  hold on input paths repaired on the global routes instead of after the tree
           final, extracted   slow setup wns -1.115   fast hold wns 0.047
           scan_in[5] -> u_smp_in.entry_stream[0][3]  -1.12
           est_data[31] -> est_wdata[127]              -1.00
           bin_ready -> u_out_stage.next_base[0]       -0.79

Runs 21 and 22 carry the same delay cells on ``bin_ready`` (five, 6 ns at ss)
and meet setup only because the logic behind them is short. Both name commits
were reverted (``51b068b``, ``2c4696d``) so that the landing keeps run 22's
timing, and the RTL check stays a listed miss. What the names need first is a
fix of the input ports' hold at the fast corner, for example a port tree that
reaches the input registers earlier at ff. Not run on runs 23 and 24: any
sign-off check beyond the RTL check of the placed netlist.
