Runs 110 to 114: the metal-only fix of both revisions
=====================================================

Revision 2 floors a data bin's reliability byte at 1 and reads 2 in
ID[15:8]. ``make mfix`` applies it to the routed databases of runs 99
(``dme_pim``) and 100 (``dme_pim_eco``), whose base layers hold 65 spare
clusters (run record 29), using spare cells and wires alone. The patch and its
routing are described in the plan, section Metal-only fix. Runs 110 to 112
are trials of the script. Runs 113 and 114 are the fixed revisions that
``make mfix`` built, ``dme_pim_mfix`` and ``dme_pim_eco_mfix``.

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

.. code-block:: text

   touched nets: 122, of them stripped of their wires: 37, nets held during routing: 134663
   router violations after routing round 1: 1
   router violations after routing round 2: 1
   router violations after routing round 3: 0
   spares given up for the next of their kind: spare_44_nor2_2_0 spare_44_nand3_1_0
   spare cells used: 33
   antenna violations: 0
   cells added: 0
   cells removed: 0
   cells moved: 0
   cells resized: 0
   nets rerouted: 122, of them untouched by the patch: 0
   fixed layout, slow corner alone, extracted as sign-off extracts
     slow  setup wns   -2.230 tns     -7.318   hold wns   0.378 tns     0.000  ns
   fixed layout, fast corner alone, extracted as sign-off extracts
     fast  setup wns    1.810 tns      0.000   hold wns   0.062 tns     0.000  ns

The 33 spares used, by group:

===============  ============================================================  ===================================
group            spares                                                        place (µm)
===============  ============================================================  ===================================
lane 0           ``nor4_1``, ``nor3_1``, ``nand2_2``, ``nor2_2``, ``a31o_1``   cluster 2, near (1,488, 1,230)
lane 1           the same five                                                 cluster 11, near (1,000, 1,541)
lane 2           the same five                                                 cluster 20, near (1,786, 1,652)
lane 3           the same five                                                 cluster 22, near (1,842, 1,854)
address decode   ``nor4_1`` x 2, ``nor2_2``, ``nand3_1``, ``buf_4``            clusters 44 (228, 78), 52 (112, 94)
relay            ``buf_4`` x 4, ``buf_2``                                      clusters 44, 28, 56, 45, 41
read_data gates  ``inv_4``, ``nand2_2`` (bit 8), ``nor2_2`` (bit 9)            cluster 62, near (923, 744)
===============  ============================================================  ===================================

Sign-off's frozen check on run 113 (``--only equiv,frozen``) reported
``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0
and ``nets_rerouted`` 122, and its equiv check proved the fixed netlist equal
to the resynthesized revision 2 netlist (6 of 6 items). ``make mfix-masks``
found these mask layers changed, all of them allowed, and li1 and every layer
below it, via4 and met5 unchanged:

.. code-block:: text

   layer                gds  polygons    area um2  allowed
   mcon.drawing      67/44        195       5.500  yes
   met1.drawing      68/20        744      76.100  yes
   via.drawing       68/44        468      10.530  yes
   met2.drawing      69/20        942     129.771  yes
   via2.drawing      69/44        536      21.440  yes
   met3.drawing      70/20        576    1685.702  yes
   via3.drawing      70/44        605      24.200  yes
   met4.drawing      71/20        283    1777.140  yes

On a copy of the fixed GDS with one li1 rectangle added, the check failed and
named ``li1.drawing``.

Setup is missed
---------------

Hold meets its 0.020 ns aim at ff (+0.062 ns, as on run 99). Setup at ss does
not meet, on the patched registers alone:

=====================================  ==============  ==============
end (D pin, ss)                        run 99          run 113
=====================================  ==============  ==============
``g_lane[0].u_bin_lane.out_word[24]``  +1.342 ns       +0.134 ns
``g_lane[1].u_bin_lane.out_word[24]``  +1.571 ns       -0.205 ns
``g_lane[2].u_bin_lane.out_word[24]``  +1.253 ns       -0.751 ns
``g_lane[3].u_bin_lane.out_word[24]``  +1.227 ns       -0.930 ns
``u_pim_regs.read_data[8]``            +0.171 ns       -2.230 ns
``u_pim_regs.read_data[9]``            +0.150 ns       -2.098 ns
=====================================  ==============  ==============

In each lane the floor adds two gates of drive 1 (``nor4_1``, then
``a31o_1``) behind the output word's D gates and two wires of 140 to 170 µm
to and from the lane's cluster in lanes 1 to 3, about 1.5 to 2.2 ns against
the 1.1 to 1.6 ns that the rel byte had. On lane 3 the ``nand2_1`` that drives
bit 28 takes 0.63 ns into its new branch, the ``nor4_1`` 0.68 ns and the
``a31o_1`` 0.94 ns into the 169 µm back to the register.

The revision field is held by the register port's 9.259 ns bound from
``cfg_clk`` to ``clk``. The ``hold_addr`` registers stand by the south edge
and the read multiplexer near (930, 740) µm, so the decode's result travels
about 1,400 µm around the macros through five relays. Cluster 44's ``nor2``
and ``nand3`` could not be reached among the held wires and moved to
cluster 52, and the ``nor4_1`` of cluster 44 then drives 150 µm to it, with a
slew of 2.8 ns (3.4 ns of delay). The bound leaves only 0.15 ns on run 99
itself.

Both misses come from where the spares stand: the clusters are placed within
300 µm of every register, and these two changes need their gates within some
40 µm of the lanes' output word gates and a decode next to the read
multiplexer, with a ``hold_addr`` copy near it. A fix that meets timing
needs clusters placed for these ends, or the relays and the decode's first
stage in cells of drive 2 or more.

What was run and what was not
-----------------------------

To be completed.
