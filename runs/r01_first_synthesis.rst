.. ============================================================================
.. r01_first_synthesis.rst  Cell count at the first synthesis
.. ============================================================================

R01 First synthesis and the choice of LMS_ENGINES
=================================================

The partition was synthesized at full size (four tracks, four window SRAMs as
black boxes) with both engine counts that the specification allows, using the
project's Yosys script (``flow/synth/synth.tcl``, slow-corner Liberty, delay
mapping). The count excludes buffers and tie cells and includes the four SRAM
instances.

.. list-table:: Table 1. Cell counts at the first synthesis
   :header-rows: 1

   * - Level
     - LMS_ENGINES
     - Cells
     - Planned
   * - agc_quad
     - 4
     - 28,915
     - 17,000
   * - agc_quad
     - 2
     - 26,342
     - 17,000
   * - ajka_agc, own logic
     - (n/a)
     - 8,433
     - 11,000

Two engines come nearer to 17,000, so LMS_ENGINES is 2 (the default of
``agc_quad``; the top does not override it). The count is 55% above the plan's
estimate. The excess is in the tracks (about 4,600 cells each), whose
multipliers are written as explicit carry-save trees to meet 7.27 ns, and in
the per-track settings registers that each track keeps on clk_core. The size
check allows 1.5 times the ``cells`` setting of 34,000, so the count stands
inside the limit.

After the long paths of the first trial were cut, the netlist that the flow
placed counts 26,701 cells for agc_quad (376,226 um2 in all, 373,875 um2
without buffers, which is the area the floorplan is sized from) and
8,791 cells (203,650 um2) for the top's own logic. The whole design is then
4 x 26,701 + 8,791 = 115,595 cells against the planned 79,000.

The floorplan of the partition follows from the count:
(1.3 x 373,875 + 4 x 57,520) / 0.52 = 1,377,154 um2, which at the fixed core
height of 1,058.4 um (150 um south band, 808 um column, 100 um north band)
gives a core 1,301 um wide. The die of the top grows with it (section 6 of
the specification keeps the derivation).

Not done here: timing after placement is in the placement record.
