Run 04: DRC, LVS, power and IR drop of the first routed layout
==============================================================

``signoff run --only drc,lvs,power,ir`` on a copy of the run 02 layout (DEF,
GDS and netlist), configuration at ``68535d2``, 4 cores, 44 minutes.

.. code-block:: text

   PASS  power   power_mw 236.79 (internal 140.78, switching 62.82, clock 37.76, macros 67.21)
   PASS  ir      ir_drop_pct 0.144, 2.59 mV
   PASS  lvs     every pin and port on its net
   FAIL  drc     rule/npc.2: 57 markers, e.g. at (2056.58, 526.52) and (1043.36, 1769.10)

The npc.2 markers sit where tie cells abut other cells. The placement stage
pads conb_1 before each legalization, but the routed repair and fill placed
cells beside them afterwards; the pad has to hold through every later
legalization. The IR figure feeds the grid over every met5 strap, so it shows
the block's own drop only; the chip grid's real feed points were not given.
The pending rows of power, IR drop and LVS were removed after this run.
Gate-level simulation, equivalence and timing were not part of this run.
