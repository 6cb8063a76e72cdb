.. ============================================================================
.. r02_quad_placement.rst  Placement of agc_quad
.. ============================================================================

R02 Placement of agc_quad
=========================

``make place-quad`` took the synthesized partition (26,342 logic cells at
LMS_ENGINES 2) through floorplan, power grid, scan replacement, global
placement, chain stitching, repair and detailed placement at 8 threads. Two
identical reruns gave identical figures. Timing is at the slow corner
(1.08 V, 125 C) with ideal clocks, 0.22 ns setup uncertainty and 5% derates,
from ``constraints/agc_quad_func.sdc``.

Before timing repair the worst path was the loop-state readback, ``ls_sel``
to ``ls_data``, at -0.54 ns: ``ls_sel`` fans out to all four tracks through
chains of ``sg13g2_buf_1``. Repair sized the tree and closed it. The one path
left is the squarer of the asymmetry stage:

::

   Startpoint: g_track[2].u_track/u_gain/magnitude_m2[1]$_DFF_P_
   Endpoint:   g_track[2].u_track/u_asym/q_q1[8]$_DFF_P_
   ... fanout9878/X (sg13g2_buf_1)  0.285  0.630
   ... place8674/X  (sg13g2_buf_1)  0.345  0.975
                    library setup time  -0.376
   slack (VIOLATED)  -0.003

The magnitude register fans out to the whole partial-product array of the
squarer, and the scan flop's setup alone takes 0.38 ns. Several sibling paths
in the other tracks are within 0.1 ns.

Table 1 lists the placed figures.

.. list-table:: Table 1. Placed agc_quad
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 1,310.9 x 1,073.5 um
   * - Setup WNS / TNS, slow
     - -0.003 ns / -0.00 ns, one endpoint
   * - Utilization
     - 49.5% (cells 451,878 um2, macros 230,082 um2)
   * - Peak 40 um bin density
     - 71%, in the north band under about 600 pins
   * - Scan chains
     - 8, of 326 to 328 flops
   * - Electrical (slew, capacitance, fanout)
     - no violation

The setup result is inside the aim of -0.36 ns for placement, so the RTL was
left as it is. The squarer and the readback fan-out are the first places to
cut if timing after the clock tree needs margin.

Unmet or not checked: the plan's 60% local density is exceeded in the north
band (71%), because every partition pin stands on the north edge; hold was not
judged before the clock tree. ``make check-floorplan`` passed, with a warning
that utilization is below 50% before the tree. On a copy with one SRAM turned
to R0, one ADC pin moved west and one pass-through pin moved, it reported
17 failures and exited non-zero.
