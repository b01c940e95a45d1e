Revision 2 synthesis and its equivalence
========================================

The metal-fixed layouts carry revision 2, in which a data bin's ``bin_rel`` is
at least 1 and ID[15:8] reads 2. The RTL holds both functions under the
define ``PIM_REVISION_2``, and ``make synth-mfix`` synthesizes the same RTL
files with the defines of ``design_mfix.json`` into ``build/synth_mfix``. We
ran it at ``ba9440b``, with the base synthesis rerun beside it.

The register list read with the define is the same as the base's (24,771
bits, only the header line naming the design description differs), so every
register of the revision 2 netlist carries its base name. The SDC is the
same file.

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1 (``build/synth``)
     - revision 2 (``build/synth_mfix``)
   * - cells
     - 106,203
     - 105,867 (336 fewer)
   * - registers
     - 24,808
     - 24,808
   * - cell area (um2)
     - 4,193,707.4
     - 4,193,987.7 (+280.3)
   * - setup margin, synthesis estimate of the layout
     - +0.22 ns
     - +0.15 ns

The logic that the define changes is a few gates in each lane and in the
register bank. The difference in cells comes from synthesis restructuring the
whole netlist, and the count changes in 185 of its 209 cell types.

The base netlist, SDC, reference and stages rebuilt with the define list in
place are byte for byte those of release 1.1.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - job
     - netlist
     - result
   * - ``make equivalence-synth-mfix``
     - revision 2
     - proved (exit 0, 17 s)
   * - the same, broken copy
     - revision 2, two delay-line address inverters exchanged
     - refuted (exit 1, 107 s)
   * - ``make equivalence-rev1-mfix``
     - revision 1
     - refuted (exit 1, 94 s)
   * - the same, broken copy
     - revision 1, the same two inverters exchanged
     - refuted (exit 1, 108 s)

On the revision 1 netlist the equivalence checker found the first difference
at ``cfg_rdata[8]`` and named six points that differ, which were also the six
points its hints left open:

* ``u_pim_regs.read_data[8]`` and ``u_pim_regs.read_data[9]``, the revision
  field of an ID read;
* ``out_word[24]`` of each of the four lanes, the low bit of the reliability
  byte, which is the only bit that ``max(1, r)`` changes.

Sign-off's design check on ``signoff/dme_pim_mfix.toml`` (``--only design``)
passed 14 of 14 items and built the RTL and the testbench with
``-DPIM_REVISION_2``. The bench, equivalence and layout checks of the fixed
revisions were not run here.
