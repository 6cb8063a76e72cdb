.. ============================================================================
.. r16_hot_spots.rst  Hot spots of both levels at the virus load
.. ============================================================================

Hot Spots at the Power-Virus Load (R16 top, R11 partition)
==========================================================

``make hot-spots`` was run on the whole sign-off runs of R16's top and of
R15q (the partition's R11 GDS), with each level's final database. It bins
each layout into 50 x 50 um squares and reads the power of every instance
from the sign-off run's power check (test=virus), the clock-tree cells from
the layout, and the rail voltages from the run's static IR analysis. The
figures below are the tool's own lines from ``build/hot_spots/*.txt``.
The same report on the sign-off runs of release 1.0 (run R20), which
rebuilt both layouts byte for byte, gave the same output.

agc_quad
--------

The partition draws 80.9 mW at the virus load. Its clock tree takes more of
it than its flops, as Table 1 shows.

.. list-table:: Table 1. agc_quad power by kind of cell (R15q run)
   :header-rows: 1

   * - Kind
     - Cells
     - mW
     - Share
   * - Clock-tree buffers and inverters
     - 2,874
     - 23.9
     - 29.6 %
   * - Flops
     - 2,622
     - 22.9
     - 28.3 %
   * - Window SRAMs
     - 4
     - 17.3
     - 21.4 %
   * - Other logic
     - 30,717
     - 16.5
     - 20.5 %
   * - Clock gates
     - 41
     - 0.24
     - 0.3 %

The current and the clock tree meet in the same places. The densest square
(150-200, 350-400 um, 203 mW/mm2) is also the one with the most clock cells
(37 buffers and 5 gates beside 18 scan flops), and three of the five densest
squares are among the five with the most clock cells. Two of those three
lie side by side west of the first track's window SRAM. The tree's buffers
are spread over the core (537 / 290 / 339 / 463 by quarter, west to east,
98 in the middle ninth, from the tree stage's log), and each of the three
squares has one TopMetal1 pair of the partition's 18 above it.

The worst drop is not there. Both rails peak in the spans that the
partition leaves free of its own TopMetal1 for the top's pairs:

::

   rank  x um     y um              V  drop mV  drop %  square mW  TopMetal1 VDD/VSS  worst node
   1     800-850  400-450    1.198207    1.793   0.149      0.386                0/0  clkbuf_4_12__f_g_track[2].u_track/clk_q2
   1     600-650  600-650    0.001790    1.790   0.149      0.102                0/0  FILLER_168_1290   (VSS)

The partition's own run has no strap in those spans, so its 0.149 % is
conservative. In the chip the top's pairs cover 56.9 % of the partition
there, which check-quad-tm1-cover extracts.

ajka_agc
--------

The top's own cells draw 46.6 mW, of which the capture SRAMs take 34 %, the
clock tree 24 %, the flops 17 % and the other logic 25 %. Its IR analysis
adds each partition's 80.9 mW at the partition's supply pins, 370 mW in all.

The densest squares are all at the west end (x 0-50 um, y 50-350 um,
213 to 237 mW/mm2): the scan flops of the pass-through, their hold-delay
cells and their clock buffers, about 750 um from the nearest tap
(x = 781.72 um). The worst drop of both rails is there too:

::

   rank  x um    y um            V  drop mV  drop %  square mW  TopMetal2 VDD/VSS  TopMetal1 VDD/VSS
   1     0-50    250-300  1.194838    5.162   0.430      0.589                1/1                1/1  (VDD)
   1     50-100  250-300  0.005209    5.209   0.434      0.355                1/1                1/1  (VSS)

The largest cluster of clock cells is elsewhere, at the root of the strip's
tree (2400-2450, 1450-1500 um, 45 buffers, 0.40 mW), with no drop in the top
five. The west margin is fed by one narrow TopMetal1 pair (5.86 um), and
one TopMetal2 strap of each rail crosses each of its worst squares. Since
R16 its rails join the pair through via stacks of ten cut columns. The
margin keeps one pair because two of 11.74 um left too few vertical routes
for the pass-through (R12).

Timing with these grids
-----------------------

The grids above are the signed-off ones. Table 2 gives the timing and drop
of the runs that the hot spots were read from.

.. list-table:: Table 2. Timing and drop of the analysed runs
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - IR drop VDD / VSS
     - Run
   * - agc_quad
     - +0.095
     - +0.014
     - 0.149 % / 0.149 %
     - R15q whole sign-off
   * - ajka_agc
     - met
     - +0.008
     - 0.430 % / 0.434 %
     - R16 whole sign-off

Not done
--------

Nothing was added at these hot spots after R16: both levels meet their drop
limits with margin (0.64 % at the top, 0.96 % in the partition). The top's
power check counts the partitions at 0 W, so its squares show the top's own
cells only; the partitions' current is in the IR analysis. A square's SRAM
power is spread over the macro's area, while the analysis feeds a macro at
its pins.
