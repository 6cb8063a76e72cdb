.. ============================================================================
.. r31_release.rst  Release 2.2 laid out from an empty build folder
.. ============================================================================

R31 Release 2.2: Window Read Only With the Read Flag Set
========================================================

R31 is one ``make signoff`` of commit ``8a87b73`` in a fresh clone, with
an empty build folder, so every stage of both levels ran in R31. It was
started at 15:21 UTC on 2026-12-28 with 8 OpenROAD threads, as every run.

Change
------

Release 2.1 read a track's window SRAM for every valid sample, also while
the track's read flag was clear and the data unused. A restart clears the
read pointer while the samples read just before it still write their old
slots up to three edges later. After a bist_hold of one or two clk_core
cycles at the partition's port, the samples taken just before the hold
count in the new window, so a read of new slot 0 or 1 met the write of the
same old slot, and the window SRAM wrapper's port conflict assertion fired.
In release 2.2 the read enable is ``v_q1 & rd_fill_done``. The flag is
clear for the first 256 valid samples after each restart, long after the
old window's last writes (Ajka-AGC Specification, sections 3.5 and 9.2).
No other file of the design or the flow changed.

``make test-bist-hold`` of commit ``e3e1300`` adds holds of one and two
cycles 240 to 272 samples after a restart and holds of one and two cycles
one to eight cycles after another. On release 2.1's RTL it stops at the
assertion in track 0, word 0; with the error limit raised the assertion
fires 80 times, 20 in each track (56 on word 0, 24 on word 1). On release
2.2's RTL it passes, and its probe counts 80 edges at which a valid sample
of the new window reads the word that port A writes, 12 from the slot-0
sweep and 68 from the spaced holds. R31's own ``test-bist-hold`` step ran
commit ``8a87b73``'s bench, which has not these cases; CI ran them.

Partition
---------

The partition's stages ran from synthesis (26,783 cells) to its views
between 15:21 and 17:33. The flow's progress lines:

::

   route: global route: slow setup WNS -0.564 TNS -11.56, slow hold WNS -0.128 TNS -0.35, fast setup WNS 0.647 TNS 0.00, fast hold WNS -0.192 TNS -12.52
   route: router violations 0, antenna nets 1
   route: extracted: slow setup WNS -0.019 TNS -0.02, slow hold WNS -0.101 TNS -0.13, fast setup WNS 0.580 TNS 0.00, fast hold WNS -0.059 TNS -0.08
   eco: 1390 RESET_B tie cells merged into 408, 982 removed (7127 um2)
   eco: repaired: slow setup WNS 0.051 TNS 0.00, slow hold WNS 0.103 TNS 0.00, fast setup WNS 0.690 TNS 0.00, fast hold WNS 0.015 TNS 0.00
   eco: repaired: slow setup WNS 0.106 TNS 0.00, slow hold WNS 0.096 TNS 0.00, fast setup WNS 0.690 TNS 0.00, fast hold WNS 0.019 TNS 0.00
   eco: repaired: slow setup WNS 0.106 TNS 0.00, slow hold WNS 0.142 TNS 0.00, fast setup WNS 0.690 TNS 0.00, fast hold WNS 0.025 TNS 0.00

The three ``eco: repaired`` lines end the first, second and sizing
rounds. Table 1 gives the utilization of each database, counted as
check-final-floorplan counts it, by a short OpenROAD script run on R31's
databases.

.. list-table:: Table 1. agc_quad utilization by stage, R30 and R31
   :header-rows: 1

   * - Database
     - R30
     - R31
   * - 4_cts
     - 53.00 %
     - 52.78 %
   * - 5_route
     - 53.99 %
     - 53.62 %
   * - 5_eco_1
     - 53.69 %
     - 53.25 %
   * - 5_eco_2
     - 53.72 %
     - 53.28 %
   * - final
     - 53.74 % (546,677 um2)
     - 53.30 % (540,312 um2)

The partition's sign-off runs:

::

   signoff: PASS agc_quad (2261 s)
   SIGNOFF PASS agc_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: PASS agc_quad_release (858 s)
   SIGNOFF PASS agc_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable in these two runs: the clone lay in a
folder beside which the command finds no lock, and it says that nothing
was compared. The lock was made reachable from the clone's folder after
they ended, so the top's runs compare it, and
``signoff run signoff/agc_quad.toml --only lock`` in R31's clone then
passed (2 of 2 items). The partition's own runs were not repeated with the
lock compared.

Setup slack is +0.118 ns and hold slack +0.049 ns, cell area 540,310 um2
and power at test=virus 87.75 mW (R30: 90.45 mW). The window SRAMs draw
18.51 mW of it (R30: 18.67 mW), as read from the power check's per-instance
table; the rest of the difference was not traced.

The mutants check passed its bars with four survivors: 8, 10 and 90, as in
R30, and 22, which holds the read flag at 1 in track 3's read enable. The
README gives the reason for each and the test that catches 22.

Top
---

The top's stages ran from its floorplan, on the partition's routed
abstract and views, between 17:33 and 20:33. The flow's progress lines:

::

   cts: after repair: slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.043 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.045 TNS 0.00
   route: global route repaired (2): slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.185 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.046 TNS 0.00
   detail: router violations 0, antenna nets 0
   eco: 6_1_eco: extracted: slow setup WNS -0.001 TNS -0.00, slow hold WNS 0.227 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.081 TNS 0.00
   eco: 6_2_eco: extracted: slow setup WNS -0.892 TNS -13.13, slow hold WNS -0.082 TNS -0.08, fast setup WNS 0.000 TNS 0.00, fast hold WNS -0.149 TNS -0.20
   eco: 6_3_eco: extracted: slow setup WNS -0.980 TNS -3.39, slow hold WNS 0.245 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.057 TNS 0.00
   eco: 6_eco: extracted: slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.244 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.080 TNS 0.00
   fix: 6_fix: router violations 0, antenna nets 0

The third round's list of misses before it holds the capture unit's word
registers, eight AXI4-Lite read-data registers, ls_sel[2] of two
partitions and jtag_tdo, up to 0.906 ns short of setup in the func and
shift modes (78 endpoint misses over both). The third round left 8, at
-0.980 ns worst, and the sizing round (9 cells added or resized) closed
them; the stage checks found no new miss in any round. In R30 the third
round had closed them already. Which 8 endpoints remained was not read.

Sign-off
--------

``make signoff`` (scripts/signoff.sh) ran the partition's lane beside the
top's build, and then the top's sign-off and release runs beside the own
checks. Their summary lines:

::

   signoff: PASS agc_quad (2261 s)
   SIGNOFF PASS agc_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: PASS agc_quad_release (858 s)
   SIGNOFF PASS agc_quad: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: PASS ajka_agc (4357 s)
   SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: PASS ajka_agc_release (1153 s)
   SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults

The top's ordinary run compared the lock (2 of 2 items passed). Every
check's line of the four runs is in runs/r31_signoff.txt. Table 2 sets the
figures beside release 2.1's.

.. list-table:: Table 2. Sign-off figures, release 2.1 (R30) and 2.2 (R31)
   :header-rows: 1

   * - Figure
     - R30
     - R31
   * - agc_quad setup slack, slow
     - +0.123 ns
     - +0.118 ns
   * - agc_quad hold slack, fast
     - +0.054 ns
     - +0.049 ns
   * - agc_quad static IR drop at virus power (worst rail)
     - 0.176 % (2.12 mV, VSS)
     - 0.184 % (2.21 mV, VDD)
   * - agc_quad power at test=virus
     - 90.45 mW
     - 87.75 mW
   * - agc_quad cell area
     - 546,680 um2
     - 540,310 um2
   * - agc_quad final utilization
     - 53.74 %
     - 53.30 %
   * - ajka_agc setup slack, slow
     - 0.000 ns (scan lockup latches borrow)
     - 0.000 ns (scan lockup latches borrow)
   * - ajka_agc hold slack
     - +0.105 ns
     - +0.075 ns
   * - ajka_agc static IR drop at virus power (worst rail)
     - 0.459 % (5.51 mV, VSS)
     - 0.440 % (5.28 mV, VSS)
   * - ajka_agc power at test=virus
     - 406.7 mW
     - 395.0 mW
   * - clk_cfg port skew, slow
     - 0.284 ns
     - 0.391 ns
   * - clk_core insertion, slow (check-skew, midpoint)
     - 4.186 ns
     - 3.701 ns
   * - clk_core spread over all sinks, slow
     - 0.567 ns
     - 0.433 ns

The top's insertion fell by 0.485 ns against R30, mainly in the
partition's own tree (2.296 to 2.463 ns at R31's tree stage, against 2.668
to 2.836 ns in R29's, which R30 reused). The clk_cfg port skew rose to
0.391 ns, within the 0.5 ns limit; its cause was not traced.

The mutants check passed its bars at both levels, with survivors 8, 10, 22
and 90 in the partition and 8, 16, 20, 109 and 111 at the top. The top's
109 and 111 make the same changes as R30's 108 and 110 (v_m2 without
reset, cap_read_en stuck at 1) under new numbers. Partition 22 is new:
the read flag stuck at 1 in track 3's read enable.

Own checks
----------

These own checks had passed when this record was written, each as a step
of R31's ``make signoff``: check-xreset, test-random-start (96 of 96
runs), test-sram-conflict, test-mbist-fault, test-bist-hold (commit
``8a87b73``'s bench), check-scan-quad, check-scan-top (8 chains, 5,140
shift cycles, chain lengths as in R30), check-floorplan on the placed
partition (58 %), check-final-floorplan (53.3 %), check-spares (44 and 75
groups), check-strip-guides, check-flat-timing (setup 0.000 ns, hold
+0.056 ns, 6 of 6 sessions), check-flat-timing-kit (hold +0.025 ns),
check-skew (3.701 ns, spread 0.433 ns, slow), check-quad-clock-slew
(0.049 ns slow), check-quad-tm1-cover (setup +0.109 ns under the straps,
+0.118 ns bare, hold +0.048 ns), every selftest, check-mbist-gates (every
SRAM passed March C- with no fail flag) and check-virus-power (test=virus
above test=sustained: agc_quad 91.78 against 86.98 mW, ajka_agc 49.40
against 20.50 mW). check-density,
the IR maps, the hot spots and the views passed after this record was
first written; the script's last line:

::

   signoff: 31 passed, 0 failed

The IR maps in runs/ir are those of the ir_maps step of R31's
``make signoff``, which printed:

::

   rail           agc_quad          ajka_agc               sum
   VDD       0.184 (0.230)     0.429 (0.536)     0.613 (0.766)
   VSS       0.181 (0.226)     0.440 (0.550)     0.621 (0.776)
   limit     0.960 (1.200)     0.640 (0.800)     1.600 (2.000)

Not run
-------

``make view-diff`` was not run as a make target. Its script compared
R30's views with views that ``make views`` wrote from R31's layouts into a
folder outside R31's build, while R31's own views step had not ended:

::

   view-diff: agc_quad pins moved 0, arcs moved beyond 10 ps: slow 2310, typ 2280, fast 2267
   view-diff: ajka_agc pins moved 0, arcs moved beyond 10 ps: slow 2144, typ 2102, fast 2087

The integration notes (section 9) give the ranges. The largest increase at
the top is TDO after the falling edge of TCK, +1.51 ns at the slow corner,
whose cause was not traced.
