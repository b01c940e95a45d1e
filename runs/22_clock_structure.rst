Runs 28 to 31: the clock structure from the port budgets
========================================================

Run 25's clock tree reached the core registers at 5.03 ns mean at the slow
corner, 15 to 17 buffer levels deep. Each clock gate hung at a leaf of the main
tree (about 2.3 ns), added about 0.5 ns and drove a five-level tree of its own
(about 2.1 ns), and the tree builder padded every free branch to match. The 191
port registers had an early tree of their own at about 3.3 ns. Three things
followed from the late clock:

* every data input needed 4 to 6 ns of hold delay at the slow corner, which
  hold repair put on logic shared with register paths (runs 23 and 24 missed
  routed setup by up to 1.4 ns on it, run record 18);
* the bin output registers, clocked at 3.33 to 3.38 ns, missed the ECO's
  4.63 ns output budget by up to 0.61 ns (run record 16);
* the skew over all sinks was 2.0 ns, against the plan's 200 ps aim over all
  sinks, an aim that the early port registers could never meet.

Fix
---

The clock structure is now designed in the specification's clock tree
section and built by the clock-tree stage with its own trunk script:

* trunks of ``clkbuf_16`` along the corridor centre lines between the macros,
  at most 1,000 µm apart (1,400 µm on the port trunks);
* the five clock gates beside the clock pin, each driving its own trunk;
* registers grouped by 180 µm squares onto taps, and the tree builder making
  only the leaves below the taps (``clock_tree_synthesis -clk_nets``);
* every core tap padded to the latest one's mean arrival on placement
  estimates, in rounds of ``clkbuf_8`` and then by the tap buffer's size;
* the port registers on taps of their own that drive them directly, with their
  own trunks;
* each SRAM clock pin on a leaf of the tap that clocks most of its capture
  registers;
* each input's hold delay on its own net behind its port buffer, sized from the
  timed hold after the tree and kept through repair with the port buffer;
* the bin output registers at their smallest drive and kept so, driving only
  their ``buf_6`` port buffer, which stands beside them.

The stage also mends the scan enable tree's slew before routing (on a routed
trial of ``43649a6`` one tree net of 1.5 mm kept 1.7 ns of slew) and gives each scan output a
port buffer at its pin. Sign-off's ``[[timing.offset]]`` names now carry a
wildcard for the flop kind that synthesis appends (``smp_ready*``): on run 30
the clock check stopped on ``smp_ready``, which matched no register.

Run 31 (``1b68e86``), from its reports:

.. code-block:: text

   clock-tree stage, placement parasitics
     trunk buffers: 92
     west port taps aimed at 2.443 ns at ss
     east port taps aimed at 2.628 ns at ss
     balance: 622 padding buffers, taps aimed at 4.102 ns at ss
     input hold delay: 545 cells behind the port buffers
   sign-off, --only slack,electrical,clocks (/var/cache/dme_pim/wt_clock_so_2)
     FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew37949/A 0.9929 ns (at most 0.75),
                antload9/A 0.8517 ns (at most 0.75)
     PASS  slack        42 of 42 items passed
     PASS  clocks       10 of 10 items passed
     figures: setup_slack_ns=0.074016 hold_slack_ns=0.054896 clock_slew_ps=129.04
   make eco-pins
     ECO PINS PASS: worst ECO output slack +0.147 ns
   make clock-report
     func ss core_skew: 0.806 to 0.806 ns is outside its aim of 0.00 to 0.45 ns (24547 core registers)
     func ss sram_lead: -0.347 to 0.088 ns is outside its aim of -0.15 to 0.60 ns (...)
     func ff core_skew: 0.356 to 0.356 ns is outside its aim of 0.00 to 0.25 ns (24547 core registers)
     func ff sram_lead: -0.149 to 0.035 ns is outside its aim of -0.10 to 0.35 ns (...)
   make clock-report-bad
     func ss east: 2.998 to 5.684 ns is outside its aim of 1.80 to 2.90 ns (63 registers)

Tried and dropped
-----------------

* Twice the spacing on the trunk nets (``create_ndr``, ``assign_ndr``, in the
  first layouts): the router dropped the rule from every trunk net to relieve the channels
  (GRT-0273), and the routed trunks extracted at about 0.19 fF/µm of their
  span.
* Balancing the taps on a trial global route (run 29): its long trunk runs came
  out longer than the router's, and the routed taps spread by 0.18 ns (one
  standard deviation), while each tap's routed arrival followed its placement
  estimate within 0.09 ns.
* Taps of at most 120 registers: the tree builder's trees were shallower, but
  the trunks needed a buffer at almost every join, and the latest tap came
  0.6 ns later.
* Port registers in chunks of 32 along their group (run 28): a chunk that took
  in the reset release flop spanned a millimetre, and its registers saw 0.86 ns
  of clock slew at the slow corner.
* Scan output buffers placed where the buffer insertion put them: routed repair
  then strung 31 buffers on ``cfg_rst_n`` beside the clock pin while mending
  the scan enable tree with the resets cut, and the final setup read
  -3.04 ns at the slow corner. On the next layout, with the buffers at their
  pins, the reset net kept no such chain.

Before and after
----------------

Both columns are read by the same clock report (``make clock-report``, the
flow's SPEF) and sign-off's slack, electrical and clock checks. Run 25's layout
is its whole sign-off run's; run 31's sign-off folder is
``/var/cache/dme_pim/wt_clock_so_2``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 25 (``bde695b``)
     - run 31 (``1b68e86``)
   * - clk insertion, mean over all sinks at ss
     - 5.03 ns
     - 4.40 ns
   * - core registers at ss, first to last
     - 4.83 to 5.32 ns (0.50 ns)
     - 4.18 to 4.99 ns (0.81 ns), 98% within 4.21 to 4.76 ns
   * - core registers at ff, first to last
     - 0.24 ns
     - 0.36 ns
   * - west port registers, ss / ff
     - 3.36 to 3.45 / 1.35 to 1.41 ns
     - 2.39 to 2.88 / 0.90 to 1.18 ns
   * - north-east port registers, ss / ff
     - 3.32 / 1.34 ns
     - 2.76 to 2.81 / 1.14 to 1.16 ns
   * - SRAM clock pins' lead on their registers at ss
     - -0.22 to +0.31 ns
     - -0.35 to +0.09 ns
   * - ``cfg_clk`` mean less the core mean at ss
     - +0.52 ns
     - +0.14 ns
   * - clock-pin slew at tt, worst (sign-off)
     - 136.2 ps
     - 129.0 ps
   * - setup / hold WNS (sign-off)
     - +0.123 / +0.029 ns
     - +0.074 / +0.055 ns
   * - pins over the slew limit at ss (sign-off)
     - 0
     - 5
   * - ECO output slack, worst (``make eco-pins``)
     - -0.61 ns (run 15)
     - +0.147 ns
   * - input hold delay at ss
     - 4 to 6 ns a path, partly on shared logic (run record 18)
     - 1.3 to 3.8 ns a port, on its own net

Per input group at the slow corner on run 31, with the flow's SPEF. The hold
delay is that of the port's own delay cells, and the setup slack is the worst
path from the group against its own budget:

.. list-table::
   :header-rows: 1

   * - input group
     - ports
     - delay cells a port
     - hold delay at ss
     - worst setup slack at ss
   * - ``smp_*``
     - 38
     - 3 to 5
     - 1.86 to 3.69 ns
     - +0.212 ns (``smp_valid``), -0.718 ns at the ECO's 4.63 ns
   * - ``est_*``
     - 44
     - 3 to 5
     - 1.34 to 3.76 ns
     - +0.334 ns (``est_data[26]``)
   * - ``bin_ready``
     - 1
     - 3
     - 2.72 ns
     - +0.265 ns
   * - ``scan_in*``
     - 8
     - 2 to 3
     - 1.79 to 2.52 ns
     - +0.154 ns (``scan_in[3]``)
   * - ``cfg_*`` data
     - 31
     - 4 to 6
     - 4.98 to 6.00 ns
     - +18.47 ns (``cfg_addr[1]``, 16 ns budget)

The ECO's sample budget is missed on ``smp_valid``: its path to
``u_smp_in.count[1]`` carries the port's three delay cells (2.24 ns at ss),
then a further ``dlygate4sd3_1`` (1.19 ns) that hold repair put on the shared
net behind them, and the port buffer was resized to a delay cell (0.56 ns). The
tree stage had sized the port's own delay for 0.1 ns of hold in hand on
placement estimates, which routing took away.

Misses and what was not run
---------------------------

* Our clock report fails: the core registers spread over 0.81 ns at ss and
  0.36 ns at ff, against aims of 0.45 and 0.25 ns. Each tap's routed arrival
  follows its placement estimate within 0.10 ns (one standard deviation). On
  run 30 the latest taps stood near the crossing of gap 1 and channel C-D,
  where their trees came out up to 0.4 ns later than estimated. The
  SRAM clock pins lag their capture registers by up to 0.35 ns at ss (aim at
  most 0.15), because the pin's own buffer hangs on a leaf's input net at the
  end of a long wire. Both are listed in ``signoff/pending``.
* Sign-off's electrical check fails on 5 pins at ss, signal nets that routed
  repair left between 0.75 and 0.99 ns of slew (``load_slew37949`` near the
  register-port pins, ``antload9`` in channel C-D).
* ``smp_*`` misses the ECO's 4.63 ns input budget by 0.72 ns (above). A hold
  margin of 0.2 ns at the tree stage, with the port buffers kept, was routed
  once on this flow: that layout missed routed setup by 0.365 ns on a
  register-port crossing (``u_pim_regs.hold_addr[7]`` to ``read_data[7]``) that
  routed repair did not mend, and it was not kept.
* The core registers are clocked 4.4 ns after the pin at ss, not 2.5 ns. The
  specification's clock tree section now derives the trunk's figures, which
  put the farthest taps at about 3 ns before their leaves.
* Run on run 31 besides the above: the project's equivalence job proves the
  routed netlist equal to the RTL (exit 0 in 17 s, and exit 1 on its broken
  copy), and the scan shift passes on all eight chains.
* Not run on run 31: the whole sign-off (DRC, LVS, sign-off's RTL and
  equivalence checks, gate-level simulation, power and IR among them) and the
  ECO script itself; ``make eco-pins`` is its feasibility check only.
