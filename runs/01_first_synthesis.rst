Run 01: first synthesis at full size
====================================

Commit ``af9e7c9``, ``make synth``, every unit with four bin lanes and all
eleven SRAM macros, slow-corner Liberty, functional constraints.

.. code-block:: text

   cells                     114,022  (114,011 standard cells + 11 macros)
   registers                  21,549
   standard-cell area      1,162,521 um2
   latest path   g_lane[3].u_bin_lane.tag_oper[5] -> g_lane[3].u_bin_lane.u_prod_ir.part_low[23]
   runtime       12 s wall, 880 MB

What it decided:

* The statement of work planned about 85,000 cells and 0.94 mm2 of cells.
  Four lanes already give 105,112 logic cells (114,011 with buffers and
  inverters), 24% over in area, so ``NUM_LANES`` stays at 4 and six lanes were
  not tried. The planned size is corrected to about 114,000 cells and
  1.16 mm2. The locked ceiling of 170,000 cells is not touched.
* The largest units are the lanes (about 14,400 cells each), the FFT (about
  14,200) and the detector (about 11,200, of which 6,400 registers hold the
  energy history).
* The die is sized from this area at 58% standard-cell utilization, so it
  grows from the plan's 2,475 x 1,904 um to about 2,645 x 2,035 um.

Not checked here: timing after layout. The synthesis figure is the tool's
layout estimate only.
