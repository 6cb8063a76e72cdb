.. ============================================================================
.. r04_floorplan_aspect.rst  Partition reshaped for a 3:1 die
.. ============================================================================

R04 Partition reshaped for a 3:1 die
====================================

Runs R02 and R03 left the die at 5,493 x 1,406 um, or 3.9:1, where the
specification asks for about 3:1. The cause was the sizing rule of the
partition: it fixed the core height at the SRAM column plus the planned bands
(150 + 808 + 100 um) and gave all the growth of the cell area (55% over the
estimate) to the width. The same rule also packed the north band, which holds
the output registers under about 600 pins, to a peak bin density of 71%.

The floorplan script now solves the core height for a 3:1 die from the core
area and the top's fixed margins, channels and strip, and shares the height
beyond the column equally between the south and north bands. The core area is
unchanged (1,377,154 um2). Both levels were rebuilt from the floorplan through
placement (``make place-quad place-top``, 8 threads).

.. list-table:: Table 1. Before and after
   :header-rows: 1

   * - Figure
     - R02 and R03
     - This run
   * - agc_quad core
     - 1,301.3 x 1,058.4 um
     - 1,114.6 x 1,236.1 um
   * - South band / north band
     - 150 / 100 um
     - 239 / 189 um
   * - ajka_agc die
     - 5,493.1 x 1,406.2 um (3.9:1)
     - 4,746.2 x 1,583.8 um (3.0:1)
   * - agc_quad setup WNS, slow, ideal clocks
     - -0.003 ns
     - +0.084 ns
   * - agc_quad utilization
     - 49.5%
     - 49.3%
   * - agc_quad peak 40 um bin density
     - 71%
     - 75%
   * - ajka_agc setup WNS, slow, ideal clocks
     - +0.373 ns
     - +0.054 ns
   * - ajka_agc hold WNS, slow, ideal clocks
     - -0.786 ns
     - -0.785 ns

The supply taps move with the width: VDD at x = 766.04, 2,348.12 and
3,930.20 um and VSS at 816.04, 2,398.12 and 3,980.20 um, on TopMetal2 at both
long edges.

The peak bin density did not fall. The north band is no longer the densest
place (its top row peaks at 71%); the peak of 75% is now a single bin east of
the SRAM column at about (800, 320) um, and seven bins lie between 70% and
75%, above the plan's 60%. The top's setup margin shrank from 0.373 to
0.054 ns; its worst path now runs from ``u_mbist_ctrl/bist_hold`` to the
register file's read data (``u_regfile/axi_rdata``), a clk_core to clk_cfg
path across the strip, and is still met. The clock-tree and routing trial of the partition that ran on the
R02 placement in parallel is not repeated here, and the top's global route was
not tried on this floorplan.
