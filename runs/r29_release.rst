.. ============================================================================
.. r29_release.rst  Mended RTL laid out anew as release 2.1
.. ============================================================================

R29 Release 2.1: Mended RTL, Clean-Checkout Build and Release Runs
===================================================================

Release 2.1 carries three RTL mends to release 2.0 and lays out both levels
anew on them with release 2.0's floorplans, constraints and limits:

- The baseline window restarts in two steps. restart clears the read side
  at the edge that ends Q1, and restart_sl, which follows it through Q2 to
  SL, clears S, the write pointer and the fill flag three edges later, so
  the samples that took slots of the old window act only on the old window.
  Release 2.0 cleared both sides at one edge, and a bist_hold of 1 to 5
  cycles (an abort in DRAIN gives about 5) left S off by a constant.
- The 18 MBIST fail flags take no reset. A core reset a few cycles after
  done let release 2.0's TAP load done = 1 with flags of 0.
- The TAP's run bit, the fail register's clear, the instruction and the
  done bit of MBIST_STATUS change on the falling edge of TCK, as IEEE
  1149.1 updates a register's parallel output in Update-DR and Update-IR.

Each mend has a test that fails on release 2.0's RTL (commit ``5e50d17``)
and passes on release 2.1's:

.. list-table:: Table 1. Tests of the mends
   :header-rows: 1

   * - Test
     - Release 2.0 RTL
     - Release 2.1 RTL
   * - ``+test=bist_abort`` (sign-off bench)
     - FAIL, 126 errors, LS_SUM off by up to 2,093 after holds of 5 samples
     - PASS, 17 of 19 attempts hold, every difference 0
   * - ``+test=tap_update`` (sign-off bench)
     - FAIL, STATUS[1] reads 0 for 300 cycles with TCK stopped in Update-DR
     - PASS, STATUS[1] reads 1 after 9 cycles
   * - ``make test-bist-hold`` (partition alone)
     - FAIL, every hold of 1 to 5 cycles on all four tracks (80 mismatches)
     - PASS, 41 holds, 164 sums, no mismatch
   * - ``make test-mbist-fault``, core reset 0 to 16 cycles after done
     - FAIL, done = 1 read with flags 00000 for d = 0 to 15
     - PASS, no capture with done = 1 and other flags

The first version of the TAP mend loaded the fail register on the falling
edge but left done_before on the rising edge. The fault bench's existing
check that the flags read 0 before done then failed in 4 of 5 cases (one
capture read the new flags with done still 0), and done_before moved to the
same falling edge.

Partition build
---------------

The partition was built first, by ``make final-quad`` in a fresh clone
with an empty build folder. It stopped four times on the flow's own stage
checks and once on a tool error of a first mend before it reached its
views. Each stop was mended in the flow
script, committed, and the build resumed from the stage that changed (the
stamps hold content hashes, so the earlier stages stood).

.. list-table:: Table 2. Partition stops and mends
   :header-rows: 1

   * - Stage
     - Stop
     - Cause and mend
   * - tree (4_cts)
     - ``check: cts: new miss hold slow shift g_track[2].u_window/u_macro/A_DIN[13] -0.002 ns``
     - The second setup pass sped up a path that hold repair had padded.
       Hold is repaired once more after it (commit ``6bf274b``).
   * - route (5_route)
     - 10 new setup misses at g_track[1]'s gain register, worst -0.062 ns
     - Legalizing the global-route repair's buffers (max displacement
       50 um) and rerouting took slow setup from +0.092 to -0.140 ns. A
       second setup pass runs on the rerouted wires (``c9c96de``), and hold
       repair after it (``1617647``).
   * - route (5_route)
     - ``new miss hold fast func u_bist_collar/hold$_DFF_PN0_/D -0.033 ns``
     - A debug session on the stage's database read the path at +0.110 ns
       before the global-route antenna repair and -0.033 ns after it: the
       antenna jumpers on the long bist_hold input wire cut its delay from
       0.301 to 0.191 ns. repair_timing refuses to run after
       repair_antennas in one session (EST-0104, with a new estimate, with
       an incremental route around it and inside one). The stage check now
       judges the timing repairs before the antenna repair, and the antenna
       repair's effect goes, as after detailed routing, to the ECO stage
       (``518f878``).
   * - ECO, sizing round (5_eco)
     - ``check: eco: new miss hold fast func g_track[2].u_window/u_macro/A_DIN[14] -0.075 ns``
     - A driver on the path, upsized to sg13g2_buf_4 after the round's hold
       repair, sped it up. Hold repair and the SRAM input delay cells now
       follow the setup repair and both upsizing steps in every round
       (``d65a71e``). The three ECO rounds then ran again from the routed
       database.
   * - ECO, round 2 (5_eco_2)
     - slow setup -0.525 ns at g_track[2]'s gain register (no stage stop,
       since the endpoint missed before the stage)
     - With the whole hold repair behind the setup repair, it put a 0.97 ns
       sg13g2_dlygate4sd3_1 on e_sl[13], a net shared by a window SRAM's
       A_DIN and the gain update. The hold repair returns ahead of the setup
       repair, and only the SRAM input delay cells, which load the SRAM pin
       alone, are placed again after the upsizing steps (``b6ed10a``). The
       ECO rounds ran again from the routed database.

Partition utilization
---------------------

The partition's cell area grows past the end of the 52 +/- 2 % window
before its last stage. Table 3 gives the utilization of each stage's
database, counted as check-final-floorplan counts it (every cell but fill,
with the SRAMs, over the core), by a short OpenROAD script run on the
databases. The ECO rounds' figures are those of the first ECO attempt; the
final one is R29's. The partition half of check-final-floorplan
(scripts/check_floorplan.tcl with CHECK_STAGE=final), run by hand on the
final database, fails on it:

::

   FAIL  utilization 54.2% (target 52 +/- 2%, stage final)
   check_floorplan: 1 failures in /var/cache/ajka-agc/r29_build/agc_quad/final.odb

.. list-table:: Table 3. agc_quad utilization by stage, release 2.1
   :header-rows: 1

   * - Database
     - Cells (um2)
     - Utilization
     - Release 2.0
   * - 3_place
     - 456,378
     - 47.5 %
     -
   * - 4_cts
     - 536,072
     - 53.00 %
     - 52.7 % (531,821 um2)
   * - 5_route
     - 550,384
     - 53.99 %
     -
   * - 5_eco_1
     - 553,004
     - 54.18 %
     -
   * - 5_eco_2
     - 553,572
     - 54.22 %
     -
   * - final
     - 553,780
     - 54.23 %
     - 53.7 % (545,998 um2)

On 5_eco_2 the cells divide into logic and repair buffers (33,923 cells,
488,458 um2), the clock tree (1,308 cells, 41,027 um2), hold buffers from
the tree stage (791 cells, 12,844 um2), spare groups (528 cells,
7,105 um2) and antenna diodes (760 cells, 4,137 um2). Two probes of
``repair_timing -recover_power 100 -setup_margin 0.15`` ran on that
database with its SPEF. Outside a global routing session it crashed in the
global router's net callback (``grt::GlobalRouter::addDirtyNet`` under
``RecoverPower::downsizeDrvr``). After ``global_route -start_incremental``
it took 1.5 minutes on 4 threads and brought the cells from 553,572 to
551,456 um2 (54.22 % to 54.07 %), with slow setup from +0.063 to +0.035 ns
before any rerouting. It was not taken into the flow, and alone it does
not reach the window.

Sign-off and the top
--------------------

The partition then routed with no router violation and no antenna net,
and its ECO rounds ended at +0.102 ns of slow setup and +0.021 ns of fast
hold with no new miss. ``make signoff`` (scripts/signoff.sh) then ran the
partition's sign-off run beside the top's build:

::

   signoff: PASS agc_quad (1807 s)
   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: PASS agc_quad_release (799 s)
   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: PASS xreset (3 s)

The second pair of lines is the partition's release run, which followed
the ordinary run in the partition lane. Every check's line of both runs is
in runs/r29_agc_quad_signoff.txt. Table 4 sets its
figures beside release 2.0's.

.. list-table:: Table 4. agc_quad sign-off figures, release 2.0 (R28) and 2.1 (R29)
   :header-rows: 1

   * - Figure
     - R28
     - R29
   * - Setup slack, slow (func and bist)
     - +0.116 ns
     - +0.123 ns
   * - Hold slack, fast
     - +0.044 ns
     - +0.053 ns
   * - Static IR drop at virus power
     - 0.160 %
     - 0.176 % (2.108 mV)
   * - Power at test=virus
     - 88.86 mW
     - 90.41 mW
   * - Cell area
     - 545,998 um2
     - 553,780 um2
   * - Partition tree at the slow corner (tree stage)
     - 2.439 to 2.591 ns
     - 2.668 to 2.836 ns, against its 2.9 ns share
   * - Peak 40 um bin at placement
     - 58 %
     - 58 %

The top's own tree stage passed with the TAP's 24 falling-edge registers
behind their clock inverter given to the tree builder (84 nets), its
partition branch's latest sink at 3.864 ns against the 3.94 ns budget, and
its route stage with no new miss.
When this record was written the top was in detailed routing, and the
partition lane had passed its sign-off and release runs and check-xreset.

Not run or not ended
--------------------

At the time this record was written, these had not run or not ended:
the RTL-level checks of the partition lane after check-xreset, the top's detailed route, ECO and finish stages, the top's sign-off
and release runs, and every own check that reads the top's layout
(check-scan-top, check-final-floorplan as a whole, check-spares,
check-strip-guides, check-flat-timing, check-flat-timing-kit, check-skew,
check-quad-clock-slew, check-quad-tm1-cover, check-mbist-gates,
check-virus-power, check-density, the IR maps, hot spots and views).

Commits
-------

The RTL mends are ``2749d45`` and ``fd08a1a``, the tests ``fd08a1a``, the
documents ``14b4b92`` and ``0101fe2``, and the flow mends above
``6bf274b`` to ``b6ed10a``; ``83c745d`` runs each level's release run in
``make signoff`` after its ordinary run. R29's clone is at ``b6ed10a``.
