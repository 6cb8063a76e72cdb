.. ============================================================================
.. index.rst  Table of implementation runs
.. ============================================================================

Runs
====

Every run that decided something has a record beside this file. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty; before the clock tree, clocks are ideal. Hold is at the slow
corner with ideal clocks until a tree exists. A dash marks a figure that the
stage does not produce.

.. list-table:: Table 1. Runs
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - agc_quad
     - synthesis, LMS_ENGINES 4 and 2
     - (pre-placement only)
     - -
     - -
     - -
     - -
     - 404,486 / 373,875
   * - R02
     - agc_quad
     - detailed placement
     - -0.003
     - -0.00
     - not judged
     - -
     - -
     - 451,878
   * - R03
     - ajka_agc
     - detailed placement
     - +0.373
     - 0
     - -0.786
     - 27,000 (trial global route)
     - -
     - 203,650 (synthesis)
   * - R04
     - agc_quad
     - detailed placement, 3:1 outline
     - +0.084
     - 0
     - not judged
     - -
     - -
     - 449,487
   * - R04
     - ajka_agc
     - detailed placement, 3:1 outline
     - +0.054
     - 0
     - -0.785
     - not tried
     - -
     - 203,650 (synthesis)
   * - R05
     - agc_quad
     - routed (earlier floorplan)
     - -0.121 (extracted)
     - -0.12
     - -0.004 (fast)
     - 0
     - 0 (router)
     - -
   * - R06
     - agc_quad
     - routed, GDS, whole sign-off
     - +0.035
     - 0
     - -0.040 (fast)
     - 0
     - 4 (M1.e, KLayout deck)
     - 497,980
   * - R07
     - ajka_agc
     - detailed route, scan, tree
     - 0.000 (global route)
     - 0
     - +0.007 (slow), +0.033 (fast)
     - 22,516 before, 0 after
     - 0 (router), 76 antenna nets
     - -
   * - R08, R09
     - agc_quad
     - routed, repaired on extraction, GDS, four whole sign-off runs
     - +0.145 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 (KLayout deck), SIGNOFF PASS
     - 510,610 (sign-off's cell area)
   * - R09
     - ajka_agc
     - routed, GDS, whole sign-off on the placement abstract
     - -0.520 (sign-off)
     - -8.22
     - -0.925 (shift, slow)
     - 0
     - 4,371 (KLayout deck), 9 LVS shorts
     - 359,427 (sign-off's cell area)

   * - R10
     - agc_quad
     - rebuilt with the reset-gate RTL, two ECO rounds, whole sign-off
     - +0.086 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0 (KLayout deck), SIGNOFF PASS
     - 520,680 (sign-off's cell area)
   * - R10
     - ajka_agc
     - rebuilt on the new partition, new tree and grid, ECO, whole sign-off
     - -0.762 (sign-off)
     - -11.17
     - met (sign-off)
     - 0
     - see R10
     - -
   * - R11
     - agc_quad
     - frozen outline, upsizing ECO, OCV views, whole sign-off
     - +0.095 (sign-off)
     - 0
     - +0.014 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 521,920 (sign-off's cell area)
   * - R11
     - ajka_agc
     - frozen die, CAP_SEL stage, new scan order, port buffers; placement and clock tree
     - see record
     - -
     - see record
     - 0 (placement global route)
     - -
     - -
   * - R12
     - ajka_agc
     - tree buffers out of the partitions, margin density 0.45, no channel rows, narrow margin pairs, pass-through clock branches; clock tree and global route
     - see record
     - -
     - see record
     - see record
     - -
     - -
   * - R13
     - ajka_agc
     - port buffers under the SRAMs, pins two TopMetal1 tracks apart, adc_valid tree, pass-through branches delayed at their drivers; detailed route and shift ECO round, functional ECO round stopped
     - -0.637 (extracted, after the shift round)
     - -5.59
     - +0.068 (fast, extracted)
     - 0 (routing stage)
     - 0 router violations, 1 antenna net (before the ECO rounds)
     - -
   * - R14a
     - ajka_agc
     - routed partition views from the tree on, clk_cfg at clk_core's mean, a driver per partition clock pin, repair after the boundary diodes; both ECO rounds, GDS, whole sign-off (SIGNOFF FAIL)
     - -0.418 (sign-off)
     - -1.712
     - met (sign-off)
     - 0
     - 0 (KLayout deck)
     - 373,614 (sign-off's cell area)
   * - R14c
     - ajka_agc
     - ECO rounds on the extraction scaled per corner, X1 and partition drivers of long wires buffered; functional round's detailed route stopped at 14 violations
     - -0.238 (functional round's repair, scaled extraction)
     - -
     - met (shift round)
     - -
     - 14 router violations, stopped
     - -
   * - R15b
     - ajka_agc
     - ECO rounds split (shift, long-wire buffers, repair with partition clock alignment), fix stage for slew, capacitance and lockup clock misses; sign-off of the repair-round database (stopped in drc) and partial sign-off of the fix stage's
     - met (sign-off, every mode and corner)
     - 0
     - met (+0.027, fix stage)
     - 0 (R14 routing stage)
     - 1 router short (VDD, net1517)
     - -
   * - R15q
     - agc_quad
     - whole sign-off run on the partition's current GDS (SIGNOFF PASS, 30 checks)
     - +0.095
     - 0
     - +0.014
     - -
     - clean
     - 521,916 (sign-off's cell area)
   * - R15c
     - ajka_agc
     - repair round without the lockup latch move, fix stage without lockup buffers; partial sign-off (timing, routing, lvs); check-skew passes
     - met (sign-off, every mode and corner)
     - 0
     - +0.040 (sign-off)
     - 0 (R14 routing stage)
     - 1 router short (VSS, u_track_regs1/_0173_)
     - -
   * - R16
     - ajka_agc
     - rebuilt from the grid with rail-to-TopMetal1 via stacks of ten cut columns; ECO rounds, fix stage; whole sign-off run SIGNOFF PASS (30 checks)
     - met (sign-off, every mode and corner)
     - 0
     - +0.008 (sign-off)
     - 0
     - clean
     - 379,435 (sign-off's cell area)
   * - R17a
     - agc_quad
     - back end from the routing stage with the top's TopMetal1 pairs in the extractions; not adopted
     - +0.026 bare, -0.023 under the pairs (check-quad-tm1-cover)
     - -0.023 under the pairs
     - +0.008
     - -
     - not run
     - -
   * - R17b
     - agc_quad
     - as R17a, with sign-off's capacitance scaling in the repair rounds; not adopted
     - +0.062 bare, -0.029 under the pairs (check-quad-tm1-cover)
     - -0.029 under the pairs
     - +0.043
     - -
     - not run
     - -
   * - R17c
     - agc_quad
     - a third repair round upsizes drivers with slews above 0.9 ns and repairs hold; whole sign-off run SIGNOFF PASS (29 checks); check-quad-tm1-cover passes; not adopted, since the top on it (R18) did not close
     - +0.137 (+0.076 under the pairs)
     - 0
     - +0.005
     - -
     - clean
     - 522,632 (sign-off's cell area)
   * - R18
     - ajka_agc
     - R16's flow on R17c's partition views, from the floorplan; repair round ended open; not signed off
     - -0.311 (repair round's extraction), -0.382 (check-flat-timing, capture readback into ls_data)
     - -
     - -0.061 (fast, repair round's extraction)
     - 0
     - 0 router violations
     - -
   * - R19
     - agc_quad
     - R17c's slew round with the cells on port paths kept at their size (branch r19-slew-round); whole sign-off run SIGNOFF PASS (30 checks); check-quad-tm1-cover passes; not adopted, since the top on it did not close
     - +0.140 (+0.079 under the pairs)
     - 0
     - +0.004
     - -
     - clean
     - 522,450 (sign-off's cell area)
   * - R19
     - ajka_agc
     - R16's flow on R19's partition views, from the floorplan; whole sign-off run failed on slack (drc stopped unfinished, every other check passed); not adopted
     - -0.059 (sign-off, pt_in_data into the pass-through's first stage)
     - -0.185
     - -0.131 (sign-off, fix-stage buffer on the capture SRAM's data input)
     - 0
     - drc not finished; routing and lvs clean
     - -
   * - R20
     - both
     - release 1.0: make signoff from a clean checkout of da6d79f (both levels rebuilt byte for byte as R11 and R16), both sign-off runs and both release runs SIGNOFF PASS; own checks 16 passed, 3 failed (flat_timing_kit, quad_tm1_cover, a floorplan selftest case)
     - +0.095 (agc_quad), +0.189 (ajka_agc registers)
     - 0
     - +0.014 (agc_quad), +0.008 (ajka_agc)
     - 0
     - clean (extra rules only in the ordinary runs)
     - 521,920 / 379,430 (sign-off's cell area)
   * - R21
     - agc_quad
     - release 1.1 ECO on R20's routed partition: 113 cells upsized, 32 delay cells, 472 nets rerouted; whole sign-off run SIGNOFF PASS (30 checks, recorded); check-quad-tm1-cover's sessions pass on both Liberty revisions
     - +0.208 (+0.183 under the pairs; +0.078 under the pairs on 0.1.4)
     - 0
     - +0.043 (+0.012 on 0.1.4)
     - -
     - clean
     - 522,681 (sign-off's cell area)
   * - R21
     - ajka_agc
     - release 1.1 ECO on R20's routed top with R21's partition: 2 delay cells at the capture SRAM, 5 nets rerouted; whole sign-off run SIGNOFF PASS (31 checks, recorded)
     - +0.191 (registers)
     - 0
     - +0.094 (+0.046 on 0.1.4)
     - 0
     - clean
     - 379,464 (sign-off's cell area)
   * - R22
     - both
     - release 1.1: make signoff of 5a59f0d in a clean clone that had built release 1.0 (as R20), both ECOs as R21; both ECO sign-off runs and both release runs SIGNOFF PASS; own checks 19 of 19 passed
     - +0.208 (agc_quad), +0.191 (ajka_agc registers)
     - 0
     - +0.043 (agc_quad), +0.094 (ajka_agc)
     - 0
     - clean (extra rules only in the ordinary runs)
     - 522,681 / 379,464 (sign-off's cell area)
   * - R23
     - ajka_agc
     - review findings U1, U2, U6 measured on release 1.0's top in scratch copies: no strip net leaves the strip, the narrow end-margin pairs cost 0.1 mV at the east end, the channel rows about 1 % of the overflow fall
     - -
     - -
     - -
     - 22 to 1,281 (5-iteration global routes)
     - -
     - -
   * - R24
     - agc_quad
     - release 2.0: padded-twin placement (peak bin 58 %), 44 spare groups, tree 2.439 to 2.591 ns (slow), routing and two ECO rounds with a slew round; whole sign-off run SIGNOFF PASS (29 checks, recorded)
     - +0.130
     - 0
     - +0.013
     - 0
     - clean
     - 545,010 (sign-off's cell area)
   * - R25
     - ajka_agc
     - release 2.0: pass-through stages placed by rule, 75 spare groups, clk_core trunk with branch budgets, routing, three repair rounds and a two-session fix stage passing their stage checks; insertion 3.860 ns (slow); whole sign-off run SIGNOFF FAIL on clk_cfg port skew (0.657 against 0.5 ns), 29 checks passed, recorded; check-skew fails on the spread (lockup latches at 1.453 ns)
     - 0.000 (lockup latches borrow)
     - 0
     - +0.083
     - 0
     - clean
     - 381,440 (sign-off's cell area)
   * - R26
     - agc_quad
     - release 2.0's partition repaired again from R24's routing: the ECO reads the slow corner under the top's TopMetal1 pairs (scaled 1.12) and the fast corner bare (0.88), delay cells at SRAM inputs below 0.08 ns of hold, three rounds, the last sizing only; whole sign-off run SIGNOFF PASS (29 checks, recorded); check-quad-tm1-cover +0.103 ns under the pairs
     - +0.116
     - 0
     - +0.044
     - 0
     - clean
     - 545,998 (sign-off's cell area)
   * - R27
     - ajka_agc
     - release 2.0's top rebuilt on R26's views: lockup-latch taps delayed into the leaf window, clk_cfg leaves of the AXI registers brought within 0.2 ns of the mean, a second repair round after the tree stage's legalization, a sizing-only fourth ECO round; two earlier attempts stopped at their stage checks (axi_rdata[3] -0.216 ns, u_quad0/bist_hold -0.114 ns); whole sign-off run SIGNOFF PASS (30 checks, recorded); check-skew 3.894 ns insertion, 0.536 ns spread (slow)
     - 0.000 (lockup latches borrow)
     - 0
     - +0.064
     - 0
     - clean
     - 381,401 (sign-off's cell area)
   * - R28
     - both
     - release 2.0: make signoff of 8bf2284 in a fresh clone into an empty build folder (partition as R26 byte for byte, top as R27 but for the names of ten boundary diodes); both sign-off runs and both release runs SIGNOFF PASS (30 and 31 checks); own checks 26 of 26 passed; insertion 3.894 ns, spread 0.536 ns (slow)
     - +0.116 (agc_quad), 0.000 (ajka_agc, lockup latches borrow)
     - 0
     - +0.044 (agc_quad), +0.064 (ajka_agc)
     - 0
     - clean (extra rules only in the ordinary runs)
     - 545,998 / 381,401 (sign-off's cell area)
   * - R29
     - both
     - release 2.1 (RTL mends): make signoff of b6ed10a in a fresh clone, build folder empty when the partition's build began; partition stopped five times on stage checks, each mended in the flow (runs/r29_release.rst, Table 2); agc_quad sign-off and release runs SIGNOFF PASS (30 checks); partition final utilization 54.23 %, which fails check-final-floorplan's 52 +/- 2 %; top in detailed routing when recorded, its sign-off not run
     - +0.123 (agc_quad)
     - 0
     - +0.053 (agc_quad)
     - 0
     - clean (agc_quad)
     - 553,780 (agc_quad, sign-off's cell area)
   * - R30
     - both
     - release 2.1: make signoff of 5a61b1e in a fresh clone, build folder a copy of R29's (partition stages to routing taken unchanged); the first ECO round merges 987 of 1,390 RESET_B tie cells, final utilization 53.74 %; agc_quad and ajka_agc sign-off and release runs SIGNOFF PASS (30 and 31 checks); own checks passed (31 steps); insertion 4.186 ns, spread 0.567 ns (slow)
     - +0.123 (agc_quad), 0.000 (ajka_agc, lockup latches borrow)
     - 0
     - +0.054 (agc_quad), +0.105 (ajka_agc)
     - 0
     - clean (extra rules only in the ordinary runs)
     - 546,680 / 384,960 (sign-off's cell area)
   * - R31
     - both
     - release 2.2 (window read only with the read flag set): make signoff of 8a87b73 in a fresh clone into an empty build folder; agc_quad and ajka_agc sign-off and release runs SIGNOFF PASS (29 checks, lock not applicable in that clone; 31 checks); final utilization 53.30 %; insertion 3.701 ns, spread 0.433 ns (slow); all 31 steps passed
     - +0.118 (agc_quad), 0.000 (ajka_agc, lockup latches borrow)
     - 0
     - +0.049 (agc_quad), +0.075 (ajka_agc)
     - 0
     - clean (extra rules only in the ordinary runs)
     - 540,310 / 383,219 (sign-off's cell area)
   * - R32
     - both
     - diodes beside every pin at a block edge and the gates behind it, from an empty build folder by make targets; agc_quad sign-off run SIGNOFF PASS (30 checks, lock compared); check-antenna-quad PASS (one gate at 200.41 listed); final utilization 53.5 %; top GDS written with every stage check passed; check-antenna FAIL on two gates (259.95 and 232.36, release 2.2: 23 nets, 466); ajka_agc sign-off SIGNOFF FAIL (electrical: slew at two capture SRAM inputs, 0.855 ns against 0.595 ns)
     - +0.114 (agc_quad)
     - 0
     - +0.050 (agc_quad)
     - 0
     - clean (agc_quad)
     - 542,670 (sign-off's cell area, agc_quad)
   * - R33
     - ajka_agc
     - a diode on the top's side of every partition input pin and gate areas on the partition view's inputs, top rebuilt from its floorplan on R32's partition by make targets; check-antenna PASS (34 markers of 200.41 to 202.45 standing); agc_quad sign-off SIGNOFF PASS (30 checks); ajka_agc sign-off SIGNOFF PASS (31 checks) after the cell area and excepted endpoints were recorded anew
     - 0.000 (ajka_agc, lockup latches borrow)
     - 0
     - +0.096 (ajka_agc)
     - 0
     - clean
     - 395,730 (sign-off's cell area, ajka_agc)
