.. ============================================================================
.. r05_quad_route_trial.rst  First clock tree and routing of agc_quad
.. ============================================================================

R05 First clock tree, routing and sign-off trial of agc_quad
============================================================

The back-end stages (``flow/agc_quad/4_cts.tcl``, ``5_route.tcl``,
``6_finish.tcl``) were first run on the placement of R02, the 3.9:1 floorplan
that R04 later replaced. The run decided the tree and repair settings and the
buffering of the feedthrough; its figures do not describe the current
floorplan.

Table 1 gives the timing after each stage (ns, slow corner with 5% derates,
propagated clocks from the tree on).

.. list-table:: Table 1. Timing by stage
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS
     - Slow hold
     - Fast setup
     - Fast hold
   * - Tree, before repair
     - -0.178 / -10.47
     - -0.860
     - +0.515
     - -0.371
   * - Tree, repaired
     - +0.005 / 0
     - +0.034
     - +0.555
     - +0.041
   * - Global route, before repair
     - -0.598 / -8.25
     - -0.065
     - +0.594
     - -0.060
   * - Global route, repaired
     - -0.051 / -0.19
     - +0.117
     - +0.594
     - -0.018
   * - Routed, extracted
     - -0.121 / -0.12
     - +0.073
     - +0.603
     - -0.004

The clock-pin arrivals of the 2,638 registers and SRAM ports spread over
0.295 ns at the slow corner (2.068 to 2.363 ns) and 0.185 ns at the fast
corner, inside the 0.3 ns budget. Global routing had no overflow (Metal2 63%,
Metal3 45%). Detailed routing ended with no violation after four passes
(12,849, 2,177, 19, 0) in about 14 minutes at 8 threads, and check_antennas
found none.

Three causes were found and fixed in the scripts during the run:

- Each pass-through bit was one bare 1.3 mm wire from pt_west to pt_east, and
  hold repair hung a 1.2 ns delay cell on it. Every bit now gets four
  ``sg13g2_buf_4``.
- Some clock gates stood far from their branch and drove 450 um themselves
  with a 1 ns slew (a 0.4 ns hold miss). Every gate now drives its branch
  through an ``sg13g2_buf_8`` beside it, and gated branches that lead the free
  registers by more than 40 ps get a delay buffer. The spread fell from 0.548
  to 0.295 ns.
- Hold repair with setup violations allowed cost 0.15 ns of setup, so it now
  runs without, and with scan_en and test_mode free so that shift paths are
  repaired too.

``signoff run signoff/agc_quad.toml --only layout,timing`` on this layout gave
SIGNOFF FAIL with 12 checks passing (placement, grid, antenna, macros,
parasitics, corners, routing, constrained, exceptions, sdc, power at 74.0 mW
for test=virus, ir) and three failing:

::

   slack       setup -0.638 ns  u_bist_collar/expect_data -> bist_fail[0]   (a221oi_1, 145 fF, 3.15 ns slew)
   slack       setup -0.0016 ns pt_west_data[51] -> pt_east_data[51]
   slack       hold  -0.0009 ns e_sl[9] -> g_track[1] SRAM A_DIN[9]      (fast)
   electrical  slew on 8 pins (worst 3.153 ns against 2.507), B_DOUT[4] 76.7 fF against 64,
               scan_in[2] without a port buffer
   clocks      17 clock pins at up to 197 ps of slew at typical, against 150 ps

The routing stage now repairs with a 20% slew and capacitance margin and a
0.1 ns setup margin, and the tree stage buffers every bare input. These
changes are carried into the run on the 3:1 floorplan. The clock-pin slew
misses have no fix yet.
