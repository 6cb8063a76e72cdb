.. ============================================================================
.. r26_quad_straps.rst  agc_quad repaired under the top's straps
.. ============================================================================

R26 agc_quad repaired under the top's straps
============================================

R26 reruns release 2.0's partition from its routed database (R24's
placement, tree and routing are unchanged) with new repair stages, for the
two partition misses that run R25 found in the flat design:

- check-quad-tm1-cover: setup -0.057 ns under the top's TopMetal1 pairs
  (BIST comparator into u_bist_collar/bist_fail[2], func and bist, slow),
  where the partition alone met it by +0.130 ns;
- check-flat-timing-kit: hold -0.007 ns at a window SRAM's A_ADDR[3] and
  -0.005 ns at A_DIN[2] (fast) on the kit's Liberty 0.1.4, where the
  partition alone kept +0.013 ns.

Changes
-------

- The routed database and every repair round's result are extracted twice
  (flow/agc_quad/extract.tcl): bare, and with the top's TopMetal1 pairs over
  the partition added as special wires of VDD and VSS. The repair reads the
  slow corner from the second, scaled by 1.12, and the fast corner from the
  first, scaled by 0.88, as sign-off and check-quad-tm1-cover scale theirs.
  Before, one bare extraction was read unscaled at both corners, and a
  setup margin of 0.25 ns stood in for the scaling.
- The pairs' pattern (62 straps) is flow/agc_quad/tm1_straps.txt, written
  by ``make tm1-pattern`` from R25's top; check-quad-tm1-cover now fails
  when the top's layout no longer matches it, and its self-test shows that
  on a pattern with one strap left out.
- Every SRAM input pin below 0.08 ns of hold (fast, scan controls released)
  gets one sg13g2_dlygate4sd1_1 in front of it, where it has over 1 ns of
  setup.
- Setup is repaired to a margin of 0.10 ns on that reading, and the ECO runs
  three rounds: the first two as before, the last one sizing only. In the
  first run of the new reading, the first round's design rule repair put
  an sg13g2_buf_1 behind the ls_sel[1] select net (241 fF, 1.51 ns of
  slew) and the second round's split that net again behind another; each
  was timed on its bare net, and the second round ended 0.413 ns short of
  setup on ls_data. The stage check stopped it there (56 new misses). The
  sizing round, on nets that are all extracted, ended at +0.039 ns.

Rounds
------

.. list-table:: Table 1. ECO rounds of R26 (flow's own reading: slow under the pairs, scaled)
   :header-rows: 1

   * - Round
     - Start: slow setup / fast hold
     - Cells added or resized
     - End: slow setup / fast hold
   * - 1 (design rules, hold, SRAM pins, setup)
     - -0.196 / -0.063 ns
     - 263 (23 SRAM output buffers, 29 SRAM pin delay cells, 33 and 82 drivers upsized for load and slew)
     - -1.104 / +0.007 ns
   * - 2 (the same)
     - -1.104 / +0.007 ns
     - 51
     - -0.413 / +0.019 ns
   * - 3 (sizing only)
     - -0.413 / +0.019 ns
     - 22
     - +0.039 / +0.022 ns

The stage check compares the misses before the first round with those
after the last: 60 before, 0 after, 0 new.

Sign-off
--------

``signoff run signoff/agc_quad.toml --record``: SIGNOFF PASS, 29 checks
(r26_agc_quad_signoff.txt).

.. list-table:: Table 2. agc_quad, release 1.1 (R22), R24 and R26
   :header-rows: 1

   * - Figure
     - R22
     - R24
     - R26
   * - Setup / hold slack, sign-off
     - +0.208 / +0.043 ns
     - +0.130 / +0.013 ns
     - +0.116 / +0.044 ns
   * - clk_core insertion, pin to sinks, slow (tree stage)
     - 2.674 to 2.851 ns
     - 2.439 to 2.591 ns
     - unchanged (R24's tree)
   * - Peak 40 um bin at placement
     - 68 %
     - 58 %
     - unchanged (R24's placement)
   * - Spare cells
     - none
     - 44 groups
     - 44 groups
   * - Static IR drop, VDD / VSS
     - 0.144 / 0.149 %
     - 0.161 / 0.152 %
     - 0.160 / 0.152 %
   * - Cell area
     - 522,681 um2
     - 545,010 um2
     - 545,998 um2
   * - Power at test=virus
     - 80.95 mW
     - 88.84 mW
     - 88.86 mW
   * - Mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

R22's and R24's figures are those of r24_quad_release2.rst, Table 3.
