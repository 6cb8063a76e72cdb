.. ============================================================================
.. r03_top_placement.rst  Placement of ajka_agc
.. ============================================================================

R03 Placement of ajka_agc
=========================

``make place-top`` placed the top's own logic (8,791 cells) around the four
copies of the placed partition, read as an abstract (``make abstract-quad``:
LEF, and Liberty written by ``write_timing_model`` at the slow, typical and
fast corners, each in its own OpenROAD session). Timing is at the slow corner
with ideal clocks, from ``constraints/ajka_agc_func.sdc``; the paths inside
the partitions are not part of it.

The outline follows from the partition of record R02: 80 um margins, three
30 um channels (29.76 um on the placement grid), a 15 um south margin and a
317.5 um north strip give a die of 5,493.1 x 1,406.2 um. Table 1 lists the
results.

.. list-table:: Table 1. Placed ajka_agc
   :header-rows: 1

   * - Figure
     - func
     - bist
     - shift
   * - Setup WNS, slow
     - +0.373 ns
     - +0.37 ns
     - +2.0 ns
   * - Setup TNS
     - 0
     - 0
     - 0
   * - Slew, capacitance, fanout
     - no violation
     -
     -

The worst setup path runs from the register file's capture read select to
the partition's readback input (``u_regfile/cap_read_upper`` to ``u_quad0``).
The worst hold, -0.786 ns with ideal clocks, is at the capture SRAMs' data
pins, whose slow-corner hold time is 1.03 ns. Hold is left to the clock-tree
stage, where the repair sees the real clock arrival.

The twelve supply taps on TopMetal2, at x = W/6, W/2 and 5W/6 with VDD 25 um
west and VSS 25 um east of each, are:

::

   net  edge   layer      x_um      y_um
   VDD  south  TopMetal2    890.52     20.00
   VSS  south  TopMetal2    940.52     32.50
   VDD  south  TopMetal2   2721.56     20.00
   VSS  south  TopMetal2   2771.56     32.50
   VDD  south  TopMetal2   4552.60     20.00
   VSS  south  TopMetal2   4602.60     32.50
   VDD  north  TopMetal2    890.52   1378.62
   VSS  north  TopMetal2    940.52   1391.12
   VDD  north  TopMetal2   2721.56   1378.62
   VSS  north  TopMetal2   2771.56   1391.12
   VDD  north  TopMetal2   4552.60   1378.62
   VSS  north  TopMetal2   4602.60   1391.12

The y value is the centre of each landing, which runs from the die edge to the outer TopMetal2 strap of its rail.

``signoff run signoff/ajka_agc.toml --early build/ajka_agc/3_place.odb`` gave
SIGNOFF PARTIAL with lock, constrained (26 of 26), exceptions (3 of 3 items) and
sdc (31 of 31 items) passing.

Failed or not done:

- A trial global route of the placed top, outside the flow, overflowed by
  about 27,000 (Metal3 about 13,000, Metal5 about 12,000), centred in the strip
  at x = 3,000 to 3,500 um under the raw capture SRAM and over the partition
  row. The congestion report shows top nets in bins of zero horizontal
  capacity over the partitions, where the flow blocks Metal1 to Metal5 for the
  partition's own routing. The cause is not yet found.
- The die is 3.9:1, against about 3:1 in the specification, because the
  partition grew to 1,311 um wide at a core height fixed by the SRAM column.
- The top's own flops are not yet scan flops, no clock tree is built, and
  Metal5 straps in the strip were left out (pdngen could not place the stacked
  rail vias beside them, PDN-0179).
