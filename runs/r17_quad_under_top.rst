.. ============================================================================
.. r17_quad_under_top.rst  agc_quad repaired under the top's TopMetal1
.. ============================================================================

R17 agc_quad repaired under the top's TopMetal1 pairs
=====================================================

check-quad-tm1-cover found in R16 that agc_quad, signed off bare at
+0.095 ns of setup, misses by 0.004 ns at the slow corner once the top's
TopMetal1 pairs lie over it (u_bist_collar/expect_data into bist_fail[0]).
The partition's flow extracts with nothing above it. R17 made three
attempts, each rerunning the partition's back end from its routing stage,
whose routing stays R11's. The first two put the pairs into the
partition's extractions and missed further. The third, a repair round
that upsizes slow drivers, closed the partition, but the top rebuilt on
it did not close in one pass (R18), so none is adopted yet. Every stage
ran at 8 threads.

Pairs in the partition's extractions (R17a, R17b)
-------------------------------------------------

The rule that places the top's pairs in the partition's free TopMetal1
spans was moved from the top's grid stage into a file that both levels read
(top_pair_columns). On R11's partition database it gave the same 62
columns, edge for edge, as the straps that R16's top drew over each
partition. check-quad-tm1-cover compared the two on every run and failed
on any difference, and failed on a rule with another clearance. The shared
rule file and that comparison went out with the change.

Each extraction of the routing and repair stages wrote two SPEF files,
one with the pairs added to the block for that extraction alone and one
bare. Setup is worse under the pairs and hold is worse bare, so the repair
read the first at the slow corner and the second at the fast corner. The
finishing stage extracted under the pairs, so that the views and the flat
checks would see the partition as the top places it.

R17a put the pairs into the extractions as above and reran the
partition's back end from the routing stage, whose routing came out as
before. Its repair rounds read setup at the slow corner under the pairs,
with the capacitance of the nominal extraction. They ended at +0.186 ns
of setup (slow) and +0.013 ns of hold (fast) in their own session, and
check-quad-tm1-cover read the result at sign-off's scaling and derates:

::

   tm1: mode   corner       bare   straps   change ...  hold bare  straps
   tm1: func   slow        0.026   -0.023   -0.050       0.178    0.175
   tm1: func   fast        0.706    0.700   -0.006       0.008    0.011
   check-quad-tm1-cover: FAIL: negative slack with the straps: func slow setup -0.0232 ns; bist slow setup -0.0232 ns

The same collar path failed, now through new repair buffers of the same
kind:

::

   fanout13950/X (sg13g2_buf_1)      0.197 pF   slew 1.240   0.960 ns
   u_bist_collar/_206_/Y (a221oi_1)  0.071 pF   slew 1.430   1.282 ns
   wire13971/X (sg13g2_buf_1)        0.274 pF   slew 1.723   1.260 ns
   slack -0.023 ns

R17b also gave the repair rounds sign-off's capacitance scaling (1.12 at
the slow corner, 0.88 at the fast one) through scaled copies of both SPEF
files. The rounds then read the collar path at -0.318 ns before repair and
-0.154 ns after the second round. repair_timing resized or moved other
cells, but left the X1 buffers that repair_design had put on the path's
two long nets (wire13936, sg13g2_buf_1 on 0.268 pF, slew 1.68 ns). The
check read:

::

   tm1: func   slow        0.062   -0.029   -0.092       0.179    0.176
   tm1: func   fast        0.734    0.727   -0.007       0.043    0.044
   check-quad-tm1-cover: FAIL: negative slack with the straps: func slow setup -0.0294 ns; bist slow setup -0.0294 ns

.. list-table:: Table 1. Partition setup and hold at sign-off's corners
   :header-rows: 1

   * - Partition
     - Setup, bare (slow)
     - Setup, under the pairs (slow)
     - Hold, bare (fast)
   * - R11 (signed off, R15q)
     - +0.095 ns
     - -0.004 ns
     - +0.014 ns
   * - R17a (pairs in the extractions)
     - +0.026 ns
     - -0.023 ns
     - +0.008 ns
   * - R17b (and sign-off's scaling in the repair)
     - +0.062 ns
     - -0.029 ns
     - +0.043 ns

Slew round (R17c)
-----------------

Neither attempt was adopted: both missed further under the pairs than
R11's partition. The cause that both show is in the repair itself:
repair_design buffers the collar's long comparator nets with X1 buffers
sized before the nets are routed, and no later round on extracted wires
upsizes them.

R17c therefore keeps the partition's extraction as it was (bare) and adds
a third round after the two repair rounds of R11, on their routed
database: every driver whose slew exceeds 0.9 ns (either corner, nominal
extraction) gets a fourfold cell of its kind where one exists, else a
twofold one, in place; hold is then repaired, and only the touched nets are
routed again. In a scratch run on R11's repaired database the round
upsized 131 drivers and routed 99 nets again with no router violation.
Without the hold repair it left hold at -0.074 ns (slow) and -0.041 ns
(fast); with it, +0.057 and +0.019 ns. check-quad-tm1-cover on that
partition:

::

   tm1: func   slow        0.137    0.076   -0.061       0.178    0.176
   tm1: func   fast        0.725    0.715   -0.010       0.005    0.009
   tm1: bist   fast        0.725    0.715   -0.010       0.025    0.034
   check-quad-tm1-cover: PASS, 12 of 12 sessions, no negative slack with the straps

Commit 03b476b ran this round as the third of the partition's repair
rounds (5_eco.tcl, step slew). Rebuilt by make from R11's routing stage,
the first two rounds gave R11's lines exactly, and the third the scratch
run's. The whole sign-off run of the result passed (verdict lines in
r17c_agc_quad_signoff.txt):

::

   PASS  slack        63 of 63 items passed, 236 s
   PASS  drc          3 of 3 items passed, 734 s
   SIGNOFF PASS agc_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.13681 hold_slack_ns=0.004644 ...

.. list-table:: Table 2. agc_quad at sign-off and under the top's pairs
   :header-rows: 1

   * - Partition
     - Setup, bare (slow)
     - Setup, under the pairs (slow)
     - Hold, bare (fast)
     - Cell area
   * - R11 (R15q)
     - +0.095 ns
     - -0.004 ns
     - +0.014 ns
     - 521,916 um2
   * - R17c
     - +0.137 ns
     - +0.076 ns
     - +0.005 ns
     - 522,632 um2

Hold at the fast corner fell from +0.014 to +0.005 ns: the hold repair
after the upsizing works to its 0.02 ns margin on the flow's own timing,
which reads hold about 0.015 ns better than sign-off does. It is met, with
less room than before. The partition's views and LEF changed with the
round, so the top was rebuilt on them from its floorplan (run R18).

The top on R17c's partition (R18)
---------------------------------

R18 ran the top's flow of R16, unchanged, on R17c's views, LEF and GDS.
Global routing had no overflow and no stage left a router violation, but
the repair round did not close timing. Its extraction read:

::

   extract: 6_eco slow setup WNS -0.311
   extract: 6_eco fast hold WNS -0.061

check-flat-timing on R18's final netlists (func only) named the paths:

::

   flat: func slow: setup   -0.382 ns  u_regfile/cap_read_word[2]$_SDFFE_PN0P_/Q -> u_quad0/ls_data[3]$_DFF_PN0_/D
   flat: func slow: setup violations by level: top 6, top->u_quad0 4, top->u_quad1 4
   flat: func fast: hold    -0.013 ns  u_capture/word_det[8]$_DFF_P_/Q -> u_capture/u_sram_det/u_macro/A_DIN[8]

These are the capture readback into the partitions' lane-select registers,
the path that bound the top in R14, and the capture SRAM's data input. The
top's clk_core registers also arrived later than in R16 (6.451 to
7.010 ns at the slow corner before the repair round's alignment, against
6.224 to 6.708 ns). A comparison of the two partitions' slow views
afterwards found the largest change at adc_valid: R17c's round upsized
the partition's adc_valid fanout, so its view asks the top for 0.69 ns
more hold there (2.176 against 1.489 ns in the first table entry) and
0.79 ns less setup (-0.499 against +0.289 ns). Every other timing arc
moved by under 0.05 ns in its first table entry. The top's adc_valid tree feeds all four
partitions, and the repair round's hold buffers on it and the moved
clock arrivals are the likely link to the readback misses, which was not
traced further. R18 was not signed off, and the next attempt should keep
the slew round off the nets of the partition's ports.


Outcome
-------

The flow and the build went back to R11's partition and R16's top, which
are signed off together (R15q and R16). R17c's round stays in the history
of the repository (commit 03b476b), and quad_tm1_cover stays listed with
R11's -0.004 ns. Closing it needs R17c's partition and a top closed on its
views, starting from the readback path above.

