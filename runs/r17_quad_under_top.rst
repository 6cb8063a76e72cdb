.. ============================================================================
.. r17_quad_under_top.rst  agc_quad repaired under the top's TopMetal1
.. ============================================================================

R17 agc_quad repaired under the top's TopMetal1 pairs
=====================================================

check-quad-tm1-cover found in R16 that agc_quad, signed off bare at
+0.095 ns of setup, misses by 0.004 ns at the slow corner once the top's
TopMetal1 pairs lie over it (u_bist_collar/expect_data into bist_fail[0]).
The partition's flow had extracted with nothing above it. R17 puts the
pairs into the partition's extractions and reruns its back end from the
routing stage, which is unchanged. Every stage ran at 8 threads.

Shared pair rule
----------------

The rule that places the top's pairs in the partition's free TopMetal1
spans moved from the top's grid stage into a file that both levels read
(top_pair_columns). On R11's partition database it gives the same 62
columns, edge for edge, as the straps that R16's top drew over each
partition. check-quad-tm1-cover now compares the two on every run and
fails on any difference; its self-test gives it a rule with another
clearance, which fails.

Each extraction of the routing and repair stages writes two SPEF files,
one with the pairs added to the block for that extraction alone and one
bare. Setup is worse under the pairs and hold is worse bare, so the repair
reads the first at the slow corner and the second at the fast corner. The
finishing stage extracts under the pairs, so the views and the flat checks
see the partition as the top places it.

Attempts
--------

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

Neither attempt was adopted. Both missed further under the pairs than
R11's partition, whose sign-off run (R15q) and views the signed-off top
R16 stand on, so the partition's flow and build went back to R11's. The
cause that both attempts show is in the repair itself: repair_design
buffers the collar's long comparator nets with X1 buffers sized before
the nets are routed, and no later round on extracted wires upsizes them.
The next attempt is a fix stage on the routed partition, as the top has:
drivers whose slew at the slow corner, read under the pairs with
sign-off's scaling, exceeds about 1 ns get a stronger cell in place, and
only their nets are routed again. quad_tm1_cover stays listed with R11's
figure.
