.. ============================================================================
.. r14_top_signoff.rst  The top through its ECO rounds and a whole sign-off run
.. ============================================================================

R14 The top through its ECO rounds and sign-off
===============================================

R13 left the top detail-routed on the frozen outline, with its functional
ECO round stopped: it read setup -0.637 ns on the extracted top, its repair
added 842 buffers on 2,191 nets, and its detailed route did not converge.
R14 finds the causes in the reports and logs of R13 and of its own
attempts, fixes each in the flow, and takes the top through both ECO rounds,
fill, GDS and whole sign-off runs. The partition is R11's (SIGNOFF PASS) and
is not rebuilt. Every stage below ran at 8 threads.

Causes found in R13
-------------------

**Partition views of the wrong stage.** The top's tree and routing stages
timed the partitions by views written from the partition's post-tree
database, while the ECO rounds and sign-off read the routed and extracted
views. Compared input by input (a scratch script over both Liberty files),
the post-tree views read input setup up to 0.96 ns more lenient (adc_data,
ls_sel, cfg_*) and input pins up to 0.08 pF lighter, so the early stages met
timing that the extracted top missed. The partition is frozen, so the top
now reads its routed views from the tree stage on.

**clk_cfg 0.5 ns early.** The tree stage delayed the clk_cfg register tree
to the partitions' mean before the partition branch delay and the leaf
balance raised clk_core by about 0.5 ns. clk_cfg is now delayed at its root
after that balance, to the mean of the top's clk_core registers. A first
try that brought every clk_cfg leaf into the clk_core window instead took
2,011 delay buffers and overshot by up to 0.5 ns; it was stopped at the
tree stage.

**Budget reference chosen before the balance.** The budgets' reference
register (the one nearest the mean clock arrival, chosen by sign-off's SDC
helper when the SDC is read) was chosen before the balance, which then moved
it 0.41 ns past the mean, and the tree stage repaired adc_valid against a
budget tighter than sign-off's. The clocks are now propagated first and the
SDC is read with the built trees only after the balance.

**Electrical repair out of step.** The functional ECO round capped every
pin at 0.25 pF, which held wires on sg13g2_buf_8 and larger (limits 2.4 pF
and up) to 0.19 pF; that, not the 112 Liberty misses, made its 842 buffers.
The cap is gone, every stage now repairs design rules with the same 25%
margins, and the routing stage repairs them once more after the boundary
diodes, which had raised the partitions' det_data nets to a fanout of 10.

**u_quad0's clock-pin slew.** The tree builder hung u_quad0 and u_quad1 on
one buffer 1.56 mm from u_quad0's pin. Each partition clock pin now has a
sg13g2_buf_8 of its own straight above it.

Attempt R14a: the flow of commit eaf028c
----------------------------------------

.. list-table:: Table 1. Stages of R14a (flow of commit eaf028c)
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 1,859 repair buffers on 614 nets (25% margins); setup met with ideal
       clocks
   * - Clock tree
     - clk_core slow: top 6.053 to 6.271 ns, SRAMs 6.043 to 6.116 ns,
       partition registers 5.973 to 6.072 ns; clk_cfg 5.909 to 6.879 ns
       (mean 6.232); setup -0.260 ns (adc_valid, at the placement estimate),
       hold met
   * - Routing stage
     - 83 cells added by the repair after 1,261 boundary diodes; global
       route 0 overflow; setup met and hold +0.115 / +0.035 ns (slow /
       fast) after one round
   * - Detailed route
     - 3 passes in 39 minutes, 0 router violations, 1 antenna net
   * - ECO, shift
     - 51 cells added or resized, 102 nets routed again; 0 violations
   * - ECO, functional
     - read setup -0.427 ns; 181 cells added or resized, 237 nets routed
       again in 22 minutes; 0 violations, 0 antenna nets (R13: 1,077 cells,
       stopped at 10,318 violations)
   * - Fill, GDS
     - 6_final, final.gds

At the routing stage adc_valid has +0.19 ns: its 0.46 ns wire at the
placement estimate is 0.08 ns once routed globally.

Sign-off of R14a
~~~~~~~~~~~~~~~~

``signoff run signoff/ajka_agc.toml -j 8 --out build/signoff_r14_top``,
verdict ``SIGNOFF FAIL`` (22 checks passed). Its verdict lines are in
runs/r14a_ajka_agc_signoff.txt. The lines that did not pass:

::

   FAIL  equiv        fail pending/macros: nothing fails under the pending row ajka_agc:equiv:macros
   OPEN  electrical   capacitance/*/slow: 13 pins over; worst u_track_regs3/cfg_ta[4]$_SDFF_PN1_/Q 379 fF (at most 300)
   OPEN  slack        setup/func/slow: -0.41791 ns, u_capture/bist_dout_raw[33]$_DFF_P_/Q to
                      u_regfile/axi_rdata[1]$_DFFE_PN0P_/D; 9 of 7142 endpoints miss, by 1.712 ns in all
   FAIL  crossings    unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous)
                      to u_quad0.scan_in[7] (clk_core)
   FAIL  rtl          fail pending/macros: nothing fails under the pending row ajka_agc:rtl:macros
   FAIL  ir           fail pending/*: nothing fails under the pending row ajka_agc:ir:*
   ERROR lvs          inside/agc_quad: nothing shows that this macro is clean: give its SPICE as
                      netlist, or give its gds and sign that off first
   FAIL  levels       agc_quad: no run of its own has judged this GDS
   FAIL  record       core_area_um2, die_area_um2, excepted_endpoints, power_mw and two more
                      differ from runs/signoff.csv, written by R10 on the old outline

Every other check that had finished passed: lock, design, size, structure,
placement, antenna, grid, bench, parasitics, corners, coverage, clocks,
constrained, exceptions, sdc, macros, power, gatesim, routing, mutants,
drc (0 violations, 7,717 s, density not checked) and goals. The static drop
is 0.167 % (2.0 mV), power 46.9 mW at test=virus (the partitions count by
their Liberty only, as the run notes).

- equiv, rtl and ir now pass, so their pending rows are removed.
- lvs and levels look for the partition's own sign-off run beside the
  top's, under ``build/signoff``; this run's ``--out`` put it elsewhere.
  The partition's run of R11 stands in ``build/signoff/agc_quad``, so the
  next top run goes to ``build/signoff/ajka_agc``.
- record compares with runs/signoff.csv, last written by R10 on the old
  outline; the next whole run renews it with ``--record``.
- The eight crossings are the scan inputs, which the top wires straight to
  u_quad0's scan_in pins since the scan order of R11. They are listed now
  (scheme other, func and bist): scan_en is held low in those modes, so the
  partition's scan multiplexers, which its view does not show, deselect
  the pins. ``signoff run --only crossings`` then passes 9 of 9.

Sign-off against the flow's extraction
--------------------------------------

check-flat-timing had read that path at -0.036 ns on the flow's own
extraction of the final database. The two extractions use the same rules, and sign-off's SPEF
carries ``*C_UNIT 1.12 PF`` at the slow corner and ``0.88 PF`` at the fast
one. Timed in one scratch session on sign-off's slow SPEF, the path reads
-0.418 ns with the platform's Liberty (which sign-off reads) and -0.533 ns
with the kit's (which the flow reads; the two standard-cell files are
revisions 0.1.3 and 0.1.4 and differ in about 1,800 table rows, which was
not looked into further). The weak drivers make the path
sensitive to load:

::

   u_capture/bist_dout_raw[33]$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.264 pF  1.497 ns
   u_capture/_0651_/X (sg13g2_mux4_1)                          0.250 pF  1.847 ns

The changes after R14a, committed with this record:

- extract.tcl writes a copy of each extraction for the slow and fast
  corners, scaled by the SPEF's capacitance unit as sign-off scales it,
  and the ECO rounds read them.
- The functional round gives every X1 logic cell or flop whose net spans
  more than 750 um a sg13g2_buf_8 beside it, and every partition output
  whose net spans more than 500 um and has less than 0.5 ns of setup slack
  a sg13g2_buf_8 just outside the partition's edge. Repair had tried to
  buffer the first kind and failed on each (RSZ-0075, 69 times). Given to
  all 199 partition outputs over 500 um, the buffers crowded the row above
  the partitions and the round's detailed route stood at 4,216 violations
  after six iterations, so it was stopped and the slack condition added.
- check-flat-timing and check-skew read both levels' SPEF scaled the same
  way per corner, and fail a file without the nominal unit line (seen to
  fail in check-flat-selftest, which passes).

On R14a's final netlist, check-flat-timing with the scaled SPEF reads
setup -0.533 ns (slow) and hold -0.052 ns (fast, pt_in_data into
u_pt_stage1), and also hold misses of up to 0.012 ns inside each partition
at the fast corner (slicer registers into the window SRAMs' A_DIN), which
the partition's own sign-off (R11, +0.014 ns, platform Liberty) does not
show. The partition is frozen, so those stay listed.

Own checks on R14a
------------------

.. list-table:: Table 2. Own checks on the final netlist of R14a
   :header-rows: 1

   * - Check
     - Result
   * - check-quad-clock-slew
     - PASS, worst 0.024 ns at the fast corner (limit 0.25); R13 0.278 ns
   * - check-scan-top
     - PASS, 8 chains of 1,607 to 1,620 flops, 5,116 shift cycles
   * - check-final-floorplan
     - PASS at both levels
   * - check-mbist-gates
     - PASS: March C- on all 18 SRAMs through the TAP, 5,120 cycles on each
       two-port macro, 8,735 cycles in the run, no fail flag
   * - check-virus-power
     - PASS: agc_quad 83.920 mW (virus) against 79.203 mW (sustained),
       ajka_agc 53.014 against 23.080 mW, cycles 1,000 to 3,000 of each run
   * - check-skew (nominal SPEF)
     - FAIL at slow: spread 0.940 ns (0.599 typical, 0.372 fast, limit
       0.7); without the lockup latches 0.708 ns
   * - check-flat-timing (nominal SPEF)
     - FAIL: setup -0.036 ns (slow), hold -0.013 ns (fast, pt_in_data)

Both rows marked nominal ran before the checks read the SPEF scaled per
corner. check-skew counts the seven scan lockup latches (sg13g2_dllrq_1), whose
GATE_N edge arrives at 6.47 to 6.63 ns (slow); the tree stage leaves them
out of its balance, because they pass data only in shift mode. Without
them the spread runs from 5.691 ns (u_quad2) to 6.399 ns (u_capture's word
registers). The specification's 0.3 ns for a partition's spread is 0.36 ns
in the frozen partition, and the top's registers spread by 0.34 ns once
extracted against 0.22 ns at the tree stage's estimate.

IR maps and hot spots
---------------------

``make ir-maps IR_RUNS=build/signoff_r14a``, with that folder holding links
to R14a's top run and R11's partition run, drew runs/ir/*.png:

::

   ajka_agc   VDD        1.82    0.152     0.64  wire10024
   ajka_agc   VSS        2.00    0.167     0.64  hold12541
   agc_quad   VDD        1.79    0.149     0.96  clkbuf_4_12__f_g_track[2].u_track/clk_q2
   agc_quad   VSS        1.79    0.149     0.96  g_track[1].u_window/sram_input_12712520
   VDD       0.149 (0.187)     0.152 (0.190)     0.301 (0.377)
   VSS       0.149 (0.186)     0.167 (0.209)     0.316 (0.395)
   limit     0.960 (1.200)     0.640 (0.800)     1.600 (2.000)

The top's worst drop lies in the west margin, 200 to 300 um above the south
edge, among the pass-through stages' hold buffers and leaf delay buffers
(R13 put 254 hold and 192 leaf delay buffers there), farthest from the taps
at x 781.72 and 831.72 um. Nothing was added there in R14: at 0.167 % the
margin is within the top's 0.64 %. The partition's worst points are a clock
buffer of track 2 and an SRAM input buffer of track 1, at 0.149 % (R11).

Attempt R14c
------------

R14c reruns both ECO rounds with these changes (the shift round's code is
unchanged, but it reads the scaled extraction). The shift round added 65
cells and routed clean. The functional round read setup -1.014 ns on the
scaled extraction of the shift round's database (before any repair of
this round; R14a's round had upsized the same path's wire buffers), added
181 of the new buffers (173 on X1 drivers, 8 on partition outputs of
u_quad3, det_data and cap_raw) and 430 cells in all, and its setup repair
stopped at -0.238 ns on u_regfile/axi_rdata[1] (RSZ-0062). Its detailed
route of 634 nets went from 17,180 violations to 20 in 25 iterations, to
14 after 39, and stood at 14 for six more iterations (40 minutes); it was
stopped there, as not converging, after 2 h 20 min. The places of the 14
violations were not read: the router writes its report only at its end.
R14c therefore has no final database and no sign-off run, and R14a's
database and GDS remain in the build.

The round's setup repair already stopped at -0.238 ns on the scaled
extraction with the kit's Liberty, on the same readback path, so the
buffers alone do not close it. What the next attempt needs, from these
figures:

- the remaining readback miss: its capture register, u_regfile/axi_rdata,
  has only the AXI read-data ports downstream (7.3 ns of a 14.54 ns
  period), so a later clock leaf for those 32 registers alone would move
  the slack without taking it from another path; or a second pipeline
  stage in the readback, which is an RTL change and needs a reason from a
  report, as this one would be;
- the detailed route of the round: the 14 violations must be located
  (a scratch session on the round's database with check_drc) before the
  round's buffers are placed again;
- a final scripted ECO stage on the routed database, reading sign-off's
  parasitics, for the last misses.
