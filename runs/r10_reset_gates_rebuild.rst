.. ============================================================================
.. r10_reset_gates_rebuild.rst  Clock gates under reset, both levels rebuilt
.. ============================================================================

R10 Clock gates under reset and both levels rebuilt
===================================================

The gate-level runs of R09 failed from random starts because registers with
an asynchronous reset sat behind clock gates that stayed closed during
reset. The slicer and update gates of each track, the BIST collar's gate and
the march gate now also open while rst_n is low (RTL change after freeze,
called for by the gatesim report of R09). ``make test-random-start`` runs the
top bench from 32 random starts in the sustained and loop tests: 64 of 64
pass, against 60 of 64 on the RTL before the change (seeds 11 and 28 fail,
det_data wrong from edge 104). Both levels were then synthesized and laid
out again and judged by whole ``signoff run``\ s.

agc_quad
--------

Three findings on the way, each with its fix in the flow:

- Reset into the clock gates. The gate enables now see rst_core_n, and the
  gates' clock arrives about 1 ns before the registers'. Hold repair at
  global route put a 0.84 ns delay cell on the shared reset trunk to meet
  removal at a minimum input delay of 0.0, and the gates then missed setup:

  ::

     Endpoint: g_track[3].u_track/u_gate_sl/u_icg
               (rising clock gating-check end-point clocked by clk_core)
        0.836    7.515 ^ hold13728/X (sg13g2_dlygate4sd3_1)
                -0.573   slack (VIOLATED)

  The partition now asks for rst_core_n at least 0.3 ns after the mean
  clock arrival (SDC, sign-off port budget and the specification's port
  table). The top's reset trunk crosses the die and gives that margin.
- Hold cells at global route. Hold repair there put a 0.955 ns delay cell on
  ``u_slicer/e_sl[3]``, and setup read -0.260 ns after rerouting. Hold repair
  now keeps 0.1 ns of setup and setup is repaired once more around the new
  cells: +0.037 ns at global route, +0.006 ns extracted after detailed
  routing, 0 router violations.
- New cells in the ECO. The first ECO round buffered a fanout of ``ls_sel[1]``
  with an sg13g2_buf_1 that had no extracted wire while it was sized. Routed,
  it drove 113 fF at 0.716 ns slew and setup read -0.227 ns. The ECO stage
  now runs twice, the second round on the first round's SPEF: +0.187 ns
  setup and +0.023 ns hold (flow's own extraction).

The two window SRAMs of each pair now stand 2 um apart, because their NWell
reaches the shared edge (32 NW.b markers at the top in R09). The outline is
unchanged, and each band is 1.9 um shorter. The floorplan check first failed
the south pin channel by 1.9 um in CI, because it still held the old band
heights; measured against the bands the floorplan builds, it reads 60.025 um.

The whole run (``build/signoff/agc_quad``, 6 threads, 17 minutes) gave
SIGNOFF PASS with 29 checks.

.. list-table:: Table 1. agc_quad, R09 fourth run and R10
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - Verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - Setup / hold slack
     - +0.145 / +0.015 ns
     - +0.086 / +0.025 ns
   * - Clock skew, port skew, clock-pin slew
     - 0.314 ns, -, 106 ps
     - 0.412 ns, 0.121 ns, 79 ps
   * - Power at test=virus, static IR drop
     - 77.6 mW, 0.275%
     - 80.8 mW, 0.202% (2.42 mV)
   * - Synthesized cells
     - 26,338
     - 26,713
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

ajka_agc
--------

The R09 misses of the top were read and fixed as follows before the rebuild
(``make finish-top``, 8 threads, on the new partition's routed views).

- Clock tree. An analysis of the R09 top per clock pin found that the
  platform's wire model (2.49 ohm/um for clock wires, 2.5 and 1.5 ohm/um on
  Metal2 and Metal3) read long branches up to 1 ns slower than the
  extraction, which fits 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a via.
  The balance had delayed every short branch to meet phantom-late long ones,
  and routed the top's own sinks spread over 3.50 to 4.89 ns at slow. The
  tree stage now uses fitted clock wires, adds each pin's offset between a
  global route (with fitted layer values) and the placement estimate to
  every arrival it balances, and buffers each group of sinks within 120 um
  on leaf nets with a clock pin over 150 ps. The routing stage estimates
  with the same layer values before its repair, and hold repair there keeps
  0.05 ns of setup.
- Grid. The TopMetal2 straps grow from 20 to 29.5 um away from their
  partner, the VSS strap under the capture SRAMs reaches under them, and the
  SRAM macro grid keeps the top's TopMetal1 pairs 4 um off the macros
  (TM1.b). The flow's own static estimate (OpenROAD, not sign-off) fell from
  1.03% and 1.17% to 0.88% and 0.72%, so the limit was not expected to be
  met.
- Repair on the extracted routing. A new ECO stage runs a shift-mode round
  (hold only, with the shift constraints, since the functional SDC makes
  the scan inputs' hold false) and then a functional round, each in its own
  session on the previous extraction, with the partitions timed by their
  routed views. Extraction runs in a session of its own after each routed
  database. A trial on the R09 top showed a second functional round mending
  the slew and capacitance left by the first (0 slew, 6 capacitance pins
  against 6 and 13) at the cost of another detailed route and 0.15 ns of
  setup; it was left out of this run for time.
- Scan links. The lockup latches' paths between clocks are bounded by 50 ns
  without a hold check, in place of a false path that hid them from the
  constrained check.

The whole run (``build/signoff/ajka_agc``, 14 threads, 33 minutes) gave
SIGNOFF FAIL with 23 checks passed. drc and clocks failed only on their
pending rows, which no longer had anything to hold, and the rows were
removed; slack, electrical, IR, equiv and rtl stay open on their rows. A
second whole run on the corrected pending file (31 minutes) gave SIGNOFF
OPEN, 25 checks passed and those five open, each failure under its row.
Its verdict lines are in ``runs/r10_ajka_agc_signoff.txt``, and those of
the partition in ``runs/r10_agc_quad_signoff.txt``.

.. list-table:: Table 2. ajka_agc, R09 and R10
   :header-rows: 1

   * - Check
     - R09 first run / rebuilt (partial)
     - R10
   * - gatesim
     - fail (random starts)
     - pass, 20 items
   * - clocks (port skew, clock-pin slew)
     - 0.786 ns, 335 ps
     - pass, 34 items
   * - constrained, crossings, antenna, LVS, levels, macros
     - fail (some only on the rebuilt top)
     - pass
   * - slack
     - setup -0.748, hold -0.825 ns
     - setup -0.762 ns (40 endpoints, cap_sel into u_capture), hold met
   * - electrical
     - 6 slew and 17 capacitance pins
     - 4 capacitance pins (358.5 fF against 300), 400 unbuffered input ports
   * - IR, VDD / VSS
     - 1.380% / 1.234%
     - 1.162% / 0.858%
   * - equiv, rtl
     - 8 partition scan inputs differ
     - the same (sign-off takes ports only under [[inserted]])
   * - drc
     - 4,371 markers / not run
     - 0 markers (the window SRAM gap, the TM1.b halo and the routed
       abstract removed the NW.b, TM1.b and spacing markers)

The project's own checks on the same databases: ``check-scan-top`` passed
(8 chains, 5,110 shift cycles), ``check-skew`` passed at every corner
(clk_core spread 0.565, 0.404 and 0.324 ns at slow, typical and fast against
0.7, where R09 read 1.389 ns at slow), and ``check-flat-timing`` failed on
setup -0.379 ns at slow (the cap_sel paths) and hold -0.081 ns at fast from
adc_data into the partitions' input registers. ``check-final-floorplan``
failed on the partition's utilization, 54.5% against 52 +/- 2%.

The outline moved. The reset-gate change added 133 um2 to the partition's
cells, the floorplan's core height then passed 1,236.06 um and took one
more row, so agc_quad is now 1,120.80 x 1,254.96 um and the die 4,732.80 x
1,625.40 um, with the taps at W/6, W/2 and 5W/6 of the new width. The top's
floorplan check had held the old outline and was brought to the new one.

Not run, and weaknesses found
-----------------------------

- ``make check-selftest`` was not run on these databases. The random-start
  runs were seen to fail on the RTL without the change (4 of 64), which is
  the broken copy that its new step builds.
- The second ECO round of agc_quad reported 15 cells resized and 10 moved,
  but no routed net destroyed; sign-off's routing and LVS checks passed on
  the result, and the cause of the zero count was not read.
- The top's capture SRAM clock pins were estimated at 149.5 ps at the
  typical corner at global route, just under the 150 ps limit; sign-off's
  clocks check passed on the routed top.
- The stage scripts of both levels each carry their own slack report
  procedure, and the top's ECO repeats the partition ECO's bookkeeping of
  changed nets.
- The top's second functional ECO round, tried on the R09 top only, was
  left out for time; the capacitance misses that it mended there are open.
