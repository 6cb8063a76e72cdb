.. ============================================================================
.. r07_top_back_end.rst  Top scan, congestion, clock tree and routing
.. ============================================================================

R07 Top scan, congestion, clock tree and routing of ajka_agc
============================================================

The top was taken from placement through scan stitching, clock tree, global
and detailed routing (``make place-top congestion-top cts-top route-top
detail-top``), on the partition of R06 read through views written after the
partition's tree (2.300 ns insertion slow, 1.070 ns fast).

Scan. 2,443 of the top's flops became scan flops; the TAP state (16),
instruction and IR shift (8) registers and the reset synchronizer flops (8)
stay plain. Each of the 8 chains runs through the top segment (306 flops, 301
in chain 7) and then the four partitions, 1,618 scan cells (1,605 in chain 7).
Seven ``sg13g2_dllrq_1`` lockup latches stand where a chain changes clock
(chains 0 to 4 clk_cfg to clk_core, chain 5 clk_cfg to jtag_tck to
clk_core). No chain ends on a synchronizer's first stage. The order is written
to ``build/ajka_agc/scan_chains.txt``; the scan shift simulation does not yet
cover the top.

Congestion. On the 3:1 floorplan the first global route overflowed by 22,516
(Metal3 8,639, Metal5 11,018). About 900 east-west nets cross the strip toward
the register file at the east end, and under the east capture SRAM, which
blocks Metal1 to Metal4 over its 119 um, only about 790 tracks were left; the
router then detoured into bins of zero capacity over u_quad2. Table 1 gives
the steps that cleared it.

.. list-table:: Table 1. Global-route overflow of the placed top
   :header-rows: 1

   * - Run
     - Overflow
   * - 3:1 floorplan as in R04
     - 22,516
   * - Capture SRAMs at the west end of the strip, Metal3 adjustment 0.3, scan links turned
     - 678
   * - Capture logic forced into a band under the SRAMs (reverted)
     - 27,421
   * - Strip raised from 318 to 355 um
     - 58
   * - Channel blockages, Metal5 adjustment 0.05, TopMetal1 0
     - 0
   * - After the clock tree
     - 0

The die is now 4,746.24 x 1,621.62 um (2.93:1), and the north supply landings
move to y = 1,594.11 (VDD) and 1,606.61 um (VSS).

Clock tree and timing. The top's clk_core registers are reached at 4.02 to
4.69 ns (slow), the partitions' registers through their pins and views at 4.39
to 4.50 ns, the capture SRAMs at 4.68 to 4.80 ns. After repair at global
route, setup is met (WNS 0.000 ns) and hold is +0.007 ns slow and +0.033 ns
fast. Before that, the tree stage left -0.098 ns of setup on pt_in to the first
pass-through stage, where hold repair had put three delay cells.

Detailed routing ended with no router violation. check_antennas then reported
76 nets (78 pins); the antenna cells that the tool notes call for beside the
partitions' inputs are not placed yet. Not run: timing after detailed routing,
GDS, sign-off, the flat spread of clk_core over both levels (about 0.8 ns at
global route, against 0.7 ns).
