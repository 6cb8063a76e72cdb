.. ============================================================================
.. r32_diodes.rst  Diodes at every block edge
.. ============================================================================

R32 Diodes at Every Block Edge
==============================

R32 builds both levels with the diodes of the Ajka-AGC Specification,
section 6.5 (the flow of commit ``e7941c7``), from an empty build folder on a new machine, with 8 OpenROAD
threads as every run. It was started at 14:21 UTC on 2026-12-29 by make
targets one level at a time, not by ``make signoff``. Synthesis, placement
and the clock tree of the partition ran before the diode step was written
and are unchanged by it, so their stamps held when the route stage was
run again.

Cause
-----

Release 2.2's merged top GDS passed the kit's antenna deck and sign-off's
antenna check, but a copy of the deck in which a diode or driver protects
a gate only from the metal level that joins it (``make check-antenna``)
finds 23 nets over the limit of 200. The worst twelve are partition
inputs, the worst of all u_quad0's cfg_ctrl[18] at 466 on Metal3. The
partition's abstract carries no antenna values, so the top's check cannot
see the gates behind a partition pin, and release 2.2 put one diode beside
the first load of each input net only, before the route stage's repairs.
Hold and setup repair then put buffers on such nets, and no later stage
gave them a diode. The window SRAMs' inputs had none either.

Change
------

``flow/diodes.tcl`` finds every pin at a block edge that has no diode on
its net within 40 um and adds one on the nearest free site (section 6.5).
The route stages of both levels call it before global routing and again
after their last repair, and every ECO round calls it before legalizing.
In its first trial on the clock-tree database, legalizing the diodes among
the placed cells left them a median 25 um from their gates and 42 um from
their port pins. Held FIRM on the nearest free site among fixed cells
while the rest were legalized, they stood a median 16 um and 17 um off,
and 5 um from SRAM pins.

The first route stage, with the diodes legalized among the cells, was
stopped by hand once its audit listed 1,053 of 1,946 pins without a diode
within 15 to 30 um. The second route stage stopped on a new hold miss of 0.0001 ns
at g_track[0].u_track/q_q2[1], a flop-to-flop path with 6.7 ns of setup
slack that repair_timing left (RSZ-0064) in both repair passes. The stage
now puts one delay cell in front of any pin still below zero after its
last hold repair, and it put one there.

Partition
---------

The partition's stages from its clock tree to its views ran between 15:28
and 17:15. The flow's progress lines:

::

   diodes: agc_quad: 1409 added (port 111, port_load 587, quad_load 0, sram 711)
   route: global route: slow setup WNS -0.676 TNS -15.63, slow hold WNS -0.260 TNS -0.31, fast setup WNS 0.599 TNS 0.00, fast hold WNS -0.146 TNS -1.17
   route: 1 delay cells in front of pins that hold repair left short
   diodes: agc_quad: 13 added (port 10, port_load 3, quad_load 0, sram 0)
   route: global route repaired again: slow setup WNS 0.041 TNS 0.00, slow hold WNS 0.162 TNS 0.00, fast setup WNS 0.630 TNS 0.00, fast hold WNS 0.017 TNS 0.00
   route: router violations 0, antenna nets 0
   route: extracted: slow setup WNS -0.036 TNS -0.04, slow hold WNS 0.001 TNS 0.00, fast setup WNS 0.626 TNS 0.00, fast hold WNS -0.035 TNS -0.10
   eco: repaired: slow setup WNS 0.064 TNS 0.00, slow hold WNS 0.151 TNS 0.00, fast setup WNS 0.688 TNS 0.00, fast hold WNS 0.017 TNS 0.00
   eco: repaired: slow setup WNS 0.100 TNS 0.00, slow hold WNS 0.155 TNS 0.00, fast setup WNS 0.688 TNS 0.00, fast hold WNS 0.020 TNS 0.00
   eco: repaired: slow setup WNS 0.100 TNS 0.00, slow hold WNS 0.156 TNS 0.00, fast setup WNS 0.688 TNS 0.00, fast hold WNS 0.016 TNS 0.00
   diodes: agc_quad: port_load   587 pins with a diode, median 17.2 um, 90% within 28.7 um, farthest 39.7 um
   diodes: agc_quad: sram        716 pins with a diode, median 7.0 um, 90% within 16.5 um, farthest 39.4 um
   diodes: agc_quad: port        631 pins with a diode, median 16.9 um, 90% within 29.0 um, farthest 40.0 um
   diodes: agc_quad: 12 pins without a diode within 40.0 um

The three ECO rounds added 49, 16 and 12 diodes. Eight to ten of each
round's were for the same port pins (scan_in[0], [2], [3] and [6],
bist_addr[6] and [7], cfg_ctrl[52] and [54] among them), whose nearest
free site lay 41 to 50 um off, so each round placed another diode that
did not count. The final partition holds 1,666 diodes (1,422 from the
route stage, 77 from the ECO rounds, 167 from repair_antennas), 9,068 um2.
Its utilization is 53.5 % (check_floorplan.tcl on 6_final.odb, stage
final), against 53.3 % in R31.

``make check-antenna-quad`` on the partition's final GDS (845 s on 3
threads):

::

   check-antenna-quad: PASS, 31 rules ran, 8 metal markers of ratio 200 to 220 listed

The eight markers are the two gate polygons of one sg13g2_o21ai_1 in
track 2's gain unit (g_track[2].u_track/u_gain/_1206_, input A1), at
200.41 from Metal4 up. Its net lies inside the partition and crosses no
block edge.

The partition's ordinary sign-off run (``signoff run signoff/agc_quad.toml
-j 4`` in the working checkout, where the lock is reachable):

::

   PASS  antenna      1 of 1 items passed, 216 s
   PASS  lvs          10 of 10 items passed, 965 s
   PASS  slack        63 of 63 items passed, 1226 s
   figures: ... cell_area_um2=5.4267e+05 wire_length_um=2.0768e+06 power_mw=87.626 period_ns=7.27 setup_slack_ns=0.11381 hold_slack_ns=0.049609 ...
   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Table 1. agc_quad, release 2.2 (R31) and with the diodes (R32)
   :header-rows: 1

   * - Figure
     - R31
     - R32
   * - Setup slack, slow
     - +0.118 ns
     - +0.114 ns
   * - Hold slack, fast
     - +0.049 ns
     - +0.050 ns
   * - Power at test=virus
     - 87.75 mW
     - 87.63 mW
   * - Cell area (sign-off)
     - 540,310 um2
     - 542,670 um2
   * - Final utilization
     - 53.30 %
     - 53.5 %
   * - Diodes
     - not counted
     - 1,666 (9,068 um2)

The partition's ``--release`` run (``--out build/release/agc_quad``) gave
the same figures and ``SIGNOFF PASS agc_quad: 30 passed``, and
``make check-scan-quad`` passed on its final netlist.

Top
---

The top's stages started at 17:16 on the partition's routed views. Its
diodes at the route stage:

::

   diodes: ajka_agc: 1319 added (port 0, port_load 0, quad_load 866, sram 453)
   diodes: ajka_agc: quad_load  1251 pins with a diode, median 7.4 um, 90% within 21.7 um, farthest 38.8 um
   diodes: ajka_agc: sram        564 pins with a diode, median 4.8 um, 90% within 16.1 um, farthest 38.6 um
   diodes: ajka_agc: 36 pins without a diode within 40.0 um

The 36 are gates behind partition outputs (cap_raw, pt_east_data and two
unnamed nets) whose diodes stand 40.2 to 44.1 um off. The detailed route
left two nets over the antenna ratio in OpenROAD's own check after two
repair rounds (cfg_ta[97] at 555 on Metal3, from a top register), which
the first ECO round's repair cleared. The flow's progress lines so far:

::

   detail: router violations 0, antenna nets 2
   eco: 6_1_eco: extracted: slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.305 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.069 TNS 0.00
   eco: 6_2_eco: extracted: slow setup WNS -0.722 TNS -8.52, slow hold WNS 0.233 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.041 TNS 0.00
   eco: 6_3_eco: router violations 0, antenna nets 1
   eco: 6_3_eco: extracted: slow setup WNS -0.071 TNS -0.49, slow hold WNS 0.296 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.045 TNS 0.00

   eco: 6_eco: router violations 0, antenna nets 0
   eco: 6_eco: extracted: slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.295 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.079 TNS 0.00
   fix: 6_fix_1: 29 drivers of slew or capacitance misses (wires read 25% heavier) get 31 sg13g2_buf_8
   diodes: ajka_agc: 32 added (port 0, port_load 0, quad_load 29, sram 3)
   fix: 6_fix_1: router violations 0, antenna nets 0
   fix: 6_fix: 0 delay cells in front of data pins below 0.03 ns of hold, 29 nets to route again
   fix: 6_fix: router violations 0, antenna nets 0

The top's final GDS was written at 19:41, and every stage check passed.
At the fix stage 29 gates behind partition outputs still have no diode
within 40 um. ``make check-antenna`` on the merged GDS and the top's
sign-off run were started at 19:46.

``make check-antenna`` on the merged top GDS (1,682 s of deck time on 4
threads):

::

   Ant.b_Metal3     259.95  200    FAIL    ajka_agc  4229.965  1286.000
   Ant.b_Metal2     232.36  200    FAIL    ajka_agc  2042.125  1289.995
   check-antenna: FAIL: metal markers over ratio 220: Ant.b_Metal2 (2), Ant.b_Metal3 (10), Ant.b_Metal4 (14), Ant.b_Metal5 (14), Ant.b_TopMetal1 (14), Ant.b_TopMetal2 (14)

Each gate is marked on both of its gate polygons at every level from the
first one over the limit. Two gates fail. At
(617.485, 1270.88) um in u_quad3 stands hold13021, an
sg13g2_dlygate4sd3_1 on the port net bist_addr[5], and at (784.525,
1274.875) um in u_quad1 hold12324 on cfg_level[64]; both nets carry their
edge diode (edge_diode_38 and edge_diode_307), which the check does not
count at the failing level, so the router joined each above it. Both lie
in the north band under the partition's pins, where the top's strip
wires arrive. The other markers stand from 200.41 to 203.43: the partition's
gain unit gate of the partition's own check and gates at (2579.1 to
2580.1, 1342.9) and (4836.2, 1543.3) um of the top, which were not
mapped to cells.
The locations of the top's markers were mapped to cells by a short
OpenROAD script on the final databases.

.. list-table:: Table 2. Antenna check of the merged top GDS
   :header-rows: 1

   * - Figure
     - Release 2.2 (R31)
     - R32
   * - Nets or gates over 220
     - 23 nets
     - 2 gates
   * - Worst ratio
     - 466 (Metal3)
     - 259.95 (Metal3)

The top's ordinary sign-off run (``signoff run signoff/ajka_agc.toml -j 8``
in the working checkout):

::

   FAIL  electrical   22 of 28 items passed, 270 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_capture/u_sram_raw/u_macro/A_MEN 0.8551 ns (at most 0.5952), u_capture/u_sram_det/u_macro/A_DIN[49] 0.7653 ns (at most 0.5952)
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_capture/u_sram_raw/u_macro/A_MEN 0.5331 ns (at most 0.476)
   PASS  slack        63 of 63 items passed, 270 s
   SIGNOFF FAIL ajka_agc (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The shift and bist modes fail at the same pins. Hold slack is +0.078 ns
and power at test=virus 394.25 mW, cell area 386,680 um2. Release 2.2 met
the slew limit at these pins, so the diodes beside the capture SRAMs'
pins are taken as the cause; the drivers and wire loads of the two nets
were not read. The top's release run, the project's top-level checks and
``make signoff`` did not run in R32.
