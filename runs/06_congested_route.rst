Run 06: global routing overflows on the new lane netlist
=========================================================

``make gds`` at ``78d8c4f``, 8 threads, from synthesis. The netlist has 97,916
cells (1,061,587 um2 with scan overhead) after the lanes' loop stages got
register copies. The flow stopped in the routing stage:

.. code-block:: text

   [WARNING GRT-1285] 2041 nets must cross the edge of the area from (945.3, 0.0)
     to (1856.1, 1999.2) um, but at these settings the router counts 1591 tracks
     across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.
   global routing overflows in 8673 gcells

The placement's trial route had already warned: 13,443 tracks over 115% of
the cut capacity and 2,123 gcell edges short of free tracks.

Cause
-----

We coloured the placed registers by unit and laid the congested gcells over
them. The crowding sits in the channel between rows C and D and in the two
vertical gaps beside row C, and the nets in those gcells are mostly nets
inside one lane or inside the FFT. The placer had stretched lane 1 along
channel C-D and lane 3 along channel A-B (2,214 and 1,554 of their own nets in
the crowded gcells) and split the FFT between the north-west corner and the
gap beside C2. A lane carries about 4 um of wire for each um2 of its cells, the
FFT 3 and the detector 1.4, so a lane drawn out along a 150 um channel needs
more horizontal tracks than the channel has.

The outcome depended on the draw. On the same netlist and floorplan, three
placement seeds left 2,123, 3 and 1,679 gcell edges short of tracks.

What we tried at placement, judged by the trial route:

* A higher density target (0.75, 0.85) compacts units but left 1,350 and 867
  short edges.
* The original floorplan with slot C2 empty gave 1,748.
* Fences for the lanes and the FFT, sized for 60 to 64% and released before
  timing-driven placement, gave 33,415 and 15,840. Fences in this tool also
  keep clock and repair buffers out, and a lane's fence along a channel is as
  long and thin as the lane was.
* Relaxed capacity cuts (0.30 and 0.25 on met1 and met2) still overflowed,
  with 1,477 nets over 1,199 tracks across row C.

Fix
---

Each lane cell keeps one free site on its right during placement
(``b47b77f``), so the lanes spread over about 20% more rows than their cells
need. The density target rises to 0.72, just above the 65.5% that the padded
cells take. Three seeds then left 1, 1 and 2 short edges. On this netlist the
padded placement routed with no overflow, 18,290 tracks over the cut capacity,
no router or antenna violation and -0.41 ns of setup slack at the slow corner
after routed repair. The same commit gives the scan enable and scan mode ports
their buffers, which ``buffer_ports`` passes over under case analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06 (``78d8c4f``)
     - padded, same netlist
   * - trial route, edges short of tracks
     - 2,123
     - 1
   * - global route overflow
     - 8,673 gcells
     - 0
   * - tracks over the cut capacity
     - 32,146 (failed route)
     - 18,290
   * - slow setup WNS / TNS, final
     - not reached (-1.38 / -18.0 after the tree)
     - -0.41 / -10.4
   * - fast hold WNS
     - not reached
     - +0.052

Not checked: the padded layout on this netlist was routed in a scratch folder
only and was not read by sign-off. The next shared run (07) took the padding
with the RTL as it then stood.
