.. ============================================================================
.. r08_quad_tree_eco.rst  Partition tree balance and repair on routing
.. ============================================================================

R08 Partition tree balance and repair on the routed agc_quad
============================================================

The misses of R06 were read path by path and each got its fix in the flow,
which was then run from the clock tree (``make final-quad``, 8 threads).

Clock slew and spread. The 56 clock pins over 150 ps at the typical corner
sat on gated leaves whose few registers stand far apart: the leaf of
``g_track[2].u_track/clk_m2`` spanned 137 x 919 um with 5 registers, and 89
clock nets spanned more than 150 um. The tree stage now splits every leaf
over 300 um into groups of 120 um, each behind a buffer at its centre (108
leaves, 174 buffers). A probe of the tree's arrivals also showed that the
free part of the tree alone spread its 1,032 registers over 1.934 to 2.326
ns at the slow corner, so the partition's spread came from the tree builder
itself, not from the gated branches. A second balance now brings every leaf
within 0.15 ns of the latest, with a delay buffer in front of its driver, or
in front of its registers where the driver also feeds a split leaf. A first
version put the buffer in front of every early driver, also those feeding
split leaves, and the latest mean moved 0.09 ns a round for six rounds; the
second converged in three rounds (713 buffers in all).

Setup on the gain update. With the split leaves, global routing missed the
gate at -0.220 ns on ``u_slicer/e_sl[13]`` to ``u_gain/g[5]``. The path
started with a 0.684 ns hold delay cell at the slicer register's output,
which also drives the window SRAM's A_DIN, whose hold binds at the fast
corner. Each SRAM input whose net has other loads now gets a buffer of its
own beside the pin before repair (318 inputs), and the same path came out at
+0.020 ns after repair at global route.

M1.e. The four markers of R06 were router wires on Metal1 0.185 um under the
lower edge of track 0's SRAM, whose layout has wide Metal1 at the edge while
its abstract blocks the whole macro with the minimum spacing. Metal1 is now
kept out of a 0.3 um ring around each SRAM.

Electrical and hold after routing. A new stage (``5_eco.tcl``) reads the
route stage's extraction, repairs slew, capacitance, hold and setup on it,
places only new and resized cells, and routes again the nets whose pins
changed. Its first version extracted in its own session, after which the
detailed router refused the rewritten wires (``DRT-1010 Unsupported
non-orthogonal wire``), so the stage now reads the route stage's SPEF.

.. list-table:: Table 1. agc_quad before and after, slow setup and fast hold in ns
   :header-rows: 1

   * - Figure
     - R06
     - This run
   * - Tree spread, slow / fast (tree stage)
     - 0.389 / not logged
     - 0.171 / 0.137
   * - Setup after repair at global route
     - -0.157
     - +0.020
   * - Extracted after routing: setup / hold
     - +0.091 / not logged
     - +0.077 / -0.034 (2 endpoints)
   * - After the repair stage: setup / hold
     - no such stage
     - +0.058 / +0.033
   * - Slew, capacitance and fanout misses after routing
     - 2 slew, 2 capacitance (sign-off)
     - 18 before the repair stage, 1 after
   * - Router violations, antenna nets
     - 0, 0
     - 0, 0

The one electrical miss left is the capacitance on
``g_track[3].u_window/u_macro/B_DOUT[4]``, 0.07 pF against 0.064 pF: the
repair did not buffer the SRAM's own output. The sign-off run of this
database is recorded in ``runs/r09_signoff_both.rst``.
