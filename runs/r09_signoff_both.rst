.. ============================================================================
.. r09_signoff_both.rst  Whole sign-off runs of both levels
.. ============================================================================

R09 Whole sign-off runs of both levels
======================================

Both levels were taken to GDS with the flow of R08 (``make final-quad
finish-top``) and each was judged by a whole ``signoff run`` at 6 (agc_quad)
and 8 (ajka_agc) threads, every check, mode and corner, with ``--record``.
The project's own checks ran on the same databases. The top was then rebuilt
once more, and that rebuild is judged only in part (see the last section).

agc_quad
--------

The first run failed four checks. The clock slew, the fast hold and the M1.e
markers of R06 were gone, and the misses left were one setup path at the slow
corner (-0.154 ns, ``g_lms[0].u_lms/l2_delta[3]`` to
``g_track[1].u_track/u_asym/c[10]``), a slew of 2.580 ns against 2.507 in
the BIST collar, and 82.8 fF on one window SRAM output against 64. The
repair stage then buffered every SRAM output whose wire exceeded 40 fF (22
outputs) and kept 25% of electrical margin, and the second run passed
electrical. Its one miss was the same setup path at -0.151 ns, which the flow
read at +0.061 ns: ``set_timing_derate`` changed no slack in the flow's
session, while sign-off adds 5% OCV and 12% wire capacitance. The repair
stage now repairs setup to 0.25 ns (the flow reads +0.192 ns after it), and
the third run failed only on pending rows whose items no longer fail. With
those rows removed, the fourth run gave SIGNOFF PASS.

.. list-table:: Table 1. agc_quad sign-off runs
   :header-rows: 1

   * - Figure
     - First run
     - Fourth run
   * - Verdict
     - FAIL: drc, slack, clocks, electrical (the first three on stale
       pending rows only)
     - PASS, 29 checks
   * - Setup / hold slack
     - -0.154 / +0.017 ns
     - +0.145 / +0.015 ns
   * - Clock skew, clock-pin slew
     - 0.313 ns, 109 ps
     - 0.314 ns, 106 ps
   * - Utilization (sign-off's count)
     - 53.8%
     - 53.8%
   * - Power at test=virus, static IR drop
     - 77.6 mW (clock 21.2), 0.269% (3.2 mV)
     - 77.6 mW (clock 21.2), 0.275% (3.3 mV)
   * - DRC markers
     - 0
     - 0

ajka_agc
--------

The first whole run of the top (``build/signoff/ajka_agc``) passed 17 checks
and failed 13, listed in ``signoff/pending`` with their figures. The main
causes:

- The top was laid out on the partition's placement abstract, which has no
  obstruction where the partition later routes beside its north pins. Top
  wires there touched the partition's Metal2 and Metal3, which gave 9 LVS
  shorts, 4 edge faults and 4,332 spacing markers along y = 1,266 um, and
  the macros check found the LEF that the layout was made with to differ
  from the routed one.
- 32 NW.b markers stand where the two back-to-back window SRAMs of each
  partition abut. The partition's own run takes the SRAM as a black box and
  does not see them.
- The gate-level bench fails from the third random start (det_data of tracks
  0, 2, 3, 5 and 7 wrong from edge 104). The RTL bench fails the same way
  with random starts from seeds 11, 28, 51, 54 and 60. A probe showed the
  baseline running sum of track 8 at 0x48e5d6 and the freeze flag set before
  the first sample: when the reset synchronizer's output starts low it never
  falls, and a register with an asynchronous reset behind a clock gate that
  stays closed during reset keeps its random start. Silicon resets those
  registers, but the runs cannot show it. The fix is an RTL change, to open
  the track clock gates while reset is asserted.
- Timing after routing: setup -0.520 ns (bist_hold into the partitions),
  hold -0.540 ns (pt_in to the first pass-through stage), -0.925 ns on shift
  paths, port skew 0.777 ns. The top's own clk_core registers spread over
  3.307 to 4.807 ns at the slow corner once routed and extracted, against
  4.53 to 4.75 ns estimated at the tree stage.
- Static drop 0.883% against 0.64% at x 1,609 um in the south margin.
- Configuration: the crossings of the resets, the MBIST run and done bits
  and the fail flags had no entries, the scan links between clock domains
  had no bound, and the partitions' rewired scan inputs were not listed as
  inserted. These were added after the run (``signoff/ajka_agc.toml`` and
  ``constraints/ajka_agc_scan_links.sdc``).

.. list-table:: Table 2. ajka_agc first whole run
   :header-rows: 1

   * - Result
     - Checks
   * - Pass
     - lock, design, size, structure (after listing the lockup latches and
       the unused AXI address and protection bits), placement, antenna,
       grid, bench, parasitics, corners, coverage, power, exceptions, sdc,
       routing, mutants
   * - Fail
     - gatesim, equiv, rtl, crossings, macros, ir, drc, lvs, slack, clocks,
       electrical, constrained, levels

Own checks on these databases: ``check-scan-top`` passed (8 chains, 5,110
shift cycles), ``check-final-floorplan`` passed on the partition,
``check-flat-timing`` failed in all six sessions (setup -0.618 ns and hold
-0.588 ns at slow, hold -0.216 ns at fast, nearly all in the top), and
``check-skew`` failed at slow (1.500 ns) and typical (0.864 ns) and passed
at fast (0.548 ns).

Rebuild on the routed abstract
------------------------------

The top flow now reads the routed partition's LEF. With whole layers blocked
(``-bloat_occupied_layers``) the grid stage stopped (``PDN-0179 Unable to
repair all channels``), because the reserved TopMetal1 slots were blocked
too, so the partition's abstract now keeps its routed shapes.
The rebuilt top routed with no overflow, no router violation and 2 antenna
nets left after two repair rounds. It was judged by ``signoff run --only``
with every layout and timing check except drc, and without the bench runs
(``build/ajka_agc/signoff_rebuild``).

.. list-table:: Table 3. ajka_agc, first run and rebuilt top
   :header-rows: 1

   * - Figure
     - First run (placement abstract)
     - Rebuilt (routed abstract)
   * - LVS
     - 9 shorts, 4 edge faults
     - clean
   * - levels, macros (LEF)
     - fail
     - pass
   * - Crossings (listed schemes)
     - 22 unlisted
     - pass
   * - Antenna nets
     - 0
     - 2
   * - Setup / hold slack
     - -0.520 / -0.925 ns
     - -0.748 / -0.825 ns
   * - Port skew clk_core, clock-pin slew at typical
     - 0.777 ns, 378 ps
     - 0.786 ns, 335 ps
   * - Static IR drop, VDD / VSS
     - 0.883% / 0.642%
     - 1.380% / 1.234%
   * - Flat setup / hold at slow (``check-flat-timing``)
     - -0.618 / -0.588 ns
     - -0.534 / -0.324 ns
   * - clk_core spread slow / typical / fast (``check-skew``)
     - 1.500 / 0.864 / 0.548 ns
     - 1.389 / 0.776 ns / pass
   * - DRC
     - 4,371 markers
     - not run

Not run on the rebuilt top: drc, gatesim, bench, coverage and mutants. The
scan links between clock domains still read as unbounded in the constrained
check although ``constraints/ajka_agc_scan_links.sdc`` bounds both clock
pairs, and the cause is not yet found. The IR drop grew on the rebuild, and
its cause is not yet read.
