.. ============================================================================
.. r19_quad_port_paths.rst  Slew round kept off the partition's port paths
.. ============================================================================

R19 Slew Round Kept off agc_quad's Port Paths
=============================================

R19 is the fourth attempt at the partition's setup under the top's
TopMetal1 pairs (check-quad-tm1-cover, -0.004 ns with R11's partition). It
repeats R17c's slew round, which upsizes every driver with a slew above
0.9 ns and then repairs hold, but leaves the cells on the partition's port
paths at their size. R18 had shown that R17c's round changed the
partition's views at its ports: the fanout of adc_valid, upsized, asked the
top for 0.69 ns more hold at that pin, and the top rebuilt on those views
missed setup and hold into the partitions.

The flow change is on branch ``r19-slew-round`` and is not in the released
flow. Every stage ran at 8 threads.

Change
------

The slew round first collects the cells on port paths from the database:
the combinational cones from every data input (clk_core aside) up to and
including the first registers and macros, the cones into every output from
the last registers and macros, and every cell that loads a net of an output
cone. A listed driver in that set keeps its cell.

::

   eco: 5876 cells on port paths (5706 from inputs, 170 more into outputs)
   eco: 816 pins above 0.9 ns listed
   eco: 78 drivers with slews above 0.9 ns upsized
   eco: repaired: slow setup WNS 0.249 TNS 0.00, slow hold WNS 0.057 TNS 0.00, fast setup WNS 0.705 TNS 0.00, fast hold WNS 0.017 TNS 0.00

R17c had upsized 131 drivers, so 53 of them were on port paths. The round
started from R11's second repair round, which the released flow rebuilds
byte for byte.

Partition
---------

The partition passes check-quad-tm1-cover and its whole sign-off run. Its
views differ from R11's by at most 0.031 ns at any port, against 0.214 ns
at adc_valid in R17c, as Table 1 shows.

.. list-table:: Table 1. agc_quad with R11's flow, R17c's and R19's
   :header-rows: 1

   * - Figure
     - R11 (released)
     - R17c
     - R19
   * - Setup under the top's pairs, slow (check-quad-tm1-cover)
     - -0.004 ns
     - +0.076 ns
     - +0.079 ns
   * - Setup bare, slow (check-quad-tm1-cover)
     - +0.095 ns
     - +0.137 ns
     - +0.140 ns
   * - Sign-off setup / hold (whole run)
     - +0.095 / +0.014 ns
     - +0.137 / +0.005 ns
     - +0.140 / +0.004 ns
   * - Sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - adc_valid hold requirement, fast view
     - 0.799 ns
     - 1.013 ns
     - 0.799 ns
   * - Largest change at a port against R11's views
     - -
     - 0.214 ns (adc_valid hold, fast)
     - 0.031 ns (scan_in[2] setup, slow)

Top
---

The top was rebuilt on R19's views with R16's flow. The routed
partition's LEF differs from R11's in a few obstruction edges, so every
stage reran from the floorplan (69 minutes). Its repair round ended with
setup met and hold at +0.005 ns (fast), against +0.013 ns in R16, where
R18 had ended at -0.311 ns of setup. The whole sign-off run failed on
slack. Every other check that finished passed (routing and lvs among them),
and the run was stopped in drc to free the machine for the release runs:

::

   fail setup/func/slow_1p08V_125C: -0.059223 ns (at least 0), pt_in_data[93] to u_pt_stage1/out_data[93]$_DFF_P_/D; 5 of 7142 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.12933 ns (at least 0), u_capture/word_det[8]$_DFF_P_/Q to u_capture/u_sram_det/u_macro/A_DIN[8]; 1 of 7115 endpoints miss

Both misses are in the top's own logic. The hold miss comes from the fix
stage, which put a sg13g2_buf_8 (fix_buffer_1213435) between two X1
buffers on the capture SRAM's data input, to mend a slew or capacitance miss that it read
on wires 25 % heavier. The fix stage does not time hold after its buffers,
so nothing caught the 0.13 ns that the faster edge took from the path; in
R16 its 26 buffers broke no hold. The setup miss is on the pass-through's
first stage, which is clocked through a chain of delay buffers ahead of the
stage's clock gate; it was not analysed further. check-flat-timing
read the same hold miss (-0.131 ns) and no setup miss. check-skew
(0.645 / 0.449 / 0.262 ns), check-quad-clock-slew and check-quad-tm1-cover
passed on the new top.

A fourth functional repair round, run by hand on the fix stage's
extraction (6_eco.tcl with the repair step, from 6_fix to 6_4_eco), read
the fix buffer's hold miss there too and then missed further:

::

   extract: 6_fix fast hold WNS -0.178
   eco: 6_4_eco: routed: slow setup WNS -0.051 TNS -0.05, slow hold WNS -0.214 TNS -0.21, fast setup WNS 0.000 TNS 0.00, fast hold WNS -0.178 TNS -0.21
   eco: 6_4_eco: clk_core: 3 buffers in front of partition clock pins
   extract: 6_4_eco slow setup WNS -0.137
   extract: 6_4_eco fast hold WNS -0.009

The round's clock alignment added three buffers in front of the partition
clock pins, and setup fell to -0.137 ns, so the round was not finished to
GDS.

Result
------

The slew round kept off the port paths closes the partition under the
top's pairs without moving its views, which R17c could not. The top built
on it misses by 0.059 ns of setup and 0.131 ns of hold on two of its own
paths, so R19 is not adopted in this release, and quad_tm1_cover stays
listed with R11's figure. The fix stage's missing hold check is a weakness
of the released flow too, although R16's fix stage broke no hold.

Not done
--------

Neither top miss was repaired, and the top's drc did not finish.
check-scan-top, check-mbist-gates, check-virus-power and
check-final-floorplan were not run on R19.
