.. ============================================================================
.. r20_release.rst  Clean-checkout build and release runs of 1.0
.. ============================================================================

R20 Release 1.0: Clean-Checkout Build and Release Runs
======================================================

R20 is one ``make signoff`` (NUM_THREADS = 8) from a fresh clone of commit
``da6d79f`` into an empty build folder, followed by ``signoff run
signoff/NAME.toml --release`` at each level on its results. It rebuilt both
levels from the RTL through synthesis, layout and the ECO rounds to GDS,
ran both sign-off runs and the project's own checks, and built the hand-off
views. Both levels gave SIGNOFF PASS in the ordinary and in the release
runs. Two of the project's own checks failed, as on R16, so the design is
not signed off.

Build
-----

The flow repeats exactly at a fixed thread count. The partition's
placement, second repair round and final netlist, and the top's final
netlist, came out byte for byte equal to those of R11 and R16, and the
partition's three timing views equal R11's. Table 1 gives the times.

.. list-table:: Table 1. R20 steps, wall-clock times on 8 threads
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - agc_quad, synthesis to GDS and views
     - 34 min
     - as R11
   * - ajka_agc, synthesis to GDS
     - 59 min
     - as R16, no router violation
   * - agc_quad sign-off run
     - 887 s
     - SIGNOFF PASS, 30 checks
   * - ajka_agc sign-off run
     - 1,839 s
     - SIGNOFF PASS, 31 checks
   * - agc_quad release run
     - 9 min
     - SIGNOFF PASS, 30 checks
   * - ajka_agc release run
     - 14 min
     - SIGNOFF PASS, 31 checks

The verdict lines:

::

   signoff: PASS agc_quad (887 s)
   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: PASS ajka_agc (1839 s)
   SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults
   release agc_quad: SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release ajka_agc: SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults

The release runs left out the kit's extra DRC rules, as the command does
for a release of over 10,000 cells ("the kit's extra rules were not run:
this is a release of over 10,000 cells"); the ordinary runs of ``make
signoff`` ran them and passed. Neither kind of run checked the metal
density rules ("density was not checked"): the blocks carry no metal fill,
which is left to the chip.

Figures
-------

Table 2 gives the main figures of the sign-off runs, which equal R16's and
R15q's.

.. list-table:: Table 2. R20 sign-off figures
   :header-rows: 1

   * - Figure
     - agc_quad
     - ajka_agc
   * - Setup slack, every mode and corner
     - +0.095 ns
     - +0.189 ns (slow, func and bist); the lockup latches, which borrow
       time, report 0.000 ns
   * - Hold slack, every mode and corner
     - +0.014 ns
     - +0.008 ns
   * - Power at test=virus
     - 80.9 mW
     - 370.2 mW (with the four partitions)
   * - Static IR drop, VDD / VSS
     - 0.149 % / 0.149 %
     - 0.430 % / 0.434 %
   * - Cell area (sign-off's)
     - 521,920 um2
     - 379,430 um2
   * - DRC, LVS, routing
     - clean
     - clean

Own checks
----------

``make signoff`` ran the project's checks on R20's final netlists, with
the results in Table 3.

.. list-table:: Table 3. R20 own checks
   :header-rows: 1

   * - Check
     - Result
   * - check-xreset, test-random-start, check-scan-quad
     - pass
   * - check-scan-top
     - pass, 8 chains on the final netlists of both levels (the top's
       6_final.v with the partition's 6_final.v in each of its four
       places), 5,116 shift cycles
   * - check-final-floorplan
     - pass
   * - check-flat-timing
     - pass, hold +0.008 ns (fast), setup met
   * - check-flat-timing-kit
     - FAIL, setup -0.030 ns (slow), hold -0.040 ns (fast), listed
   * - check-skew
     - pass, 0.547 / 0.394 / 0.238 ns (slow / typical / fast)
   * - check-quad-clock-slew
     - pass, worst 0.025 ns (fast)
   * - check-quad-tm1-cover
     - FAIL, setup -0.004 ns (slow) under the top's pairs, listed
   * - test-sram-conflict, test-mbist-fault
     - pass
   * - check-selftest, check-flat-selftest
     - pass
   * - check-floorplan-selftest
     - FAIL (see below); check-tm1-cover-selftest, next in the same step,
       did not run
   * - check-mbist-gates
     - pass, March C- at 7.27 ns on all 18 SRAMs, 5,120 cycles on each
       two-port macro
   * - check-virus-power
     - pass, virus against sustained 83.9 / 79.2 mW (agc_quad) and
       52.4 / 22.5 mW (ajka_agc), cycles 1,000 to 3,000
   * - make ir-maps, make views
     - pass; the IR maps came out equal to the committed ones

Each scan chain runs from its scan_in pin through the four partitions
(328 flops in each, 326 in chain 7) and then the top's own segment. Chains
0 to 6 hold 1,620 flops and chain 7 holds 1,607, with a lockup latch
wherever the clock changes (two in chain 2, one in chains 3 to 7):

::

   scan: chain 2 path u_quad0 x328, u_quad1 x328, u_quad2 x328, u_quad3 x328, clk_core rise x86, latch scan_lockup_0 (clk_core), jtag_tck rise x54, jtag_tck fall x1, latch scan_lockup_1 (jtag_tck), clk_cfg rise x167
   SCAN PASS: 8 chains, 5116 shift cycles

Two failures are the rows flat_timing_kit and quad_tm1_cover of the
pending list, with the same figures as on R16. The third is a check of a
check. check-floorplan-selftest moves the upper window SRAM of the final
partition 10 um north and expected the floorplan check to fail on the pin
channel above it:

::

   check-floorplan-selftest: FAIL, quad_sram_moved exited 1, wanted 1 with '^FAIL  pin channel above the upper pair'

The check did fail, on 610 cells inside the moved SRAM's halo, but the
frozen outline leaves 79.04 um above the upper pair, and 69.04 um still
meets the 60 um channel. The case was written on the earlier outline. It
now expects the halo failure, and a second case moves the SRAM 25 um and
expects the channel failure (54.04 um). After the release runs, that
change, check-tm1-cover-selftest (not reached in the step) and the
selftests added since ``da6d79f`` were run on R20's build:

::

   check-floorplan-selftest: PASS, both checks pass on the design and fail on every broken copy
   check-tm1-cover-selftest: PASS, every bad input failed its check
   check-pdn-selftest: PASS
   check-hot-spots-selftest: PASS, the report passes on the run and fails on every broken copy

check-virus-power was also run once with the two workloads swapped
(``make check-virus-power POWER_SWAP=1``, on the same netlists, which the
build folder of the working copy holds byte for byte), and failed at both
levels as it should:

::

   check-virus-power: FAIL: agc_quad virus 79.203 mW not above sustained 83.920 mW
   check-virus-power: FAIL: ajka_agc virus 22.499 mW not above sustained 52.379 mW

``make signoff`` itself ended with the two listed failures and this one:

::

   signoff: failed steps: flat_timing_kit quad_tm1_cover selftest
   signoff: 16 passed, 3 failed

Not done
--------

The hot-spot report and its selftest were added after ``da6d79f`` and
were run on R20's sign-off runs separately (``make hot-spots``), with the
same output as on R16 and R15q. No fault was planted, as the
configurations list none. The kit's extra DRC rules ran only in the
ordinary runs, and metal density in none.
