.. ============================================================================
.. r15_top_closure.rst  Readback, skew and the last misses of the top
.. ============================================================================

R15 Readback timing, clk_core skew and the last misses of the top
=================================================================

R14 left the top with one whole sign-off run (R14a, SIGNOFF FAIL: setup
-0.418 ns on the readback path, 13 capacitance pins) and one stopped
attempt (R14c, whose functional round's repair ended at -0.238 ns on the
same path and whose detailed route stood at 14 violations). R15 starts
from R14's routed database (flow of commit ``eaf028c`` up to the detailed
route; the partition is R11's, SIGNOFF PASS, not rebuilt) and reruns the
ECO rounds with the changes below. Every stage ran at 8 threads.

Cause of R14c's -0.238 ns
-------------------------

A scratch session on R14c's shift-round database, with the functional
round's buffers and repair as in R14c, printed the path that the repair
stopped on:

::

   u_capture/bist_dout_raw[33]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.252 pF  1.447 ns
   long_wire_2312927/X (sg13g2_buf_8)                         0.012 pF  0.439 ns
   u_capture/_0651_/X (sg13g2_mux4_1)                         0.221 pF  1.260 ns
   u_regfile/long_wire_5812962/X (sg13g2_buf_8)               0.017 pF  0.425 ns
   ...
   slack -0.238 ns

The flop and the multiplexer still carry their nets' extracted wire
(0.25 and 0.22 pF) although a buffer beside each of them now drives that
wire, and the buffers carry none. insert_buffer keeps the old net's
parasitics on the driver and gives the new net none, so a repair in the
same session times wires that no longer exist. Timed as routed, the two
stages would lose about 2 ns. The buffers therefore go into a round of
their own, which is routed and extracted before any repair.

ECO rounds of R15
-----------------

The rounds are now shift (hold only), functional buffers (long wires from
X1 drivers and slow partition outputs, no repair) and functional repair,
each reading the scaled extraction of the database before it. The
partition-edge buffers stand 12 um off the partition's edge instead of
2 um, to keep the pin escapes free.

.. list-table:: Table 1. ECO rounds of R15 (from R14's routed database)
   :header-rows: 1

   * - Round
     - Result
   * - Shift
     - 65 cells added or resized, 128 nets routed again, 0 router
       violations
   * - Functional, buffers
     - read setup -1.014 ns (slow) on the shift round's extraction; 181
       sg13g2_buf_8 (173 beside X1 drivers of nets over 750 um, 8 outside
       u_quad3 at det_data and cap_raw pins), 8 boundary diodes, 362 nets
       routed again; 37 antenna nets, 75 diodes; 0 router violations.
       Its extraction reads setup -0.152 ns (slow) and hold -0.110 ns
       (fast)
   * - Functional repair, R15a (no clock alignment)
     - 175 cells; setup repaired to its 0.25 ns margin; detailed route
       left 3 router violations, its reroute of the named nets 6, then
       stopped
   * - Functional repair, R15b (with the clock alignment below)
     - 3 buffers in front of partition clock pins, 2 lockup latches one
       level up the tree; 180 cells; setup repaired to its margin, hold to
       0.08 ns; 5 router violations left (shorts to VDD and VSS on Metal3)

clk_core across the levels
--------------------------

check-skew now reads both levels' extraction scaled per corner as sign-off
does. On R14a's final netlist that gave a spread of 0.805 ns at the slow
corner against the specification's 0.7 ns: u_quad2's registers from
5.909 ns, u_quad0's 0.123 ns later behind the same internal tree, the top's
registers up to 6.630 ns and two scan lockup latches at 6.713 ns. The
four partition clock pins arrived 0.111 ns apart (3.329 to 3.440 ns in the
flow's slow timing), which the partitions' identical trees carry to their
registers unchanged.

The functional repair round now starts by bringing the four partition
pins to the latest of them, a sg13g2_buf_8 in front of a pin's driver
while its lag exceeds 0.05 ns, and by taking each lockup latch that
arrives after the top's latest register one buffer nearer the root (up
to two levels). In R15b that put three buffers in front of u_quad1's
and u_quad2's drivers (pins then 3.401 to 3.471 ns) and moved two
latches. The repair that follows in the same round sees the new clock.

.. list-table:: Table 2. check-skew, spread of clk_core over both levels (ns, limit 0.7)
   :header-rows: 1

   * - Final netlist
     - slow
     - typical
     - fast
   * - R14a, nominal extraction
     - 0.940
     - 0.599
     - 0.372
   * - R14a, scaled extraction
     - 0.805
     - -
     - -
   * - R15b, scaled extraction
     - 0.608
     - 0.461
     - 0.313

The two moved latches cost a clock-slew miss at sign-off's typical corner
(0.160 ns at scan_lockup_4 and scan_lockup_6 against 0.150 ns): their
new net is a trunk with a slow edge. The fix stage below gives each a
sg13g2_buf_4 of its own.

Router shorts under the strip's straps
--------------------------------------

Both functional repair attempts ended with shorts that their routers did
not clear (R15b: 5 markers at two places; R15a: 7 at three), all of the
same kind: a signal wire on Metal2 or Metal3 across a standard-cell rail
under a TopMetal1 strap of the strip, north of u_quad1 (x 1310 to 1352 um,
y 1326 to 1342 um). A scratch session printed the grid there: the straps
are 11.74 um wide, and at every rail of the strap's own net the grid's via
stack (Via1 to TopVia1) puts 11.36 um of Metal2, Metal3, Metal4 and Metal5
across the strap's width. A net with pins in two rows under a strap must
leave the strap's column to cross such a rail, in an area that u_track_regs1
and the capture multiplexers, with boundary diodes at the partition's pins,
already fill. Sign-off's routing and LVS checks read the short that
remained in R15b's final database as one short, VDD to net1517 (a
sg13g2_tiehi driving a scan flop's RESET_B one row below it, across the
VDD rail).

.. list-table:: Table 3. Attempts on the last shorts
   :header-rows: 1

   * - Attempt
     - Nets routed again
     - Result
   * - Named nets only (end of the repair round, R15b)
     - 2
     - 2 shorts became 4, then 5 after the antenna diodes
   * - Every net with a pin within 20 um of a marker (scratch session)
     - 240
     - 2,558 violations in the first iteration, 27 after eleven; stopped
   * - Every net with a pin within 4 um of a marker, repeated (scratch
       session, then a stage of its own after the repair round)
     - 61, then 31
     - 5 to 1, then 11 after eight iterations of the second round; stopped
   * - The fix stage's first version, after its own buffers (below): the
       same rounds, and the tie cell moved into its flop's row at the
       free sites nearest the pin
     - 27, 27, 61, 72
     - 1 (the short on net1517, at the same place), then 2, 4 and 6; the
       tie cell went back and forth between two spots, since the search
       for free sites counted the tie itself; 8 antenna nets after the
       fourth round; stopped

The cause lies in the grid, not in the router: the via stacks on every
rail leave no Metal2 to Metal5 across a strap. Stacks on every other rail,
or via arrays narrower than the strap, would leave crossings, and need the
top's grid stage and everything after it to run again. The fix stage keeps
no rerouting rounds.


Sign-off of R15b
----------------

R15b's repair-round database went through fill and GDS (6_finish.tcl and
the stream, as the flow runs them) and a whole run,
``signoff run signoff/ajka_agc.toml -j 8 --record``, under
build/signoff/ajka_agc. Its verdict lines are in
runs/r15b_ajka_agc_signoff.txt. The lines that did not pass:

::

   OPEN  electrical   slew/*/slow: 2 pins over; worst u_track_regs1/_1162_/A0 2.834 ns (at most 2.507),
                      u_mbist_ctrl/wire10216/A 2.729 ns
                      capacitance/*/slow: 3 pins over; worst u_track_regs3/cfg_ta[36]$_SDFF_PN1_/Q 336.7 fF
                      (at most 300), u_track_regs2/cfg_ta[48]$_SDFF_PN0_/Q 328.3 fF
   FAIL  slack        fail pending/*: nothing fails under the pending row ajka_agc:slack:*: remove the row
   FAIL  clocks       slew/*/typ_1p20V_25C: 159.87 ps (at most 150), scan_lockup_4/GATE_N; 2 of 2498 pins over
   FAIL  routing      rules/Short/Metal3: VDD and net1517 at 1332.960 1338.120 um
   FAIL  lvs          shorts: VDD with net1517 [u_track_regs1/cfg_level[17]$_SDFF_PN0_/RESET_B]
                      error inside/agc_quad: nothing shows that this macro is clean

slack fails only on its pending row: setup and hold are met in every mode
at every corner (setup WNS 0 in the run's figures, hold +0.039 ns), so the
row is removed. The setup of R14a's readback path (-0.418 ns) is gone with
the buffers of the second round.

lvs's second line and levels: the partition's GDS in the build was
streamed again after R11's sign-off run (02:06 against 00:51 on the same
day; the partition's figures are unchanged), so no run had judged this
file. The partition was run whole again on it (R15q, ``--out
build/signoff_q/agc_quad``): SIGNOFF PASS, 30 checks, every figure equal
to R11's (runs/r15_agc_quad_signoff.txt).

Fix stage on R15b
-----------------

flow/ajka_agc/6_fix.tcl runs on the repair round's routed database and
its scaled extraction. It read the slow extraction with a capacitance unit
of 1.4 (1.12 x 1.25, the rounds' 25% margin) and found 54 drivers of slew
or capacitance misses; each got a sg13g2_buf_8 beside it for every eight of
its loads (54 buffers). scan_lockup_4 and scan_lockup_6, which hang on the
trunk net clock_leaf_delay_net_52112140 since the repair round moved them,
got a sg13g2_buf_4 each. 56 cells, 111 nets routed again; its detailed
route left 1 short, repair_antennas added 34 diodes for 9 antenna nets,
and the route after them left 3 markers, all the short of VDD to net1517
at x 1332.4 to 1333.1 um, y 1338.1 um; 0 antenna nets.

A partial sign-off run on the fix stage's database (``--only
timing,routing,antenna,lvs``, on a copy of the configuration that names
the fix stage's final files, runs/r15b_fix_ajka_agc_signoff.txt) found
slack, electrical and clocks met: electrical and clocks failed only on
their pending rows, under which nothing failed any more, and those rows are
removed. routing and lvs report the one short on net1517.

.. list-table:: Table 4. R15b before and after the fix stage (sign-off)
   :header-rows: 1

   * - Check
     - Repair round's database (whole run)
     - After the fix stage (partial run)
   * - slack
     - met (hold +0.039 ns)
     - met (hold +0.027 ns)
   * - electrical
     - 3 capacitance pins (336.7 fF), 2 slew pins (2.834 ns)
     - pass
   * - clocks
     - slew 0.160 ns at two lockup latches (typical)
     - pass
   * - routing, lvs
     - 1 short (VDD, net1517)
     - 1 short (VDD, net1517)

The lockup latches' buffers cost skew, though: check-skew on the fix
stage's netlist reads 0.784 ns at the slow corner (0.572 typical, 0.373
fast), both latches latest at 6.861 ns, against 0.608 ns before the stage.
The repair round's move of the two latches is the cause of both the clock
slew miss and this: without it they arrived at 6.713 ns on R14a's layout,
inside the 0.7 ns window that the partition alignment leaves (earliest
6.078 ns), with a sharp edge.

Own checks
----------

.. list-table:: Table 5. Own checks on R15b
   :header-rows: 1

   * - Check
     - Repair round's final netlist
     - Fix stage's final netlist
   * - check-skew
     - PASS: 0.608 / 0.461 / 0.313 ns
     - FAIL at slow: 0.784 / 0.572 / 0.373 ns
   * - check-flat-timing
     - FAIL: setup -0.059 ns (u_mbist_ctrl/bist_addr[2] into u_quad3's
       BIST collar), -0.030 ns inside each partition (expect_data into
       bist_fail[0]); hold -0.012 ns inside each partition (slicer e_sl
       into the window SRAM's A_DIN, fast)
     - not run
   * - check-quad-clock-slew
     - PASS, worst 0.027 ns (fast)
     - not run
   * - check-final-floorplan
     - PASS at both levels
     - not run
   * - check-scan-top
     - PASS: 8 chains, 5,116 shift cycles
     - not run
   * - check-mbist-gates
     - PASS: March C- on all 18 SRAMs through the TAP, 5,120 cycles on
       each two-port macro, 8,735 in the run, no fail flag
     - not run
   * - check-virus-power
     - PASS: agc_quad 83.920 mW (virus) against 79.203 mW (sustained),
       ajka_agc 53.240 against 23.186 mW, cycles 1,000 to 3,000
     - not run

check-flat-timing reads the kit's standard-cell Liberty (revision 0.1.4);
sign-off and the partition's own run read the platform's (0.1.3). The
partition-internal misses come from that difference, since the partition's
own sign-off passes the same paths (setup +0.095 ns, hold +0.014 ns), and
the partition is frozen. The setup miss into u_quad3's collar also reflects
that the top's ECO rounds time the partitions by views written from the
nominal extraction, 12% lighter than sign-off's slow corner.

``make views`` built every hand-off view of both levels in 68 s from the
repair round's final database (the top's SPEF of each corner now scaled as
sign-off scales it); a first call rebuilt the top's ECO rounds because
their stamps had changed, and was stopped before it wrote a database.

Changes committed with this record
----------------------------------

- 6_eco.tcl: a functional round that only buffers long wires, then the
  repair round, each on the extraction of the one before; the repair
  round first aligns the partition clock pins and moves late lockup
  latches; after a detailed route with violations, the named nets are
  routed once more; partition-edge buffers 12 um off the edge.
- 6_fix.tcl (new stage after the repair round): buffers for slew and
  capacitance misses read with 25% heavier wires, buffers for lockup
  latches on a clock trunk, one detailed route, antenna repair.
- views.mk: the SPEF of each corner is scaled by sign-off's capacitance
  unit, and a SPEF without the nominal unit line fails (seen to fail on
  one).

Open after R15
--------------

- The router short under the strip's straps: via stacks that leave Metal2
  to Metal4 crossings at the rails (every other rail, or arrays narrower
  than the strap), in the top's grid stage.
- A whole sign-off run of R15c's database, once the grid leaves the
  straps' rails crossable.
- check-flat-timing's library against sign-off's, and the partition's
  views from its scaled extraction.
- The fix stage repeats code of 6_eco.tcl (placement of new cells, the
  reroute and the antenna loop) and of extract.tcl (the SPEF scaling).

Attempt R15c: the lockup latches left in place
----------------------------------------------

R15c reruns the repair round from R15b's buffers-round database with the
lockup latch move taken out of the clock alignment, and the fix stage
without its lockup latch buffers (the flow of the commit after the one
that added this record; both changes are removals). The partition pins
got the same three buffers (3.401 to 3.471 ns). The repair round added 180
cells and left 6 router violations, the same kind at the same strap
(u_track_regs1/_0173_ to VSS on Metal3 at 1313.7, 1326.8 um); its
extraction reads setup -0.052 ns at the slow corner with the kit's
Liberty and hold +0.056 ns at the fast corner. The fix stage buffered 53
drivers and left 2 markers, both that short, and 0 antenna nets.

check-skew on R15c's fix-stage netlist: PASS, 0.632 / 0.485 / 0.323 ns
(slow / typical / fast), earliest u_quad1 at 6.080 ns, latest
scan_lockup_4 at 6.712 ns (slow).

A partial sign-off run on R15c's fix-stage database (``--only
timing,routing,lvs``, runs/r15c_fix_ajka_agc_signoff.txt) passes slack
(hold +0.040 ns), electrical, clocks, corners, parasitics, sdc,
constrained and exceptions; routing and lvs report the one short, VSS to
u_track_regs1/_0173_ at 1313.76, 1326.78 um. No whole run has judged
R15c's database: drc, levels, the bench and gate-level checks, IR and
power are R15b's (a whole run of R15b's fix-stage database was still in
drc when this was written).

.. list-table:: Table 6. The three R15 databases at sign-off
   :header-rows: 1

   * - Check
     - R15b repair round (run stopped in drc)
     - R15b fix stage (partial)
     - R15c fix stage (partial)
   * - slack
     - met
     - met
     - met
   * - electrical
     - 3 capacitance, 2 slew pins
     - pass
     - pass
   * - clocks
     - lockup latch slew 0.160 ns
     - pass
     - pass
   * - routing, lvs
     - 1 short
     - 1 short
     - 1 short
   * - check-skew (slow)
     - 0.608 ns, pass
     - 0.784 ns, fail
     - 0.632 ns, pass

Whole sign-off run of R15b's fix-stage database
-----------------------------------------------

``signoff run signoff/ajka_agc.toml -j 8 --record`` under
build/signoff/ajka_agc, beside the partition's run R15q, took 30 minutes
of drc and gave SIGNOFF FAIL with 26 checks passed
(runs/r15b_fix_ajka_agc_signoff_whole.txt): slack, drc (0), levels, goals,
ir, power, gatesim, equiv, rtl, bench, coverage, mutants, crossings and
the rest. electrical and clocks failed only on their pending rows, under
which nothing failed any more (the rows were removed while the run was
going, and the run had read the file at its start); routing and lvs are
open on the one short. It wrote runs/signoff.csv.

``make ir-maps`` drew runs/ir/*.png from this run and R15q:

::

   ajka_agc   VDD        5.03    0.419     0.64  wire10024
   ajka_agc   VSS        4.87    0.406     0.64  input9192
   agc_quad   VDD        1.79    0.149     0.96  clkbuf_4_12__f_g_track[2].u_track/clk_q2
   agc_quad   VSS        1.79    0.149     0.96  g_track[1].u_window/sram_input_12712520
   VDD       0.149 (0.187)     0.419 (0.524)     0.569 (0.711)
   VSS       0.149 (0.186)     0.406 (0.507)     0.555 (0.694)
   limit     0.960 (1.200)     0.640 (0.800)     1.600 (2.000)

The top's drop is within its 0.64 % but larger than R14a's 0.152 % and
0.167 %, at the same worst instance on VDD (wire10024); the run states a
power of 371.0 mW. Why the two runs differ was not looked into.
