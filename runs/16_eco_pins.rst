Run 16: the ECO's bin port on the run 15 layout
===============================================

``make eco-pins`` on the final layout of run 15 (``916feab``), with the build
folder pointed at that layout and its database, SPEF and SRAM views marked as
made (``make -o``), so that nothing of the flow was rebuilt. The target first
times the database in the router with ``scripts/eco_arrivals.tcl`` (slow
corner, functional SDC with its 5% derate, the flow's own SPEF, 4 threads) and
writes the late arrival at every pin of each bin output's worst path. The
check then reads the final DEF.

.. code-block:: text

   base pins: 44 on the east edge, pitch 1.36 um
   bin output registers: x 2520.8 to 2639.0, y 1961.1 to 2031.8 um
   u_out_stage cells: x 1735.1 to 2639.0, y 1466.1 to 2031.8 um
   ECO zone: x 2549.3 to 2610.5 um, 50 um deep below the north edge
   north edge clear of macros from x 2379.4 to 2639.0 um
   ECO required time at the pin: 9.259 - 4.63 - 0.28 = 4.349 ns; wire 0.47 ns/mm
   ECO PINS FAIL: 43 of 43 bin outputs are farther from their ECO pin than the budget allows, worst bin_data[3] at -0.611 ns (131 um against -1170 um)

Registers and zone
------------------

Every bin output comes from the output stage's register of the same name (42
``sedfxtp_1`` and one ``sdfrtp_1`` for ``bin_valid``) through exactly one port
buffer (41 ``buf_1``, one ``clkbuf_1``, one ``clkbuf_2``). The registers sit
in the north-east corner, 18 to 123 um from their base pins.

The floorplan script names no ECO zone, so we use this rule:

* the 44 bin pins keep their counter-clockwise order around the die, so
  ``bin_data[0]``, the south-most on the east edge, becomes the east-most on
  the north edge;
* they keep the base pitch of 1.36 um, a row of 58.5 um;
* the row is centred over the bounding box of the bin output registers;
* the zone is that row plus one pitch each side, 50 um deep, since the plan
  gives no depth.

We centre on the registers and not on the whole output stage. Its cells run
from x 1735 to 2639 um along the strip above ``u_out_ram`` and beside its
port 1, so the centre of their box (x 2187 um) lies over the macro
(x 1895.7 to 2375.4 um), whose top edge is 25.9 um below the north edge.

The zone holds no macro (with the 4 um halo), no placement or routing
blockage and no other pin. The north edge is free of macros for 260 um, from
``u_out_ram``'s east edge and halo to the core edge, which is the spare width
the plan keeps for the ECO.

Output budget
-------------

The ECO revision requires the bins at the pin 4.349 ns after the clock edge
at the pin (9.259 ns period, less the 4.63 ns output delay and the 0.28 ns
setup uncertainty). The allowed wire delay is that time less the register's
late Q arrival (clock arrival plus clock to Q) and the port buffer, and the
distance limit is the allowed delay over the wire figure below. The ECO slack
is the allowed delay less the wire delay over the Manhattan distance from
the register to its ECO pin.

The wire figure is derived, not measured. We take a repeated met3 route with
``buf_8`` repeaters at the slow corner: intrinsic delay 235 ps (rise and fall
mean at 0.22 ns input slew), drive 1.56 ps/fF (the table's slope from 10.8 to
50 fF) and input 6.86 fF, on the platform's met3 figures of 0.157 ohm/um and
0.215 fF/um (met4 has less capacitance). At the optimal repeater spacing the
delay per length is::

   R c + 2 sqrt(0.38 r c (t + R C)) + 0.69 r C = 0.335 + 0.112 + 0.001 ns/mm

or 0.448 ns/mm, and 0.47 ns/mm with the 5% late derate. The optimal spacing
is 4.4 mm, far longer than any route here, so on these distances the figure
is pessimistic and the driver's own term dominates.

The budget cannot be met with the present port-register clock arrival. The
registers are clocked at 3.33 to 3.38 ns (3.18 to 3.22 ns before the
derate), their clock to Q takes 0.82 to 1.16 ns and the port buffer 0.30 to
0.39 ns. Even at zero distance this leaves -0.17 to -0.55 ns, so every
distance limit is negative. With the wire to the ECO pin (34 to 151 um, 16 to
71 ps) the ECO slack is -0.21 to -0.61 ns. The base figures agree. The slack
to the 3.70 ns budget is +0.38 to +0.76 ns, and the ECO takes 0.93 ns off it.

With the same registers and buffers, the port registers would have to be
clocked at 2.77 to 3.14 ns (3.01 ns mean), 0.2 to 0.6 ns earlier than now.
The ECO freezes the clock buffers, so that time must come from the 43
registers' clock to Q and their port buffers (86 cells, within the 3%
allowed) or from an earlier port tree in the base layout before it freezes.
Neither was tried here.

.. list-table:: the ECO check on run 15
   :header-rows: 1

   * - item
     - figure
     - result
   * - bin outputs with a register within one buffer
     - 43 of 43
     - pass
   * - macros, blockages and pins in the zone
     - none
     - pass
   * - ECO output slack, worst / best
     - -0.611 / -0.206 ns
     - fail
   * - distance limit, worst / best
     - -1170 / -366 um
     - fail

Per port
--------

Slacks are at the slow corner with the 5% derate. The base slack is the
run's own, against the 3.70 ns budget.

=============  =========================  =============  ============  ==========  ===============  ===========  ===============  ==============
port           register                   base pin (um)  ECO pin (um)  clock (ns)  clock to Q (ns)  buffer (ns)  base slack (ns)  ECO slack (ns)
=============  =========================  =============  ============  ==========  ===============  ===========  ===============  ==============
bin_data[0]    u_out_stage.bin_data[0]    33.4           65.2          3.335       0.918            0.306        +0.720           -0.240
bin_data[1]    u_out_stage.bin_data[1]    56.3           47.5          3.333       1.006            0.330        +0.609           -0.343
bin_data[2]    u_out_stage.bin_data[2]    25.2           73.4          3.333       0.983            0.336        +0.627           -0.337
bin_data[3]    u_out_stage.bin_data[3]    123.1          130.6         3.379       1.162            0.358        +0.379           -0.611
bin_data[4]    u_out_stage.bin_data[4]    47.2           51.4          3.336       0.961            0.317        +0.664           -0.289
bin_data[5]    u_out_stage.bin_data[5]    62.4           59.0          3.332       0.977            0.359        +0.609           -0.347
bin_data[6]    u_out_stage.bin_data[6]    21.5           77.1          3.334       0.923            0.301        +0.721           -0.245
bin_data[7]    u_out_stage.bin_data[7]    20.4           81.6          3.333       0.924            0.306        +0.716           -0.252
bin_data[8]    u_out_stage.bin_data[8]    71.9           35.8          3.332       1.041            0.340        +0.565           -0.381
bin_data[9]    u_out_stage.bin_data[9]    51.0           53.1          3.332       0.949            0.353        +0.643           -0.310
bin_data[10]   u_out_stage.bin_data[10]   64.2           39.0          3.332       0.975            0.366        +0.605           -0.342
bin_data[11]   u_out_stage.bin_data[11]   57.6           56.2          3.333       1.016            0.331        +0.598           -0.358
bin_data[12]   u_out_stage.bin_data[12]   47.4           73.6          3.334       0.978            0.318        +0.649           -0.315
bin_data[13]   u_out_stage.bin_data[13]   61.9           36.7          3.331       0.953            0.345        +0.649           -0.298
bin_data[14]   u_out_stage.bin_data[14]   37.6           61.0          3.335       0.941            0.335        +0.667           -0.291
bin_data[15]   u_out_stage.bin_data[15]   60.3           58.0          3.333       0.993            0.359        +0.593           -0.364
bin_data[16]   u_out_stage.bin_data[16]   44.2           54.3          3.341       0.917            0.319        +0.700           -0.254
bin_data[17]   u_out_stage.bin_data[17]   24.5           77.4          3.335       0.990            0.339        +0.614           -0.352
bin_data[18]   u_out_stage.bin_data[18]   39.2           65.5          3.336       0.963            0.313        +0.666           -0.294
bin_data[19]   u_out_stage.bin_data[19]   36.9           61.7          3.341       0.968            0.316        +0.653           -0.305
bin_data[20]   u_out_stage.bin_data[20]   41.3           57.3          3.336       0.943            0.332        +0.667           -0.289
bin_data[21]   u_out_stage.bin_data[21]   37.6           60.9          3.336       1.022            0.328        +0.592           -0.366
bin_data[22]   u_out_stage.bin_data[22]   56.2           53.9          3.332       1.026            0.331        +0.589           -0.366
bin_data[23]   u_out_stage.bin_data[23]   64.8           33.7          3.342       1.028            0.330        +0.578           -0.367
bin_index[0]   u_out_stage.bin_index[0]   46.6           112.4         3.333       0.971            0.322        +0.652           -0.330
bin_index[1]   u_out_stage.bin_index[1]   30.3           98.9          3.334       0.935            0.304        +0.706           -0.270
bin_index[2]   u_out_stage.bin_index[2]   25.8           95.2          3.335       1.028            0.329        +0.587           -0.387
bin_index[3]   u_out_stage.bin_index[3]   19.9           82.0          3.335       0.955            0.309        +0.679           -0.289
bin_index[4]   u_out_stage.bin_index[4]   27.3           71.9          3.341       0.890            0.302        +0.746           -0.218
bin_index[5]   u_out_stage.bin_index[5]   19.2           79.3          3.341       0.990            0.324        +0.623           -0.343
bin_rel[0]     u_out_stage.bin_rel[0]     35.2           63.4          3.341       1.021            0.329        +0.588           -0.371
bin_rel[1]     u_out_stage.bin_rel[1]     31.9           66.6          3.341       0.965            0.320        +0.652           -0.309
bin_rel[2]     u_out_stage.bin_rel[2]     43.1           55.5          3.342       0.945            0.338        +0.652           -0.303
bin_rel[3]     u_out_stage.bin_rel[3]     28.4           70.1          3.341       0.950            0.312        +0.675           -0.287
bin_rel[4]     u_out_stage.bin_rel[4]     43.1           55.5          3.342       0.968            0.316        +0.653           -0.303
bin_rel[5]     u_out_stage.bin_rel[5]     33.4           65.2          3.341       0.929            0.302        +0.707           -0.253
bin_rel[6]     u_out_stage.bin_rel[6]     17.9           80.7          3.341       0.945            0.304        +0.688           -0.279
bin_rel[7]     u_out_stage.bin_rel[7]     67.1           64.8          3.332       1.027            0.332        +0.587           -0.373
bin_stream[0]  u_out_stage.bin_stream[0]  43.6           96.5          3.335       0.950            0.315        +0.678           -0.296
bin_stream[1]  u_out_stage.bin_stream[1]  70.2           143.3         3.333       1.008            0.337        +0.600           -0.397
bin_stream[2]  u_out_stage.bin_stream[2]  76.0           151.0         3.333       1.047            0.389        +0.508           -0.491
bin_stream[3]  u_out_stage.bin_stream[3]  42.1           111.6         3.335       0.987            0.321        +0.634           -0.347
bin_valid      u_out_stage.bin_valid      50.6           73.1          3.342       0.819            0.360        +0.757           -0.206
=============  =========================  =============  ============  ==========  ===============  ===========  ===============  ==============

``bin_ready`` reaches the output register's load enable through
``input429`` (``clkbuf_1``) and the hold buffer ``hold59982`` (``clkbuf_4``)
into one ``nand2b_1`` (``_085548_``), 33.5 um from its base pin and 65.1 um
from its ECO pin.

Bad input
---------

``make eco-pins-bad`` moves ``u_est_ram2`` into the north-east corner and
gives the ``bin_valid`` register a cell without a Q pin in a copy of the DEF.
The check fails, and the target finds both reasons in its output:

.. code-block:: text

   macro u_est_ram2.u_macro (with 4.0 um halo) reaches into the ECO zone at x 1940.5 to 2631.6, y 1600.6
   bin_valid has no register within one buffer (chain output595)

Without ``--arrivals`` the check fails with "no clock arrivals read".

Not checked
-----------

* Timing of ``bin_ready`` to the ECO pin. Its input budget stays 3.70 ns in
  the ECO, and moving the pin adds about 32 um to its first net.
* The other pin order (west to east in base order). It changes each distance
  by at most the 58.5 um row, about 27 ps.
* Routing of the new pin nets, hold at the fast corner, the ECO's sample
  input budget and the count of cells changed. These belong to the ECO run.
