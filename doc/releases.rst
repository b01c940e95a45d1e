Releases
========

Each release is a commit of this repository and the layouts that ``make
signoff`` builds from it. To rebuild a release, check out its commit and run
``make signoff``. Every stage is rebuilt from the committed files, and the
layout flow repeats exactly at its fixed thread count (``PNR_THREADS`` of 8).

=======  ===========  ==========================================  ======================================
release  commit       runs                                        sign-off
=======  ===========  ==========================================  ======================================
1.3      b7eeab5      132 (``dme_pim``), 133 (``dme_pim_eco``)    SIGNOFF PASS and the release bars
                                                                  on both
1.2      6fd6f87      99 (``dme_pim``), 100 (``dme_pim_eco``),    base revisions SIGNOFF PASS; fixed
                      120 (``dme_pim_mfix``),                     revisions not signed off; not
                      121 (``dme_pim_eco_mfix``)                  completed
1.1      58e9030      94 (``dme_pim``), 95 (``dme_pim_eco``)      SIGNOFF PASS on both
1.0      f2eab10      67 (``dme_pim``), 68 (``dme_pim_eco``)      SIGNOFF PASS on both
=======  ===========  ==========================================  ======================================

Releases 1.0 to 1.2 take the unsigned bin frequency in the lanes' pair
spectra, so they remove none of a DME pulse that lies half-way between two
samples, and one pulse of every real pair does. Release 1.3 mends it.

Release 1.3
-----------

Release 1.3 mends the pair spectra's sign above bin 32 and the loop-fill
check across a core reset.

* The lanes' pair spectra take the signed bin frequency (k - 64 above bin 32).
  The lane removes 22.6 dB of real Gaussian pairs in the testbench run
  ``half_pulses``, where release 1.2 removed 0.0 dB. The locked test cases
  were regenerated with the rule.
* ``a_loop_fill`` judges no fill across a core reset, and ``make fill-reset``
  resets the core in a turn's fill.
* The final timing covers the shift mode too, and the flow gate and the ECO's
  timing gate judge setup and hold in both modes at both corners.
* A mending stage on the routed database clears the route stage's last
  shorts, antennas and slew misses (run record 32).
* A skew stage after it pads the clock pin of a core register whose end is
  still short, where the register's own paths and hold allow, and repairs
  shift-mode hold on sign-off's extraction (run record 33). The clock report
  keeps such registers out of the core spread and holds them to an aim of
  their own.
* The metal-fix stage of release 1.2 left the build. Its scripts stay in the
  tree and run at ``6fd6f87``.
* The ECO's sign-off includes the ECO's own locked limits, which hold the
  sample inputs and the cleaned-bin outputs to 4.63 ns (run record 34).

Runs 132 and 133 give SIGNOFF PASS, with 30 and 31 checks passed. One
``pulse_det`` adder end beside ``u_est_ram1``, in the crowded corner of the
west column, keeps +0.021 ns at ss through its padded clock. The base holds
1,943 spare cells in 67 clusters (1.10% of the cell area), every register
within 279.4 µm of a complete cluster. ``signoff run --release`` passed on
both configurations.

=================================  ======================  ======================
figure (``dme_pim``)               1.2 (run 99)            1.3 (run 132)
=================================  ======================  ======================
setup at ss                        +0.045 ns               +0.021 ns
hold at ff, both modes             +0.062 ns               +0.055 ns
power at the workload              273.0 mW                272.8 mW
clock group                        63.9 mW                 63.9 mW
static IR drop, VDD                0.148%                  0.147%
spare cells                        1,885 in 65 clusters    1,943 in 67 clusters
placed cells                       132,044                 134,648
=================================  ======================  ======================

Release 1.2
-----------

Release 1.2 puts spare cells into the base layers and adds two revisions
whose function is changed in metal alone. It was not completed: the base
revisions are built and signed off, and the fixed revisions are built and
proved equivalent, but miss setup.

* The base holds 65 clusters of 29 spare cells, 1,885 cells in 16,347 µm²
  (1.08% of the cell area), planned in the specification's section Spare
  cells. Every register lies within 300 µm of a complete cluster (282.3 µm
  at worst on run 99), and ``make spare-reach`` checks it on every layout.
* Revision 2 floors a data bin's reliability at 1 and reads 2 in ID[15:8].
  The RTL carries both functions, selected by the define ``PIM_REVISION_2``
  of ``design_mfix.json``. Without it the synthesized netlist is byte for
  byte release 1.1's.
* ``make mfix`` makes ``dme_pim_mfix`` from ``dme_pim`` and
  ``dme_pim_eco_mfix`` from ``dme_pim_eco`` by reconnecting 35 spare cells
  and routing only the 127 nets that the patch touches (run record 30). Lanes
  1 to 3 still miss setup by up to 0.682 ns.
* The layout program's own commands sit behind hooks in the tool folder,
  and ``make signoff`` runs each sign-off on 4 cores and records its peak
  memory and time (run record 31).

=================================  ===================  ======================
figure (``dme_pim``)               1.1 (run 94)         1.2 (run 99)
=================================  ===================  ======================
spare cells                        none                 1,885 in 65 clusters
power at the workload              273.7 mW             273.0 mW
clock group                        63.9 mW              63.9 mW
standard-cell utilization, routed  66.88%               67.03%
setup at ss                        +0.098 ns            +0.045 ns
hold at ff                         +0.057 ns            +0.062 ns
static IR drop, VDD                0.149%               0.148%
=================================  ===================  ======================

The runs are in run records 29 to 31.

Release 1.1
-----------

The clock network was rebuilt for power and area, with the RTL, the
constraints and the floorplan of release 1.0 unchanged.

* One trunk takes the clock to a root at the corridor crossing nearest the
  registers' centre, where the five clock gates and the free branch start.
  Each branch ends at hubs along the corridors, and the hubs are padded as a
  whole, so 1,677 ``clkbuf_8`` padding buffers became 1,121 ``clkbuf_2``.
* The leaves are ``clkbuf_8`` instead of ``clkbuf_16``, and each tap takes the
  smallest size that fits its delay.
* The route stage repairs setup on global routes by sizing first, gives the
  last hold misses on sign-off's extraction delay cells, and its surplus hold
  step resizes the delay cells behind the input ports itself.
* Each revision's LEF abstract, Liberty views at ss, tt and ff and SDC per mode
  are committed in ``views/``, and sign-off compares them with the views it
  builds.
* ``make clock-parts`` measures the clock network's power by part from a
  sign-off folder.

======================================  ==========================  ========================
figure                                  1.0 (runs 67, 68)           1.1 (runs 94, 95)
======================================  ==========================  ========================
power at the workload                   289.6 mW                    273.7 mW
clock group                             80.7 mW                     63.9 mW
standard-cell utilization, routed       67.90%                      66.88%
setup at ss                             +0.112 ns                   +0.098 ns
hold at ff                              +0.020 ns                   +0.057 ns
core insertion, mean, ss and ff         5.07 and 1.87 ns            5.35 and 1.96 ns
padding buffers, tree stage and routed  1,286 and 391 ``clkbuf_8``  613 and 508 ``clkbuf_2``
leaf buffers                            1,605 ``clkbuf_16``         2,293 ``clkbuf_8``
ECO: cells resized, added or moved      1, 0, 0                     1, 0, 0
======================================  ==========================  ========================

The runs are in run record 27.

Release 1.0
-----------

The first signed-off release: both revisions passed sign-off and the release
bars, with every target of the statement of work met (run records 25 and 26).
Its hand-off views were built from runs 67 and 68 and committed later, in
commit ``92f09c3``, as the first contents of ``views/``.
