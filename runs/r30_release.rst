.. ============================================================================
.. r30_release.rst  Release 2.1 signed off after merged reset ties
.. ============================================================================

R30 Release 2.1: Merged Reset Ties and Sign-off of Both Levels
==============================================================

R29 laid out release 2.1 and signed off its partition, but the partition
ended at 54.23 % utilization, outside the specification's 52 +/- 2 %, and
the top had not ended. R30 is one ``make signoff`` of commit ``5a61b1e``
in a fresh clone. Its build folder was a copy of R29's, so every stage
whose inputs were unchanged by content was taken from R29. That held
both levels' synthesis and the partition's stages up to routing. The partition's ECO rounds
and every later stage ran again. The top was built again from its
floorplan, whose inputs include the partition's routed abstract.

Cause and fix
-------------

The floorplan stage gives every tied RESET_B pin a tie cell of its own,
because one tie cell per module broke the slew limit, and the core is
sized on the synthesized cells without them. In R29's routed partition the
1,390 sg13g2_tiehi cells of RESET_B pins took 10,088 um2, 0.70 points of
utilization. The first ECO round now merges tie cells that lie within
30 um of a group's first cell (Manhattan distance) into groups of at most
6 pins, below the Liberty fanout limit of 8. The first cell keeps its
place and drives the group, and spare groups keep their own ties. A tie
net carries no timing arc, so timing is unchanged.

::

   eco: 1390 RESET_B tie cells merged into 403, 987 removed (7163 um2)
   eco: 318 cells added or resized, 50 moved, 591 routed nets rerouted
   eco: router violations 0, antenna nets 0

The first round routed 591 nets again, against 258 in R29's first round.
Table 1 gives the utilization of each database,
counted as check-final-floorplan counts it, by a short OpenROAD script run
on the databases.

.. list-table:: Table 1. agc_quad utilization by stage, R29 and R30
   :header-rows: 1

   * - Database
     - R29
     - R30
   * - 5_route (shared)
     - 53.99 %
     - 53.99 %
   * - 5_eco_1
     - 54.18 %
     - 53.69 %
   * - 5_eco_2
     - 54.22 %
     - 53.72 %
   * - final
     - 54.23 % (553,780 um2)
     - 53.74 % (546,677 um2)

::

   ok    utilization 53.7% (target 52 +/- 2%, stage final)
   check_floorplan: build/agc_quad/final.odb passes

The ECO's second round ended 0.336 ns short of setup at the slow corner on
the BIST collar's comparator path (u_bist_collar/port_b_data to
bist_fail[0], through an sg13g2_buf_1 fanout buffer at 1.86 ns of slew),
where R29's second round ended at +0.078 ns. That endpoint missed before
the stage, so the stage check did not stop, and the sizing round upsized
the buffer and closed it, as in R29:

::

   eco: repaired: slow setup WNS 0.102 TNS 0.00, slow hold WNS 0.122 TNS 0.00, fast setup WNS 0.690 TNS 0.00, fast hold WNS 0.021 TNS 0.00

Sign-off
--------

``make signoff`` (scripts/signoff.sh) ran the partition's lane beside the
top's build, and then the top's sign-off and release runs beside the own
checks. Its summary lines:

::

   signoff: PASS agc_quad (1771 s)
   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: PASS agc_quad_release (850 s)
   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: PASS ajka_agc (4203 s)
   SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: PASS ajka_agc_release (1008 s)
   SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults

The top's ordinary run ended with drc at 4,194 s. Two of its decks of
the kit's extra rules ran for over 50 minutes each, and the release runs
leave those rules out above 10,000 cells. Every
check's line of the four runs is in runs/r30_signoff.txt. Table 2 sets the
figures beside release 2.0's.

.. list-table:: Table 2. Sign-off figures, release 2.0 (R28) and 2.1 (R30)
   :header-rows: 1

   * - Figure
     - R28
     - R30
   * - agc_quad setup slack, slow
     - +0.116 ns
     - +0.123 ns
   * - agc_quad hold slack, fast
     - +0.044 ns
     - +0.054 ns
   * - agc_quad static IR drop at virus power (worst rail)
     - 0.160 %
     - 0.176 % (2.12 mV, VSS)
   * - agc_quad power at test=virus
     - 88.86 mW
     - 90.45 mW
   * - agc_quad cell area
     - 545,998 um2
     - 546,680 um2
   * - agc_quad final utilization
     - 53.7 %
     - 53.74 %
   * - ajka_agc setup slack, slow
     - 0.000 ns (scan lockup latches borrow)
     - 0.000 ns (scan lockup latches borrow)
   * - ajka_agc hold slack
     - +0.064 ns
     - +0.105 ns
   * - ajka_agc static IR drop at virus power (worst rail)
     - 0.445 %
     - 0.459 % (5.51 mV, VSS)
   * - ajka_agc power at test=virus
     - 399.1 mW
     - 406.7 mW
   * - clk_cfg port skew, slow
     - 0.181 ns
     - 0.284 ns
   * - clk_core insertion, slow (check-skew, midpoint)
     - 3.894 ns
     - 4.186 ns
   * - clk_core spread over all sinks, slow
     - 0.536 ns
     - 0.567 ns

The top's insertion grew by 0.29 ns against release 2.0, most of it in the
partition's own tree (2.668 to 2.836 ns in R29's tree stage, against 2.439
to 2.591 ns in release 2.0), and stays below the 4.5 ns limit.

The mutants check passed its bars at both levels with the same survivors
as R29: three in the partition (8, 10 and 90) and five at the top (8, 16,
20, 108 and 110). Commit ``fd1654c``, after R30's commit, adds an MBIST
check and random starts that catch partition 90 and top 8 from a random
start; the mutants check starts from all ones and lists them still. The
README gives the reason for each of the eight.

Own checks
----------

Every own check passed, 27 steps besides the four sign-off runs:

::

   signoff: 31 passed, 0 failed

Among them, check-scan-top compared 8 chains over 5,140 shift cycles,
check-final-floorplan read 53.7 % for the partition, check-skew 4.186 ns
at the slow corner, check-flat-timing 0.000 ns of setup (the lockup
latches borrow) and +0.054 ns of hold, check-flat-timing-kit +0.021 ns of
hold, check-quad-tm1-cover +0.104 ns of setup under the top's straps
(+0.123 ns bare) and +0.053 ns of hold, and check-quad-clock-slew 0.051 ns
at the slow corner. The IR maps give these shares at the virus power:

::

   rail           agc_quad          ajka_agc               sum
   VDD       0.168 (0.210)     0.441 (0.552)     0.609 (0.762)
   VSS       0.176 (0.220)     0.459 (0.574)     0.636 (0.795)
   limit     0.960 (1.200)     0.640 (0.800)     1.600 (2.000)

Not run
-------

``make view-diff`` against release 2.0's views did not run, because
release 2.0's build is not on the build machine. R30's sign-off runs used
commit ``5a61b1e``'s testbench, so the MBIST check of ``fd1654c`` is not
part of them. It passed in CI on ``fd1654c`` (14 of 14 steps), and its
random-start runs passed 96 of 96 in ``make test-random-start``.
