Runs 110 to 121: the metal-only fix of both revisions
=====================================================

Revision 2 floors a data bin's reliability byte at 1 and reads 2 in
ID[15:8]. ``make mfix`` applies it to the routed databases of runs 99
(``dme_pim``) and 100 (``dme_pim_eco``), whose base layers hold 65 spare
clusters (run record 29), using spare cells and wires alone. The patch and its
routing are described in the plan, section Metal-only fix. Runs 110 to 112
and 115 are trials of the script. Runs 113 and 114 are the fixed revisions
that ``make mfix`` built at ``80c336a``, runs 116 and 117 those it built at
``4c0baa7``, and runs 120 and 121 those it built at ``cb13be9``,
``dme_pim_mfix`` and ``dme_pim_eco_mfix``. Runs 118 and 119 are trials on
run 99 between them.

Trials
------

Trial run 110 worked on a scratch copy of run 94's layout, with spare-like
cells put into its filler space for development only. Two findings shaped the
script:

* Incremental routing of the touched nets (global route in an incremental
  session, the touched nets' wires destroyed, detailed route) moved 222 nets
  that the patch did not touch, since global routing reroutes the nets around
  any congestion and the detailed router moves wires to make way, even under
  dont_touch. Every other net is now held as a special net, its wires copied to
  special shapes, while the patch nets are routed, and gets its own wires back
  afterwards. The script fails if any untouched net's wiring differs.
* Sign-off's ``[frozen]`` layers name the layers held unchanged, not those
  that may change. Listing the rewired layers failed all six of them.
  Limiting the patch to met1 to met3 left a short between two address nets and
  an antenna on the relayed decode net, so the patch takes met1 to met4 and the
  configurations hold via4 and met5. li1 cannot stand in that list, because each
  new mcon via carries an li1 pad on its pin, which sign-off counts as an li1
  change; ``make mfix-masks`` shows that the li1 mask itself is unchanged.

On the scratch layout sign-off's equiv check proved the patched netlist equal
to the resynthesized revision 2 netlist (6 of 6 items) and its frozen check
passed (8 of 8).

Trial runs 111 and 112 ran on run 99. In run 111 a spare was left out where
another net's met1 crossed one of its signal pins; that left out 1,142 of the
1,755 unused spares, the nearest remaining ones were far apart, and setup
ended at -20.2 ns. Without that filter (run 112) the router left one short
where the tie nets of cluster 44 meet and two antenna violations on long patch
nets, because the patch nets were under dont_touch, which also stops the
router's metal bridges. The script now routes with the router's bridges alone
(a hook in ``tools/``) and moves a gate whose spare the router cannot reach
without a short to the next spare of its kind. Taking each gate from the
nearest spare of its kind still spread lane 2 over two clusters, whose
``nor4_1`` then drove a 350 µm wire, and left it at -6.9 ns; each gate group
now comes from one cluster.

Fixed revisions
---------------

Runs 113 and 114 placed the address decode beside the ``hold_addr``
registers and relayed its result about 1,400 µm to the read multiplexer. Their
setup ended at -2.230 ns, on ``read_data[8]``. The decode's ``nor4_1`` and
``nand3_1`` each drove a long wire, and the registers' outputs took branches
of up to 244 µm, which slowed the multiplexer's own path as well. Trial run
115 taps, for each address bit, the copy of ``hold_addr`` nearest the read
multiplexer that the multiplexer's own decode uses, and places the decode
there. ``read_data[8]`` went to -0.713 ns and ``read_data[9]`` to -1.440 ns,
and runs 116 and 117 keep it. Run 116's DEF is byte for byte that of trial
run 115.

.. code-block:: text

   touched nets: 118, of them stripped of their wires: 35, nets held during routing: 134665
   router violations after routing round 1: 0
   spares given up for the next of their kind: none
   spare cells used: 31
   antenna violations: 0
   cells added: 0
   cells removed: 0
   cells moved: 0
   cells resized: 0
   nets rerouted: 118, of them untouched by the patch: 0
   fixed layout, slow corner alone, extracted as sign-off extracts
     slow  setup wns   -1.440 tns     -5.424   hold wns   0.376 tns     0.000  ns
   setup aim at the slow corner: MISSED, worst -1.440 ns against 0.000 ns
   fixed layout, fast corner alone, extracted as sign-off extracts
     fast  setup wns    1.810 tns      0.000   hold wns   0.062 tns     0.000  ns
   hold aim at the fast corner: met, worst 0.062 ns against 0.020 ns

Run 117 (``dme_pim_eco_mfix``) reports the same lines: the ECO moved only the
bin pins and resized one cell, far from the patch, so the same spares were
taken and routed alike.

The 31 spares used, by group:

===============  ============================================================  ===================================
group            spares                                                        place (µm)
===============  ============================================================  ===================================
lane 0           ``nor4_1``, ``nor3_1``, ``nand2_2``, ``nor2_2``, ``a31o_1``   cluster 2, near (1,488, 1,230)
lane 1           the same five                                                 cluster 11, near (1,000, 1,541)
lane 2           the same five                                                 cluster 20, near (1,786, 1,652)
lane 3           the same five                                                 cluster 22, near (1,842, 1,854)
address decode   ``nor4_1``, ``nor2_2``, ``nand3_1``, ``buf_4``                cluster 56, near (405, 559)
address decode   ``nor4_1``, ``buf_4``                                         cluster 28, near (226, 461)
relay            ``buf_4``, ``buf_2``                                          clusters 45 and 41
read_data gates  ``inv_4``, ``nand2_2`` (bit 8), ``nor2_2`` (bit 9)            cluster 62, near (923, 744)
===============  ============================================================  ===================================

The new nets, with their routed lengths and worst slack at ss (setup) and ff
(hold) on run 116; the decode nets cross from ``cfg_clk`` to ``clk`` and have
no hold check:

==========================================  ==========  ========  ========
net                                         length µm   setup ns  hold ns
==========================================  ==========  ========  ========
``mfix_lane0_rel_d25_to_d28_zero``          3.1         +0.134    +0.572
``mfix_lane0_rel_d24_floor``                83.7        +0.134    +0.483
``mfix_lane1_rel_d24_floor``                150.3       -0.205    +0.615
``mfix_lane2_rel_d24_floor``                166.1       -0.755    +0.666
``mfix_lane3_rel_d25_to_d28_zero``          13.9        -0.930    +0.733
``mfix_lane3_rel_d24_floor``                168.9       -0.930    +0.490
``mfix_id_address_4_to_7_zero_buffered``    302.3       +0.122    none
``mfix_id_select_n_relay1`` to ``_relay3``  270.8 to    +0.122    none
                                            388.4
``mfix_read_data_bit_8_n``                  24.2        -0.713    +0.928
``mfix_read_data_bit_9_n``                  49.4        -1.440    +0.892
==========================================  ==========  ========  ========

Every lane's ``load_n`` and ``data_load`` nets are under 18 µm with at least
+1.35 ns. ``build/mfix/reports/mfix_nets.txt`` lists all 118 touched nets (31
new, 29 tie nets, 58 nets that gained or lost a pin) and the two
``mfix_nets_*.txt`` files their slacks.

Sign-off's frozen check (``--only equiv,frozen``) reported ``cells_added`` 0,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 118 on run 116, and its equiv check proved the fixed
netlist equal to the resynthesized revision 2 netlist (6 of 6 items). On runs
113 and 114 the same checks passed with 122 nets rerouted. The project's own
job (``make mfix-equivalence``) proved both fixed netlists equal to the
revision 2 RTL and refuted their broken copies. ``make mfix-masks`` found
these mask layers changed on run 116, all of them allowed, and li1 with every
layer below it, via4 and met5 unchanged; run 117 gave the same table:

.. code-block:: text

   layer                gds  polygons    area um2  allowed
   mcon.drawing      67/44        181       5.081  yes
   met1.drawing      68/20        675      56.266  yes
   via.drawing       68/44        415       9.330  yes
   met2.drawing      69/20        788     108.212  yes
   via2.drawing      69/44        469      18.760  yes
   met3.drawing      70/20        525    1715.666  yes
   via3.drawing      70/44        570      22.800  yes
   met4.drawing      71/20        264    1696.239  yes

On a copy of the fixed GDS with one li1 rectangle added, the check failed and
named ``li1.drawing``. ``make eco-budgets-mfix`` held run 117's sample and bin
ports to 4.63 ns, and failed on the SDC copy at 4.0 ns.

Setup is missed
---------------

Hold meets its 0.020 ns aim at ff (+0.062 ns, as on run 99). Setup at ss does
not meet, on the patched registers alone:

=====================================  ==========  ==========  ==========
end (D pin, ss)                        run 99      run 113     run 116
=====================================  ==========  ==========  ==========
``g_lane[0].u_bin_lane.out_word[24]``  +1.342 ns   +0.134 ns   +0.134 ns
``g_lane[1].u_bin_lane.out_word[24]``  +1.571 ns   -0.205 ns   -0.205 ns
``g_lane[2].u_bin_lane.out_word[24]``  +1.253 ns   -0.751 ns   -0.755 ns
``g_lane[3].u_bin_lane.out_word[24]``  +1.227 ns   -0.930 ns   -0.930 ns
``u_pim_regs.read_data[8]``            +0.171 ns   -2.230 ns   -0.713 ns
``u_pim_regs.read_data[9]``            +0.150 ns   -2.098 ns   -1.440 ns
=====================================  ==========  ==========  ==========

In each lane the floor adds two gates of drive 1 (``nor4_1``, then
``a31o_1``) behind the output word's D gates and two wires of 140 to 170 µm
to and from the lane's cluster in lanes 1 to 3, about 1.5 to 2.2 ns against
the 1.1 to 1.6 ns that the rel byte had. On lane 3 the ``nand2_1`` that drives
bit 28 takes 0.63 ns into its new branch, the ``nor4_1`` 0.68 ns and the
``a31o_1`` 0.94 ns into the 169 µm back to the register.

The revision field is held by the register port's 9.259 ns bound from
``cfg_clk`` to ``clk``, which leaves only 0.15 ns on run 99 itself. The
decode now meets it (+0.122 ns), but the multiplexer's own path does not:
the ``nor2_2`` that replaces the first inverter ahead of ``read_data[9]``
takes 0.82 ns into the ``inv_12`` and its wire where the ``inv_2`` took about
0.25 ns, and the ``inv_2`` copies of ``hold_addr`` that the decode taps carry
its branches too.

Both misses come from where the spares stand: the clusters are placed within
300 µm of every register, and these two changes need their gates within some
40 µm of the lanes' output word gates, and a ``nand2`` and ``nor2`` of drive 4
or more beside the read multiplexer. A fix that meets timing needs clusters
placed for these ends, with stronger gates, or margin in the base on the
register port's bound.

Slew
----

The fix also leaves 50 pins over the 0.75 ns slew limit at ss on run 116,
all on nets that the patch loads: the ``hold_addr`` copies of ``inv_2`` that
the decode taps (up to 1.66 ns), lane 2's ``out_null`` and ``out_step``
register outputs (1.28 and 1.12 ns) and the lanes' D nets that branch to
their clusters. The timing step's count (156 at ss, 56 at ff) reads the kit's
SRAM views, so it also holds 106 and 56 SRAM address pins against their 40 ps
limit, which sign-off replaces by the SDC's and the base's flow counts with
its run-time copies.

Runs 118 to 121: the revision field through the scan inputs
------------------------------------------------------------

``read_data[8]`` and ``read_data[9]`` are scan flops with an enable
(``sedfxtp``, Q+ = SCE ? SCD : (DE ? D : Q)). Their D paths now stay as in the
base, and the revision field enters through the scan inputs:
SCE = ``scan_en`` | (DE & select) from a spare ``a21oi_2`` and ``inv_4``,
and SCD = ``scan_en`` ? chain : constant from a spare ``and2_2`` (bit 8) and
``mux2_2`` on the cluster's high tie (bit 9). With ``scan_en`` at 0 the flops
load the constant on the ID word and D otherwise, which is revision 2's
function. In the slow Liberty the SCE setup of ``sedfxtp_1`` (0.66 ns rise,
0.24 ns fall at the smallest slews) is below its D setup (0.91 and 0.49 ns).
The decode no longer has to reach the multiplexer, 700 µm from the flops. It
taps, for each address bit, the copy of ``hold_addr`` of drive 4 or more
nearest the registers, so the ``inv_1`` and ``inv_2`` copies that run 116
tapped carry no branch. The bits are grouped by where those copies lie, into
a ``nor4`` in cluster 44 (bits 2, 3, 6, 7), a ``nor2`` in cluster 51 (bits 4
and 5) and a ``nor4`` and the ``nand3`` in cluster 28 (bits 0, 1, 8, 9). One
buffer carries the select 279 µm to the scan input gates in cluster 56, whose
``inv_4`` drives 252 µm to both SCE pins.

.. code-block:: text

   Endpoint: u_pim_regs.read_data[9]$_DFFE_PP_       0.08   slack (MET)
   Endpoint: u_pim_regs.read_data[7]$_DFFE_PP_       0.12   slack (MET)
   Endpoint: u_pim_regs.read_data[8]$_DFFE_PP_       0.15   slack (MET)
   mfix_id_load                                +3.900  u_pim_regs.read_data[8]$_DFFE_PP_/SCE

``read_data[9]`` keeps +0.080 ns of its base +0.149 ns, the rest taken by
the branch on the ``inv_8`` copy of ``hold_addr[4]``. Each flop's shift path
gains a gate and a wire of 259 to 274 µm from cluster 56, and ``make mfix-scan-shift``
traces and shifts every chain on both fixed netlists.

Each lane's floor ends in an ``a31o_1``. Trial run 118 put the cluster's
``buf_4`` behind it on every lane: lanes 1 to 3 gained 0.09 to 0.27 ns, but
lane 0, whose register stands 79 µm from the ``a31o``, lost 0.08 ns. Trial
run 119 ended the floor in an ``a21oi_2`` and ``inv_4`` instead. The
``nor4_1`` then drove the larger A1 input and its rise grew from 0.65 to 0.99
and 1.23 ns, so every lane was worse (worst -0.839 ns). Runs 120 and 121
buffer the floor where the register stands more than 100 µm from the
``a31o``, that is lanes 1 to 3.

==========================================  ========  ========  ========  ========
end (ss)                                    run 99    run 116   run 118   run 120
==========================================  ========  ========  ========  ========
``g_lane[0].u_bin_lane.out_word[24]``       +1.342    +0.134    +0.055    +0.168
``g_lane[1].u_bin_lane.out_word[24]``       +1.571    -0.205    -0.112    -0.112
``g_lane[2].u_bin_lane.out_word[24]``       +1.253    -0.755    -0.541    -0.554
``g_lane[3].u_bin_lane.out_word[24]``       +1.227    -0.930    -0.662    -0.682
``u_pim_regs.read_data[8]`` (D)             +0.171    -0.713    +0.15     +0.15
``u_pim_regs.read_data[9]`` (D)             +0.149    -1.440    +0.08     +0.080
``u_pim_regs.read_data[9:8]`` (SCE)         n/a       n/a       +3.887    +3.900
setup WNS / TNS at ss                       n/a       -1.440 /  -0.662 /  -0.682 /
                                                      -5.424    -1.316    -1.349
hold WNS at ff                              +0.062    +0.062    +0.062    +0.062
pins over the slew limit at ss (flow)       n/a       155       143       143
spares used                                 n/a       31        36        35
nets rerouted                               n/a       118       128       127
==========================================  ========  ========  ========  ========

The slew count includes 106 SRAM address pins held to the kit's 40 ps, so 37
pins of logic remain over 0.75 ns at ss on run 120, against 49 on run 116.
The ``hold_addr`` copies have left the list. The worst are lane 2's
``out_null`` and ``out_step`` register outputs (1.25 and 1.07 ns), which
reach cluster 20, and the lanes' D nets that branch to their clusters (0.78
to 1.07 ns). None is over its capacitance limit.

Why lanes 1 to 3 still miss
---------------------------

Every lane's worst path runs through the rel byte's saturation test (an
``or4_1`` of 1.26 to 1.34 ns) into all of D[31:25] at once, so no D net
arrives early enough to take a shorter way through the floor. On run 120
lane 3's ``nand2_1`` that drives D28 takes 0.61 ns into its load and the new
branch, then the ``nor4_1`` 0.66 ns, the ``a31o_1`` 0.54 ns and the
``buf_4`` 0.34 ns with its 126 µm back to the register. The two gates alone
take about 1.2 ns, which lanes 2 and 3 do not have even with no wire.

=====  ===========  ===============  =====================  ===========
lane   base slack   added by patch   ``a31o`` to register   run 120
=====  ===========  ===============  =====================  ===========
0      +1.342 ns    1.174 ns         79 µm                  +0.168 ns
1      +1.571 ns    1.683 ns         145 µm                 -0.112 ns
2      +1.253 ns    1.807 ns         166 µm                 -0.554 ns
3      +1.227 ns    1.909 ns         152 µm                 -0.682 ns
=====  ===========  ===============  =====================  ===========

With these spare kinds, a lane meets only where its cluster stands within
about 80 µm of the output word's D gates and the base keeps 1.2 ns or more on
the rel byte. The next base should place a cluster beside each lane's
``out_word`` register, or keep a faster zero test (a ``nor4_2`` or an
``and4`` of inverted inputs) in its spares. The scan input merge gives
nothing here: ``out_word[24]`` is an ``sdfxtp`` without enable, whose SCE
setup at ss is 0.03 ns above its D setup, and the floor's gates would stay on
the path.

What was run and what was not
-----------------------------

On runs 120 and 121, ``make mfix`` and ``make mfix-equivalence`` ran: the
project's job proved both fixed netlists equal to the revision 2 RTL (in 23
and 21 s) and refuted their broken copies. The timing aims fail on setup as
above. ``make mfix-scan-shift`` traced all eight chains (3,101 flops each)
through the new gates on both fixed netlists and shifted them with no wrong
bit. The tracer as it stood before failed on run 120's netlist ("chain 1
passes through spare_56_and2_2_0"). ``make mfix-masks`` passed on both, with
the same eight layers changed as on run 116 and li1 and below, via4 and met5
unchanged. Sign-off's equiv and frozen checks (``--only equiv,frozen``) ran
on run 120 alone:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 113 s
           note: compared only with scan_en = 0, scan_mode = 0
   PASS  frozen       8 of 8 items passed, 177 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 127

Not run on runs 120 and 121: sign-off's DRC, LVS, slack and electrical
checks, whose figures below are those of runs 116 and 117, sign-off's equiv
and frozen checks on run 121, ``make mfix-masks-bad`` and a whole sign-off.
``make eco-budgets-mfix`` held run 121's sample and bin ports to 4.63 ns.

Run, on runs 116 and 117 unless stated:

* ``make mfix`` and the checks ``mfix-masks``, ``mfix-masks-bad``,
  ``mfix-equivalence``, ``eco-budgets-mfix`` and ``eco-budgets-mfix-bad``,
  which pass; ``mfix-timing``, which fails on setup as above;
* sign-off ``--only equiv,frozen`` on both revisions (pass, 6 of 6 and 8 of 8
  items each), and the same on runs 113 and 114;
* sign-off ``--only drc,lvs`` on run 116, which passed (DRC 3 of 3 items in
  1,805 s, LVS 11 of 11 in 982 s, the SRAMs as the kit's black boxes and
  density unchecked); on run 113 its LVS had passed and its DRC was stopped
  once run 116 replaced the layout;
* sign-off ``--only slack,electrical`` on runs 116 and 117, which failed as
  the flow's own timing foretold (run 116):

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 828 s
           fail slew/func/ss_100C_1v60: 49 pins over; worst spare_56_nor4_1_0/C 1.662 ns (at most 0.75), _136062_/A1 1.662 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst rebuffer4465/Y 137.2 fF (at most 115.4)
           fail slew/func/tt_025C_1v80: 7 pins over; worst spare_56_nor4_1_0/C 1.051 ns (at most 0.75), _136062_/A1 1.051 ns (at most 0.75)
   FAIL  slack        41 of 42 items passed, 829 s
           fail setup/func/ss_100C_1v60: -1.4399 ns (at least 0), u_pim_regs.hold_addr[3]$_DFFE_PP_/Q to u_pim_regs.read_data[9]$_DFFE_PP_/D; 12 of 59354 endpoints miss, by 5.41 ns in all
   figures: period_ns=9.259 setup_slack_ns=-1.4399 hold_slack_ns=0.062285

The shift mode fails the same slew and capacitance items. ``rebuffer4465``
is the ``inv_2`` copy of ``hold_addr[2]`` that the decode taps. Run 117 gave
the same slack and electrical lines, and its DRC and LVS passed (3 of 3 items
in 1,880 s, 11 of 11 in 2,597 s).

Not run: a whole sign-off of either fixed revision, which ``make signoff``
runs once ``SIGNOFF_MFIX_TARGET`` is set; the hand-off views of the fixed
revisions; the testbench on the fixed netlists (sign-off's gatesim and rtl
checks).
