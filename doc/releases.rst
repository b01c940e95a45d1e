Releases
========

Each release is a commit of this repository and the layouts that ``make
signoff`` builds from it. To rebuild a release, check out its commit and run
``make signoff``. Every stage is rebuilt from the committed files, and the
layout flow repeats exactly at its fixed thread count (``PNR_THREADS`` of 8).

=======  =======  ======================================  ====================
release  commit   runs                                    sign-off
=======  =======  ======================================  ====================
1.1      58e9030  94 (``dme_pim``), 95 (``dme_pim_eco``)  SIGNOFF PASS on both
1.0      f2eab10  67 (``dme_pim``), 68 (``dme_pim_eco``)  SIGNOFF PASS on both
=======  =======  ======================================  ====================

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
