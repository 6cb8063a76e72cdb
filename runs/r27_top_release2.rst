.. ============================================================================
.. r27_top_release2.rst  ajka_agc of release 2.0 on R26's partition
.. ============================================================================

R27 ajka_agc of Release 2.0, second build
=========================================

R27 rebuilds the top from its floorplan on the views of R26's partition
(``make finish-top``, 8 threads, development build folder), with two
changes to the tree stage that R25 called for (Ajka-AGC Specification,
section 8.2):

- each trunk driver that clocks only scan lockup latches (two taps, 7
  latches) is delayed like a branch, to the middle of the leaf window below
  the partitions' latest sink; R25 left them at 1.45 ns (slow), and the
  flat clk_core spread was 2.407 ns;
- every leaf that clocks a register on an AXI4-Lite port path is delayed,
  one buffer a round, until its earliest such register lies within 0.2 ns
  of the mean of all clk_cfg registers, and the stage stops above 0.45 ns;
  R25's sign-off found those registers up to 0.657 ns before the mean
  (limit 0.5 ns).

A trial of both on R24's views (scratch build) passed the tree, routing,
ECO and fix stages to GDS, and check-skew on it read a spread of 0.558 ns
(slow).

Attempts
--------

.. list-table:: Table 1. Runs of the top on R26's views
   :header-rows: 1

   * - Attempt
     - Where it stopped, and why
     - Change for the next
   * - 1
     - Tree stage check: u_regfile/axi_rdata[3] 0.216 ns short of setup
       (slow), on the core reset's readback path through u_regfile. The
       repair had met it; the legalization after it moved cells up to
       110 um (total 15,804 um over 16,583 cells) among the balance's delay
       buffers.
     - The repair runs a second round on the legal placement (the stage
       then logged -0.202 ns before that round), and the stage writes its
       database before its check.
   * - 2
     - Third ECO round (repair) check: u_quad0/bist_hold 0.114 ns short of
       setup (slow). The round's design rule repair put an sg13g2_buf_2
       fanout buffer on the 4 mm net from u_mbist_ctrl and left a placement
       sg13g2_buf_2 driving 0.398 pF (1.26 ns of slew), timed on bare nets.
     - A fourth ECO round sizes cells only, on the third round's
       extraction; the three functional rounds are judged together at its
       end.
   * - 3
     - Ran to GDS. The sizing round resized 10 cells and ended with no new
       miss (94 before, 0 after); the fix stage added 20 sg13g2_buf_8 for
       23 drivers of slew or load misses and 3 delay cells for hold, with
       no new miss.
     - -

Rounds 1 to 3 of the ECO were not run again for attempt 3: their commands
are unchanged by the new round, and their databases of attempt 2 were kept
(the third round's under its new name 6_3_eco.odb), with the build's stamps
written for the new scripts.

Tree
----

The two lockup-latch taps took 19 delay buffers each and ended at 3.640 and
3.613 ns (slow, tree stage). The AXI registers (110) moved from 2.857 to
3.167 ns to 3.482 to 3.585 ns against a clk_cfg mean of 3.681 ns, in eight
rounds. The latest clk_core sink after the balance read 3.702 ns (slow,
routed estimate); after repair the top's 705 clk_core pins read 3.539 to
3.659 ns and the partition pins 0.915 to 1.084 ns.

Sign-off and own checks
-----------------------

``signoff run signoff/ajka_agc.toml --record``: SIGNOFF PASS, 30 checks
(r27_ajka_agc_signoff.txt). The first sign-off run of this layout failed
only on its pending list: the clk_cfg port-skew row matched nothing any
more ("remove the row"), so the row was removed and the run made again.
clk_cfg's port registers lie within 0.181 / 0.111 / 0.088 ns of the mean
(slow / typical / fast; limit 0.5 ns), against 0.657 ns (slow) in R25.

Own checks on R26's partition and R27's top, each run once in the
development build: check-skew (Table 2), check-flat-timing (hold +0.055 ns,
bist fast; setup 0.000 ns where the lockup latches borrow),
check-flat-timing-kit (hold +0.022 ns), check-quad-tm1-cover (setup
+0.103 ns under the pairs, +0.116 ns bare), check-quad-clock-slew (0.051,
0.036, 0.026 ns), check-scan-quad, check-scan-top, check-spares,
check-strip-guides (16,986 strip nets, none leaves the strip),
check-floorplan on the placement, check-final-floorplan, check-xreset,
test-random-start (64 of 64), test-sram-conflict, test-mbist-fault,
check-mbist-gates, check-virus-power (agc_quad 92.0 against 87.3 mW,
ajka_agc 49.3 against 20.5 mW), check-density (TopMetal1 63.82 %,
TopMetal2 68.32 %) and every selftest (check-selftest, check-flat-selftest
with 3.894 ns and 6.526 ns on the copy with a delay cell,
check-floorplan-selftest, check-tm1-cover-selftest, check-pdn-selftest,
check-hot-spots-selftest, check-density-selftest, check-spares-selftest,
check-tree-budget-selftest, check-pin-distance-selftest,
check-stage-selftest, check-strip-guides-selftest): all pass. These runs
are not the clean-checkout ``make signoff`` of release 2.0, which has not
been made.

.. list-table:: Table 2. Release 2.0's clk_core arrival, flat, final extracted layouts (check-skew)
   :header-rows: 1

   * - Figure
     - Release 1.1 (R22)
     - R25
     - R27
   * - Insertion, slow / typical / fast
     - 6.735 / 4.276 / 2.841 ns
     - 3.860 / 2.551 / 1.803 ns
     - 3.894 / 2.523 / 1.791 ns
   * - Spread, slow / typical / fast
     - 0.540 / 0.392 / 0.236 ns
     - 2.407 / 1.563 / 1.103 ns
     - 0.536 / 0.331 / 0.262 ns
   * - Top's own sinks, slow
     - -
     - 1.453 to 3.860 ns
     - 3.705 to 3.894 ns
   * - Partition sinks, slow
     - -
     - 3.335 to 3.836 ns
     - 3.358 to 3.825 ns
   * - Top setup / hold, sign-off
     - +0.191 / +0.094 ns
     - 0.000 / +0.083 ns
     - 0.000 / +0.064 ns
   * - clk_cfg port skew, slow (sign-off)
     - -
     - 0.657 ns (fail)
     - 0.181 ns
   * - IR drop, top, VDD / VSS
     - 0.430 / 0.434 %
     - 0.432 / 0.442 %
     - 0.429 / 0.445 %
   * - Power at test=virus
     - 370.4 mW
     - 398.7 mW
     - 399.1 mW
   * - Cell area (sign-off)
     - -
     - 381,438 um2
     - 381,401 um2
   * - Spare cells
     - none
     - 75 groups at the top, 44 in each partition
     - the same

Setup reads 0.000 ns at the top in every release 2.0 run (and in the flat
timing), where the scan lockup latches borrow time, as in R25.

