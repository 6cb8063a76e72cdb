.. ============================================================================
.. r12_top_route.rst  The top on the frozen outline, through its clock tree
..                    and routing
.. ============================================================================

R12 Top through the clock tree and routing on the frozen outline
================================================================

R11 left the top stopped in its clock tree stage (DPL-0036). R12 finds the
cause of that and of four further problems that the following stages
brought up, and takes the top on. The partition is R11's layout; only its
abstract view and its timing views were written again. The flow is that of
commit 9e4143b with the changes named below.

Partition views
---------------

- The abstract writer bloats every obstruction and merges neighbours. On
  TopMetal1 it joined the partition's supply pairs into two blocks, 22.8 to
  565.8 um and 706.8 to 1,097.8 um, which hid the 27 to 141 um slots that
  the partition's grid leaves for the top's straps. The view's TopMetal1
  obstructions are now the 36 exact strap shapes; every other layer keeps
  the bloated shapes (7,607 rectangles against 7,593; an unbloated view has
  1.5 million). The top's grid now draws 31 pairs over each partition.
- The clock slew that the timing views assume at clk_core (0.25, 0.35 and
  0.45 ns at fast, typical and slow) is now one setting, QUAD_CLOCK_SLEW,
  read by the views and by the new check below. The views were written
  again, one corner a session, with the same figures.

New check: check-quad-clock-slew
--------------------------------

It times the top's final netlist and parasitics with the partition's view
of each corner in a session of its own and fails where the top delivers a
slower edge at any u_quad*/clk_core pin than the views assume. It is part
of ``make signoff``. On R10's top (the last routed one, old outline):

::

   quad_slew: slow: PASS worst 0.344 ns against 0.450 ns
   quad_slew: typ: PASS worst 0.271 ns against 0.350 ns
   quad_slew: fast: PASS worst 0.232 ns against 0.250 ns

With the limit set to 0.05 ns it fails as it should
(``quad_slew: slow: FAIL 4 partition clock pins over 0.050 ns, worst 0.344
ns``), and that case is in ``check-flat-selftest``; a missing netlist fails
with ``check-quad-clock-slew: FAIL: missing``.

Clock tree stage: DPL-0036
--------------------------

The tree builder's long-wire repair (RSZ-0047: 6 long wires, 14 buffers)
spaces its buffers along a straight line between a clock leaf and its
sinks. Four of them stood inside the partitions, up to 420 um from any row,
beyond the legalizer's 300 um window:

::

   INSIDE wire11414 sg13g2_buf_16 807.857 416.088 u_quad0
   INSIDE wire11416 sg13g2_buf_16 1471.055 625.333 u_quad1
   INSIDE wire11417 sg13g2_buf_16 3488.725 1212.087 u_quad2
   INSIDE wire11418 sg13g2_buf_16 2295.072 997.354 u_quad1

Three of them (wire11417 to wire11419) served one sink: the lockup latch
of chain 0, which takes the clock of the pass-through stage in the west
margin but stood beside the next flop at the east end of the strip, so
that the tree builder hung a west-margin leaf 4.6 mm away.

Fixes:

- A lockup latch now stands beside the element that it follows, whose
  clock it takes.
- Before each legalization of the stage, a cell whose centre lies inside a
  partition or macro goes just past the nearest edge of the obstacle. The
  channels are hard placement blockages, so the partitions and channels
  count as one obstacle, and exits outside the core do not count. The first
  try moved a buffer into a channel, where it found no site (DPL-0036 on
  wire11561); the merged obstacle sends such cells to the south margin, the
  strip or an end margin. In R12 it moved 10 cells after the tree (the
  largest move 614.5 um, from over u_quad1 to the south margin).

Placement: routability loop and the west margin
-----------------------------------------------

- The first placement with the open TopMetal1 slots diverged in its
  routability loop (GPL-0305, inflation 134 %). Global routing is now given
  no TopMetal1 room over the partitions, where the two grids leave only
  slivers, and the next placement converged (inflation 106 %). Its first
  overflow figures were the same as the failed run's, so this setting is not
  shown to be the cure; it stays because the slivers are no routing room.
- A global route of that placement (5 iterations, for the congestion map)
  overflowed by 3,202, almost all in the west margin and over u_quad0 at
  y = 200 to 300 um. The pass-through stages' box in that margin was 786 um
  tall at the planned density of 0.30, while the pt_in and pt_west pins span
  220 um of it, so each bit's flops stood 246 um from its pins on average,
  and the vertical routes ran up and down the 80 um margin. At 0.45 (R10's
  value) the box is 529 um tall: overflow 900.
- The rest was the grid. Under each TopMetal1 strap the via stacks down to
  the Metal1 rails close Metal2 to Metal5. The west margin had two pairs of
  11.74 um straps, which left 33 of its 80 um for vertical routes, and each
  channel held rows whose rails gave its pair stacks too, in the only
  vertical passage between the strip and the south margin. The channels now
  hold no rows (1,020 row segments removed) and each end margin takes one
  pair of 5.86 um straps. Overflow after 5 iterations: 132, none of it in
  the west margin; Metal2 room rose from 114,732 to 140,830.

.. list-table:: Table 1. Global route of the placement, 5 iterations
   :header-rows: 1

   * - Placement
     - Overflow
     - Where
   * - margin density 0.30, two 11.74 um pairs a margin, channel rows
     - 3,202
     - west margin and u_quad0 (2,600), strip
   * - margin density 0.45
     - 900
     - west margin y = 200 to 300 um (618), strip
   * - no channel rows, one 5.86 um pair a margin
     - 132
     - strip only

Clock tree stage result
-----------------------

::

   cts: balanced: clk_core slow: top 705 pins 5.281 to 5.463 ns (mean 5.376),
        sram 4 pins 5.355 to 5.375 ns, quad 4 pins 5.289 to 5.379 ns
   cts: after repair: slow setup WNS -0.444 TNS -5.09, slow hold WNS 0.093,
        fast hold WNS 0.038

The setup misses after repair are pt_in_data into the first pass-through
stage (worst -0.444 ns, behind three hold delay cells of 0.68 to 0.88 ns at
slow) and adc_valid into u_quad0 (-0.278 ns).

The stage's global route for the routed clock offsets took about 35 minutes:
the router could not clear the strip's last overflow with the clock nets'
non-default rule (double width and spacing) and dropped the rule one net at
a time, each followed by another round of iterations (GRT-0273). The
routing stage now takes the rule off every net before its global route.

Routing stage: global route of the built tree
---------------------------------------------

The first routing stage on that tree (100 iterations, non-default rule off)
ended far from routable:

::

   Metal2          140830         69100           49.07%             0 / 10 / 1455
   Metal3          411642        269070           65.37%            10 /  0 / 2320
   Total          1411832        702248           49.74%            15 / 19 / 5040
   route: global route: slow setup WNS -4.423 TNS -48.49, slow hold WNS -1.721,
          fast hold WNS -1.766

Of the 5,040, 4,468 lay over u_quad0's south-west corner and 401 in the west
margin. Demand rose from 610,000 at placement to 702,000: the stage-1 flops
of the pass-through read their clock up to 1.7 ns late at the fast corner
once the clock wires were routed, and hold repair had put delay cells on
the pt_in bits (three on pt_in_data[35]), which filled the west margin and
pushed its wires over the partition. The cause is the clock: the tree
builder had clustered the three pass-through clock gates, two in the west
margin and one in the east, into one leaf in the south margin under
u_quad1, 1.6 mm from the west gates along the 15 um margin.

Fix: each end margin's pass-through clock gates now hang on a clk_core
branch of their own, driven by a buffer at the top of that margin on the
strip's lower edge, so that the clock runs along the strip and straight
down the margin. The tree stage's own global route also takes the clock
nets' non-default rule off first.

Clock tree stage with the pass-through branches
-----------------------------------------------

The tree stage now takes 12 minutes (35 before, with the non-default rule in
its global route):

::

   cts: routed offsets of 2506 clock pins (slow) -0.166 to 0.407 ns
   cts: leaf round 8 delays 67 of 177 leaves, latest 6.281 ns (slow)
   cts: after repair: slow setup WNS -0.745 TNS -2.61, slow hold WNS 0.053,
        fast hold WNS 0.030
   cts: after repair: clk_core slow: top 705 pins 5.774 to 6.426 ns (mean 6.062),
        quad 4 pins 6.158 to 6.234 ns
   cts: after repair: clk_core fast: top 705 pins 2.558 to 2.851 ns (mean 2.693)

The pass-through branches arrive last, so the leaf balance raised the top's
clk_core insertion by about 0.7 ns (mean 6.062 ns against 5.358 ns before
the branches), within a spread of 0.65 ns at slow. No pt_in_data path
misses setup any more. What misses after the stage's repair is adc_valid
into the four partitions (-0.745 ns into u_quad0, -0.494 ns into u_quad2),
one input port that fans out across the whole row of partitions within its
2.6 ns budget, and pt_in_valid into the first pass-through stage's clock
gate (-0.109 ns).

Static IR of the grid at placement
----------------------------------

``make ir-estimate-top`` (new in R12) runs OpenROAD's own static analysis on
the placed top, fed only at the twelve tap landings, with fixed powers near
the virus load: 77.6 mW a partition at its pins, 8 mW a capture SRAM and
30 mW over the top's cells by area (353 mW in all). On the R12 placement of
the previous section's grid:

::

   ir_estimate: VDD worst 4.16 mV (0.35 %) at u_regfile/_0918_, 13456 pins
   ir_estimate: VDD   east margin     3.09 mV
   ir_estimate: VDD   partition row   3.03 mV at u_quad3
   ir_estimate: VDD   south margin    3.05 mV
   ir_estimate: VDD   strip           4.16 mV at u_regfile/_0918_
   ir_estimate: VDD   west margin     3.10 mV
   ir_estimate: VSS worst 4.24 mV (0.35 %) at u_regfile/_0546_, 13454 pins
   ir_estimate: VSS   partition row   3.58 mV at u_quad0
   ir_estimate: VSS   south margin    2.80 mV
   ir_estimate: VSS   strip           4.24 mV at u_regfile/_0546_
   ir_estimate: VSS   west margin     3.64 mV

The worst drop of each rail is now at the east end of the strip, under the
register file, and the south margin, R10's hot spot (delaybuf_45_clk_core,
fed along Metal1 only), is among the lowest. With the partitions' slots
covered by the old view the same analysis read 0.49 % and 0.61 % (R11). The
limit is 0.64 %; only the sign-off run of a routed top judges it.

Routing stage on that tree
--------------------------

The routing stage's global route (100 iterations allowed, none needed the
non-default rule any more) ended after 70 with this overflow:

::

   Metal2          140830         59833           42.49%             0 /  2 / 30
   Metal3          411642        251416           61.08%             1 /  1 / 15
   Metal4          238723         74974           31.41%             0 /  2 / 31
   Metal5          585441        286665           48.97%             1 /  0 / 46
   TopMetal1          35196          4029           11.45%             0 /  1 /  1
   Total          1411832        676917           47.95%             2 /  6 / 123
   route: global route: slow setup WNS -3.018 TNS -14.04, slow hold WNS -0.286,
          fast hold WNS -0.178

A 5-iteration route of the same tree put all of its overflow in the strip,
most of it vertical, in the band at y = 1,300 to 1,400 um just above the
partitions' pins, where the settings banks, the clock tree's buffers and
the leaf balance's delay buffers stand (worst gcells near x = 1,800, 2,600
and 2,800 um). The west margin and the partitions no longer overflow.

The stage's first repair round brought the worst setup path
(u_capture/word_raw[33], -3.018 ns at the estimate) to met and left
199 hold endpoints short by at most 0.049 ns; the stage was stopped in its
first incremental route to try the fix below.

Settings banks spread over a taller band
----------------------------------------

The four settings banks took the same density as the other regions, 0.45,
in a band 83 um tall over the partitions' pins. They now plan 0.35, a band
106 um tall (1,304.1 to 1,409.9 um). Everything else is as above.

::

   cts: after repair: slow setup WNS -0.732 TNS -2.45, slow hold WNS 0.062,
        fast hold WNS 0.034
   cts: after repair: clk_core slow: top 705 pins 5.676 to 5.913 ns (mean 5.780),
        quad 4 pins 5.773 to 5.821 ns

   Metal2          140830         57315           40.70%             0 /  2 /  4
   Metal3          411642        247674           60.17%             1 /  0 /  4
   Metal4          238723         70954           29.72%             0 /  2 /  6
   Metal5          585441        281639           48.11%             1 /  1 / 31
   Total          1411832        660724           46.80%             2 /  5 / 45
   route: global route: slow setup WNS -0.458 TNS -1.53, slow hold WNS -0.030,
          fast hold WNS -0.026

.. list-table:: Table 2. Routing stage's global route, before its repair rounds
   :header-rows: 1

   * - Tree stage
     - Overflow
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
   * - one leaf for the pass-through gates
     - 5,040
     - -4.423
     - -1.766
   * - pass-through branches
     - 123
     - -3.018
     - -0.178
   * - and banks at 0.35
     - 45
     - -0.458
     - -0.026

The band no longer overflows. The 45 left lie along the north edge over the
capture SRAMs (det_data pins, horizontal, x = 0 to 1,700 um) and at the
north-east corner above the register file (vertical), where pins are
reached. The clock spread of the top's clk_core registers fell to 0.24 ns
at slow. The first repair round left setup at -0.238 ns on
u_quad0/adc_valid (adc_valid, which fans out to all four partitions within
its 2.6 ns budget) and met hold.

Not run
-------

The top was not detail-routed in R12, so it has no DRC, LVS, extracted
timing or sign-off run on the frozen outline, and the own checks that need
its final netlist (flat timing, skew, scan shift, clock slew at the
partitions, MBIST and virus power on the final netlists) did not run on it.
The last routing stage was still in its first incremental global route
after 20 minutes when the run ended; the first repair round had left setup
at -0.238 ns on u_quad0/adc_valid and met hold. The partition's layout is
R11's. The fall in overflow from 900 to 132 came from two changes made
together (channel rows and end-margin pairs), and the share of each was
not measured. The floorplan and grid changes were reviewed afterwards
(Ajka-AGC Design Review, section 4); five of its six findings stay open.
