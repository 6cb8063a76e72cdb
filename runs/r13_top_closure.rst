.. ============================================================================
.. r13_top_closure.rst  The top routed on the frozen outline
.. ============================================================================

R13 Top routing on the frozen outline
=====================================

R12 left the top's global route with 45 overflows and setup -0.238 ns on
u_quad0/adc_valid after the first repair round, whose incremental global
route was stopped after 20 minutes. R13 removes the causes, in five
attempts on the same partition (R11's layout and views), and takes the top
through detailed routing and its first ECO round. The flow is that of
commit 52876d4.

adc_valid
---------

adc_valid enters at the middle of the south edge and feeds all four
partitions, the outer two 1.77 mm away. Repair had put two buffers 200 um
apart at the port and one unbuffered wire to each pair of partitions:

::

   adc_valid (in)                 0.320   (0.132 pF on the port)
   wire4741/X (sg13g2_buf_16)     0.260
   wire6928/X (sg13g2_buf_16)     0.158
   u_quad0/adc_valid (agc_quad)   0.464   slack -0.732 (tree stage, slow)

The placement stage now builds a fixed tree: the port buffer (sg13g2_buf_8)
drives one sg13g2_buf_16 for each half of the row, all three in the south
margin beside the pin, and the three nets are kept from repair until the
routing stage has written its database. Timed in one session on the
placement estimate with the extracted Metal5 values, the port-to-pin delay
fell from 0.986 to 0.55 ns at the slow corner. At the routing stage's
estimate the path no longer appears among the misses.

Port buffers over the capture SRAMs
-----------------------------------

33 of R12's 45 overflows lay along the SRAMs' top edge, on det_data and
scan_in nets. Their TopMetal1 pins stand over the macros, where no row is,
and the legalizer had moved their buffers to the west margin or east of
the second SRAM, so that the wires ran along the macros on Metal5 between
its straps. The buffers now stand in the first row below the SRAMs' 20 um
keep-out, straight under their pins.

That alone did not do it. With pins on every TopMetal1 track (3.28 um) and
the strip's supply pairs ending 5.3 um below the macros, global routing
sent 50 of the 86 port wires round through the strip, a channel and the
south margin, up to 6.6 mm:

::

   det_data[61] x 1434.18 guides 6,631 um
   det_data[62] x 1437.46 guides 6,494 um   slack -1.595 (buf_1, 0.849 pF)

Each 7.2 um column of routing cells holds about two TopMetal1 wires, and
the wires over a pair had only the 5.3 um band to leave TopMetal1. The pins
now stand two tracks apart (6.56 um), and the strip's pairs stop 18 um
short of the SRAMs, just inside the placement keep-out. A first try that
instead closed every track over a strip pair left 19 positions for 86 pins,
and the pin stage spread det_data along the whole north edge (finding V1 of
the fifth review). The pin stage now fails for a pin more than 100 um from
its partition pin.

At 20 um the pairs ended 1 um short of the upper rail of the port buffers'
row, which then had no via to TopMetal1 along the 1.6 mm of the SRAMs. The
flow's estimate (``make ir-estimate-top``) read it at once:

::

   ir_estimate: VDD worst 11.25 mV (0.94 %) at u_capture/u_sram_det/u_macro_237   (halo 20 um)
   ir_estimate: VDD worst 3.33 mV (0.28 %) at u_pt_stage2/out_data\[124\]$_DFF_P__651  (halo 18 um)
   ir_estimate: VSS worst 4.02 mV (0.34 %) at u_pt_stage1/out_data\[96\]$_DFF_P_       (halo 18 um)

R12's placement read 0.35 % on each rail in the same estimate. A detailed
route started on the 20 um grid was stopped.

Pass-through clock branches
---------------------------

With the SRAM and adc_valid changes alone, global routing overflowed by
1,732, nearly all in the south-west corner, with setup -10.788 ns. The tree
stage had put 514 delay buffers on the leaves of the west margin, beside
128 hold buffers, so the margin held 73 % of its area in cells, and the
legalizer pushed the pt_in port buffers out into the south margin, up to
260 um from their pins. Two things caused the delays:

- The stages' ungated valid flops hung on the main tree, and the east one
  arrived at 5.919 ns (slow), 0.2 ns after every other top register, from a
  leaf 1.6 mm away. The balance raised every leaf toward it.
- The pass-through branches are short, so all their leaves were early, and
  the balance delayed each one separately.

The valid flops now join their margin's branch, and each branch is delayed
by buffers at its driver until its latest leaf meets the latest of the
other top leaves. A first version aimed the branch's mean at the window
below the latest leaf; the branch's own leaves spread by 0.25 ns, its
latest leaf then became the latest of all, the loop stopped at 16 buffers,
and the balance left the partitions 0.7 ns early. The CAP_SEL copy in
u_capture (16 flops) stood 1.5 mm east of the multiplexers that it drives,
on a leaf 0.4 ns late; it is now placed beside them, as the specification
has it.

Table 1 gives the clock arrivals after the tree stage's repair.

.. list-table:: Table 1. clk_core arrivals after the tree stage
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - Top registers
     - 5.928 to 6.101 ns
     - 2.566 to 2.770 ns
   * - Capture SRAM clock pins
     - 5.927 to 5.995 ns
     - 2.612 to 2.655 ns
   * - Partition registers (pin plus the view's insertion delay)
     - 5.964 to 6.025 ns
     - 2.766 to 2.821 ns

R12 had the top's registers at 5.676 to 5.913 ns (slow). Each
pass-through branch took 8 (west) and 2 (east) delay buffers, and the leaf
balance ran five rounds. The west margin now holds 192 leaf delay buffers
and 254 hold buffers (68 % of its area in cells), and every pt_in port
buffer stays in it.

Routing stage
-------------

The incremental global route after each repair round again ran for over 20
minutes without a result. Each round now routes the whole design again
(4 min 15 s in the final attempt), and a second round runs only where the first left a
miss. Table 2 compares the routing stages.

.. list-table:: Table 2. Routing stage
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - Global routing overflow
     - 45
     - 0
   * - Global routing time
     - 7 min 27 s
     - 4 min 15 s
   * - Setup at the estimate, before repair / after
     - -0.458 / -0.238 ns (one round)
     - met / met (one round)
   * - Hold at the estimate after repair, slow / fast
     - met
     - +0.074 / +0.032 ns
   * - Port wires over the SRAMs longer than 500 um
     - not measured
     - 0 of 86

::

   Total          1416914        635896           44.88%             0 /  0 /  0
   route: global route: slow setup WNS 0.000 TNS 0.00, slow hold WNS -0.059 TNS -0.12,
          fast setup WNS 0.000 TNS 0.00, fast hold WNS -0.085 TNS -3.78
   route: global route repaired (1): slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.074 TNS 0.00,
          fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.032 TNS 0.00
   route: no miss after round 1, no further round

The port-wire lengths were read from the routing guides in a scratch
session; that is not a project check.

Detailed routing
----------------

The detailed route of the routing stage's database ended with no router
violation. It took three passes in 50 minutes (38,882 violations at the
first iteration, none after the 29th), two of them for antenna repair:
66 antenna nets after the first pass, 11 after the second and 1 after the
third.

::

   detail: router violations 0, antenna nets 1

ECO rounds
----------

The shift round read the extracted top at the fast corner with hold
-0.108 ns on 365 endpoints, added 265 hold buffers and routed 661 nets
again in 14 minutes, with no router violation and no antenna net left.

The functional round did not finish. On the extracted top it read:

::

   eco: 6_eco: routed: slow setup WNS -0.637 TNS -5.59, slow hold WNS 0.180 TNS 0.00,
        fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.068 TNS 0.00
   eco: 6_eco: routed: 112 slew, capacitance and fanout misses

Its repair_design added 842 buffers on 2,191 nets, and setup repair then
stopped at -0.241 ns on u_regfile/axi_rdata (RSZ-0062). With 1,077 cells
added or resized and 1,807 nets to route again, its detailed route stood at
10,318 violations after six iterations and 57 minutes, falling by about a
tenth an iteration, and was stopped. The top therefore has no final
database in R13, and no sign-off run.

Two causes stand behind the round's size, and neither is mended yet:

- The setup misses are the readback paths from the capture unit's BIST
  registers (clk_core) to the register file's axi_rdata (clk_cfg) across
  the strip. The tree stage delays the clk_cfg register tree to the
  partitions before the leaf balance, which then raises the clk_core leaves
  by about 0.5 ns, so clk_cfg ends at 5.267 to 6.094 ns (mean 5.473, slow)
  against 5.928 to 6.101 ns for the top's clk_core registers, whereas the
  specification builds clk_cfg to the clk_core insertion delay. Delaying
  it again after the balance would give these paths about 0.5 ns, but take
  as much from the paths that leave the register file for the partitions,
  which already miss in flat timing (table 3), so both families need a
  fix of their own.
- Of the electrical misses, 97 were already in the routing stage's report:
  the partition's det_data pins drive four capture multiplexers, the port
  buffer and a boundary diode beside each of those five gates, a fanout of
  10 against Liberty's 8, and two such nets reached 4.50 and 2.62 ns of
  slew against 2.51 ns. Those two are cap_raw[53] and cap_raw[49], driven
  by u_quad1's cap_raw[21] and [17] pins, with their multiplexers and
  diodes within 80 um of each other; why they read such slews (the
  partition pins' drive, or their routes) was not looked into. The diodes go in after the placement's electrical
  repair, and nothing repairs the nets again before detailed routing.

Clock checks on the shift round's database
-------------------------------------------

With no final database, three of the top's own checks were run on a
netlist written from the shift round's database and that round's
extraction, with the partition's final netlist and parasitics. The
functional round would have changed these figures.

.. list-table:: Table 3. Checks on the shift round's database
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - check-skew
     - FAIL, 3 of 3 sessions
     - spread 0.675 / 0.433 / 0.359 ns (slow / typical / fast) against 0.7
   * - check-flat-timing
     - FAIL, 6 of 6 sessions
     - setup -0.611 ns at 39 endpoints (func, slow) and 37 (bist, slow);
       hold met, worst +0.021 ns (fast)
   * - check-quad-clock-slew
     - FAIL at the fast corner
     - 0.385 / 0.315 / 0.278 ns against 0.45 / 0.35 / 0.25 ns, worst at
       u_quad0/clk_core

Every session of the first two fails also because two loaded nets have no
parasitics and the timer printed 61 unexpected messages: the adc_valid
tree's two drivers carry the names of their nets (adc_valid_west and
adc_valid_east), and the SPEF reader takes those nets' internal nodes for
pins of the instances. The drivers need names of their own. The worst flat
setup path runs from u_regfile/cap_read_word[2] (clk_cfg) at the east end
to u_quad1/ls_data[3] (clk_core), 2.7 mm away, even though the early
clk_cfg tree lengthens its window. The drivers' names are changed in the
flow after R13 (place.tcl); that change has not been run. u_quad0's clock pin lies farthest from the
partition branch's driver at the middle of the strip, with no buffer near
it.

The picture runs/ajka_agc_route.png is the shift round's database drawn by
flow/ajka_agc/picture_final.tcl (pointed at 6_1_eco.odb) and reduced to 64
colours. runs/ajka_agc_place.png is the R13 placement.

Open after R13
--------------

The fifth review's open findings (Ajka-AGC Design Review, section 5), the
two causes above and the partition's local density peaks stand as listed
in signoff/pending. The top's own checks that need its final netlist
(flat timing, scan shift, MBIST and virus power on the final netlists,
final floorplan) did not run on a final database in R13.
