Runs
====

One row a run that decided something. Slack is in ns at the slow corner
(ss_100C_1v60, setup) and the fast corner (ff_n40C_1v95, hold), with 5% OCV
and extracted parasitics once routed. Area is the standard-cell area after
synthesis or the cell area placed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - 01
     - af9e7c9
     - synthesis
     - +0.12 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 1,162,521
     - `01_first_synthesis.rst <01_first_synthesis.rst>`_
   * - 02
     - 6d041b2
     - detailed route, GDS
     - -1.70
     - -347.9
     - +0.052
     - 0
     - 0
     - 1,162,521 synthesized
     - `02_first_route.rst <02_first_route.rst>`_
   * - 03
     - 77e4133
     - sign-off read of run 02 (layout and timing groups)
     - -1.95
     - -273.1
     - +0.05
     - 0
     - 0
     - n/a
     - `03_first_signoff_read.rst <03_first_signoff_read.rst>`_
   * - 04
     - 68535d2
     - sign-off read of run 02 (DRC, LVS, power, IR drop)
     - n/a
     - n/a
     - n/a
     - n/a
     - 57
     - n/a
     - `04_decks_power.rst <04_decks_power.rst>`_
   * - 05
     - d81c402
     - detailed route, fill, checks (clean clone, landing checks)
     - -1.375 (placed -0.331)
     - -172.3 (placed -6.3)
     - +0.051
     - 0
     - 0
     - 1,079,531 synthesized
     - `05_lane_fixes_route.rst <05_lane_fixes_route.rst>`_
