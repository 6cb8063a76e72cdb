.. ============================================================================
.. r16_top_grid_stacks.rst  Narrow grid via stacks and the top rebuilt
.. ============================================================================

R16 Narrow grid via stacks, the top rebuilt from its grid
=========================================================

Every routed top up to R15 ended with one router short under a TopMetal1
strap of the strip north of u_quad1 (R15b: VDD to net1517 at 1332.96,
1338.12 um; R15c: VSS to u_track_regs1/_0173_ at 1313.76, 1326.78 um).
R16 cures it in the grid stage and rebuilds the top from there. The
partition is R11's (SIGNOFF PASS in R15q), not rebuilt. Every stage ran at
8 threads.

Cause and fix
-------------

The top grid joins every Metal1 rail to each TopMetal1 strap of its net
that crosses it. pdngen drew each join as one stack of Via1 to TopVia1
across the whole strap width, 11.36 um of Metal2 to Metal5 under an
11.74 um strap, on every other row:

::

   VSS via1_2_11740_440_1_28_410_410  1310.35 1326.56 1321.71 1327.00
   VSS via2_3_11740_440_1_28_410_410  1310.35 1326.64 1321.71 1326.93
   VSS via3_4_11740_440_1_28_410_410  1310.35 1326.64 1321.71 1326.93
   VSS via4_5_11740_440_1_28_410_410  1310.35 1326.64 1321.71 1326.93

A net with pins in two rows under such a strap had no vertical track
across it, and R15's rerouting rounds only moved the short. The grid
stage now gives each join at most ten cut columns (``add_pdn_connect
-max_columns 10``), centred under the strap, so that Via1 to Via4 take
4.0 um and Metal2 and Metal4 stay open beside them:

::

   VSS via1_2_11740_440_1_4_410_410   1315.27 1326.56 1316.79 1327.00   (trial with 4 columns)

A stack is then 8.4 ohm where a full one was 2.7 to 6.4 ohm, by strap
width. In R15b's sign-off IR run the largest current through one rail
stack was 0.06 mA (west margin, beside the worst drop), so the change adds
about 0.15 mV there. The grid stage logged no PDN warning. The flow's
placement estimate read 4.08 mV (0.34 %) on VDD and 3.62 mV (0.30 %) on
VSS, against 4.16 and 4.24 mV with the full stacks (R12).

Back end
--------

.. list-table:: Table 1. Stages of R16
   :header-rows: 1

   * - Stage
     - Result
   * - Tree
     - after repair: slow setup -0.230 ns, hold met at both corners
   * - Global route
     - no overflow; after repair setup met, hold +0.096 ns (slow) and
       +0.030 ns (fast)
   * - Detailed route
     - 0 router violations, one antenna net
   * - Shift round
     - 82 cells added or resized, 162 nets routed again, 0 violations
   * - Long-wire buffers
     - 206 sg13g2_buf_8, 412 nets routed again, 0 violations
   * - Repair round
     - read setup -0.469 ns and hold -0.178 ns (slow) on the buffers
       round's extraction; 3 buffers in front of partition clock pins; 217
       cells added or resized, 204 nets routed again, 0 violations. Its
       extraction reads setup met at both corners, hold +0.142 ns (slow)
       and +0.013 ns (fast)
   * - Fix stage
     - 25 drivers of slew or capacitance misses get 26 sg13g2_buf_8, 51
       nets routed again, 0 violations

No stage after the grid left a router violation, where every top up to
R15 kept one short under a strap.

Flat timing on sign-off's Liberty
---------------------------------

check-flat-timing read the kit's standard-cell Liberty (revision 0.1.4),
on which the flow maps and repairs. Sign-off reads the platform's
(revision 0.1.3), as its timing sessions show:

::

   set ::so::libs [list ".../platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" ...

The two differ on some cells by enough to fail paths that sign-off passes
(R15b: setup -0.030 ns inside each partition on a path that the
partition's own sign-off passes at +0.095 ns). check-flat-timing now reads
the Liberty that sign-off reads, so that it judges the hierarchy with the
same cell models, and check-flat-timing-kit keeps the sessions on the
kit's revision as a listed miss. On R15c's final netlists the new form
passed all six sessions (setup met, hold +0.014 ns at fast), while the
kit form failed five (hold -0.012 ns at fast, setup -0.062 ns in bist at
slow). A self-test case now shows the check failing on a folder without
the Liberty.

The partition under the top's straps
------------------------------------

A new check, check-quad-tm1-cover, extracts agc_quad's routed database
twice by its finishing step's method, once bare and once with the top's
TopMetal1 supply shapes over it added as VDD and VSS wires, and times both
in every mode at both corners. The four partitions see the same 62
straps, 56.9 % of the partition's area. On R16:

::

   tm1: mode   corner       bare   straps   change ...  hold bare  straps
   tm1: func   slow        0.095   -0.004   -0.099       0.178    0.175
   tm1: func   fast        0.725    0.715   -0.010       0.014    0.019
   tm1: bist   slow        0.095   -0.004   -0.099       0.178    0.175
   check-quad-tm1-cover: FAIL: negative slack with the straps: func slow setup -0.0044 ns; bist slow setup -0.0044 ns

The path is u_bist_collar/expect_data into bist_fail[0], on which X1
buffers of the partition's repair drive 0.19 and 0.30 pF with slews of
1.2 and 1.9 ns at the slow corner. The straps add 1.3 to 5.2 % to those
nets, and the slow slews turn that into 0.1 ns. The partition's flow
extracts with nothing above it, so its repair never saw the straps. The
fix belongs in the partition's back end (its repair reading an extraction
with the straps, or no X1 repair buffer on long wires), which means the
partition's back end, its sign-off run and the top again. It is listed as
quad_tm1_cover.

Sign-off
--------

The whole sign-off run of R16's database, with the partition's run R15q
beside it, passed every check (verdict lines in r16_ajka_agc_signoff.txt):

::

   PASS  routing      6 of 6 items passed, 313 s
   PASS  ir           2 of 2 items passed, 322 s
   PASS  lvs          11 of 11 items passed, 459 s
   PASS  drc          3 of 3 items passed, 1763 s
   SIGNOFF PASS ajka_agc: 30 passed; not applicable: frozen, rebuilt, faults, record

Its IR run read 5.16 mV (0.430 %) on VDD and 5.21 mV (0.434 %) on VSS,
both in the west margin near clock loads (hold12488, clkload9), against
5.03 and 4.87 mV for R15b with full-width stacks. The largest current from
a Metal1 node into Via1 in its current file was 0.18 mA, also in the west
margin. The sign-off command has no electromigration check, and none was
run.

.. list-table:: Table 2. Top and own checks, R15b against R16
   :header-rows: 1

   * - Figure
     - R15b (fix stage)
     - R16
   * - Router violations after the last stage
     - 1 short
     - 0
   * - Sign-off verdict of ajka_agc
     - FAIL (routing, lvs)
     - PASS, 30 checks
   * - Setup / hold at sign-off, every mode and corner
     - met / met
     - met / met
   * - Top IR drop, VDD / VSS
     - 0.419 / 0.406 %
     - 0.430 / 0.434 %
   * - check-flat-timing
     - FAIL on the kit's Liberty
     - PASS on sign-off's Liberty (hold +0.008 ns at fast)
   * - check-flat-timing-kit
     - (as above)
     - FAIL, setup -0.030 ns, hold -0.040 ns
   * - check-skew, slow / typical / fast
     - 0.784 ns at slow (FAIL)
     - 0.547 / 0.394 / 0.238 ns
   * - check-quad-clock-slew
     - PASS
     - PASS, at most 0.025 ns
   * - check-scan-top
     - PASS
     - PASS, 8 chains, 5,116 shift cycles
   * - check-mbist-gates
     - PASS
     - PASS, 18 SRAMs
   * - check-virus-power, top virus / sustained
     - 53.2 / 23.2 mW
     - 52.4 / 22.5 mW
   * - check-quad-tm1-cover
     - not written
     - FAIL, -0.004 ns

Mutant survivors
----------------

The run's mutants check passed its draws (26 of 30 and 18 of 20 at the
top) with six survivors, and the partition's run R15q with three. One of
them, START accepted in the cycle that writes the last capture word
(agc_capture, start_seen stuck at 1), was then caught by a new check in
test=capture (27 of 30 in a mutants run of the top's own). The others
differ at no port of the top with fault-free memories, so no bench run can
see them:

- The TAP's fail_held load condition inverted, and the partition's BIST
  collar gate enable stuck at 0, show only with a failing memory.
  make test-mbist-fault, which forces stuck read bits, fails on each of
  them (checked on mutated copies of the RTL); it is not a sign-off bench.
- scan_en or test_mode stuck at 0 in a clock gate's test enable: every
  bench run holds both at 0, as the functional and BIST modes do.
- The window SRAM's port A BIST clock inverted: March C- still reads each
  word back as written, so no compare fails with good memories.
- v_m2 of a track without its reset, and the capture SRAM's functional
  read enable stuck at 1: each changes registers or SRAM reads that no
  output uses before a new valid sample or a new address reloads them.
