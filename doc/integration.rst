.. ============================================================================
.. integration.rst  Chip integration notes for ajka_agc
.. ============================================================================

###########################
Ajka-AGC Integration Notes
###########################

1 Outline
=========

ajka_agc is one hard block in IHP SG13G2. Its die is 4,840.32 x 1,655.64 um
(8,013,827 um2, 2.92 to 1), derived in the Ajka-AGC Specification, section
6.3, and frozen. The four agc_quad partitions, each 1,147.68 x 1,285.20 um,
stand in one row along the south edge at R0, and the top's own logic fills
the north strip of 355.32 um. Table 1 gives their positions.

.. table:: Table 1. Partitions

   ========  ============  ============  ========
   Instance  Lower left x  Lower left y  Tracks
   ========  ============  ============  ========
   u_quad0   80.16 um      15.12 um      0 to 3
   u_quad1   1,257.60 um   15.12 um      4 to 7
   u_quad2   2,435.04 um   15.12 um      8 to 11
   u_quad3   3,612.48 um   15.12 um      12 to 15
   ========  ============  ============  ========

The top routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power
only. The partitions route on Metal1 to Metal5. Their grid joins the Metal1
rails by via stacks straight to vertical TopMetal1 straps, and those via
stacks carry the logic's current. In the partitions, Metal5 carries supply
only in the grid over the window SRAMs' Metal4 supply pins (Ajka-AGC
Specification, section 7.1). The block therefore uses every metal layer, and
no chip wiring is planned over it.

2 Pins
======

Table 2 gives the edge and layer of each interface. The ADC, detector,
pass-through and scan pins stand over or beside the partition pins that they
serve, and the LEF view gives every position.

.. table:: Table 2. Pin placement

   ===========================================  ==============================  ==========
   Ports                                        Edge and position               Layer
   ===========================================  ==============================  ==========
   adc_data[127:0], adc_valid                   South, track order              Metal2
   det_data[207:78]                             North, track order              Metal2
   det_data[77:0]                               North, over the capture SRAMs   TopMetal1
   pt_in_data[127:0], pt_in_valid               West, y = 37.8 to 259.6 um      Metal3
   pt_out_data[127:0], pt_out_valid             East, same heights              Metal3
   clk_core, clk_cfg, rst_core_n, rst_cfg_n     North, middle (x = 2,420 um)    Metal2
   scan_en, test_mode                           North, middle                   Metal2
   scan_in[7:0]                                 North, over u_quad0             TopMetal1
   scan_out[7:0]                                North, over u_quad3             Metal2
   jtag_*, axi_*                                North, east end                 Metal2
   ===========================================  ==============================  ==========

The two capture SRAMs stand against the north edge at its west end and block
Metal1 to Metal4 there, so the pins above them are on TopMetal1. The block
is timed with an sg13g2_buf_2 driving every input and 20 fF on every output.
axi_awaddr[1:0], axi_araddr[1:0], axi_awprot and axi_arprot are not
connected inside, and the clock pins feed the block's clock trees. Every
other signal port is buffered inside the block, so the chip sees only buffer
inputs and outputs at its pins.

3 Supply taps and grid
======================

The supplies are VDD and VSS. The chip fixes twelve tap points on TopMetal2,
three per rail on each long edge, and the sign-off limits use them as the
block's power sources. Table 3 gives them.

.. table:: Table 3. Supply taps

   ===  ===========  ===========  ===========  =====================
   Net  West, x      Middle, x    East, x      South and north, y
   ===  ===========  ===========  ===========  =====================
   VDD  781.72 um    2,395.16 um  4,008.60 um  20.00 and 1,628.13 um
   VSS  831.72 um    2,445.16 um  4,058.60 um  32.50 and 1,640.63 um
   ===  ===========  ===========  ===========  =====================

Each tap lies on a TopMetal2 landing 20 um wide that starts at the die edge.
Every landing is a block pin of its own, named for its net, edge and x (for
example VDD_tap_south_782), and the chip must connect all twelve.

Horizontal TopMetal2 straps of both nets cross the whole die and drop onto
the vertical TopMetal1 straps of the top and of the partitions (Ajka-AGC
Specification, section 7.1). The block is fed only at the landings and has
no other supply pin. Its IR-drop limit counts from the taps, so the drop in
the chip's network up to the taps is the chip's own.

4 Port budgets and clocks
=========================

clk_core runs at 137.5 MHz. clk_cfg is clk_core divided by 2 at the chip's
source, with its rising edges aligned to those of clk_core at the pins.
jtag_tck runs at 20 MHz and is asynchronous to both. Table 4 gives the
at-speed budgets, which are the external delays of the block's SDC
(Ajka-AGC Specification, section 5.1).

.. table:: Table 4. Port budgets

   ============  ===========================================  =============  ============================
   Interface     Ports                                        Clock          Budget
   ============  ===========================================  =============  ============================
   ADC           adc_data, adc_valid                          clk_core       2.6 ns in
   Detector      det_data                                     clk_core       3.3 ns out
   Pass-through  pt_in_data, pt_in_valid                      clk_core       4.0 ns in
   Pass-through  pt_out_data, pt_out_valid                    clk_core       4.0 ns out
   AXI4-Lite     axi_*                                        clk_cfg        7.3 ns in and out
   JTAG          jtag_tms, jtag_tdi, jtag_trst_n, jtag_tdo    jtag_tck       20 ns in and out
   Scan          scan_in, scan_out, scan_en, test_mode        chain's clock  20 ns in and out, shift mode
   ============  ===========================================  =============  ============================

Every budget counts from the mean clock arrival at the block's own registers
of that clock, not from the clock pin. An input may take its budget after
that edge to reach the pin, and an output leaves the chip its budget before
the next one. The minimum delay of every port is 0 ns against the same
reference, so the chip must hold each input until that edge, and no output
changes before it. TDO leaves on the falling edge of TCK, and its budget
counts from the rising edge. rst_core_n, rst_cfg_n and the scan pins at
speed are only held to one core period of wire (7.27 ns).

The chip's clock tree must therefore know the block's insertion delay. It
must reach the block's clk_core pin earlier than the chip's own registers on
these interfaces by that delay, for example by treating the pin as a sink
with the insertion delay of Table 5. The SDC views name the register taken
as the reference of each clock. The same holds for clk_cfg, whose tree
inside the block is built to the insertion delay of the top's clk_core sinks
(Ajka-AGC Specification, section 8). Skew between the clk_cfg and clk_core
pins adds directly to the paths between the two clocks, which are timed as
synchronous.

Table 5 gives the clk_core arrival from the pin in release 2.2 (run R31),
as the project's skew check measured it on the final extracted layout (the
extraction scaled per corner as sign-off scales it). Each sink's arrival is
the midpoint of its early and late arrival, and the sign-off limit of 4.5 ns
at the slow corner holds for that midpoint. Release 2.2's insertion is
0.485 ns shorter at the slow corner than release 2.1's (4.186 ns, run R30),
mainly because the partition's own tree came out shorter (2.296 to
2.463 ns at its tree stage, against 2.668 to 2.836 ns).

.. table:: Table 5. clk_core insertion delay, release 2.2 (run R31)

   ======================  ===================  ===================  =========
   Corner                  Top's own registers  Partition registers  Spread of
                                                and SRAM clock pins  all sinks
   ======================  ===================  ===================  =========
   slow (1.08 V, 125 C)    3.442 to 3.701 ns    3.268 to 3.638 ns    0.433 ns
   typical (1.20 V, 25 C)  2.186 to 2.389 ns    2.141 to 2.400 ns    0.259 ns
   fast (1.32 V, -40 C)    1.504 to 1.671 ns    1.499 to 1.691 ns    0.192 ns
   ======================  ===================  ===================  =========

With the 5 % derates of the block's timing, each sink arrives early and
late on either side of its midpoint. Table 6 gives both for the earliest
and the latest sink at each corner. The chip's hold checks against the
block should take the earliest sink's early arrival, and its setup checks
the latest sink's late arrival.

.. table:: Table 6. Early and late clk_core arrival, release 2.2 (run R31)

   ======================  ==================  ==================
   Corner                  Earliest sink,      Latest sink,
                           early / late        early / late
   ======================  ==================  ==================
   slow (1.08 V, 125 C)    3.104 / 3.431 ns    3.516 / 3.886 ns
   typical (1.20 V, 25 C)  2.034 / 2.248 ns    2.280 / 2.520 ns
   fast (1.32 V, -40 C)    1.424 / 1.574 ns    1.607 / 1.776 ns
   ======================  ==================  ==================

The earliest sink is a register of u_quad2's track 0 (drop_q1) at every
corner. The latest is a register of the capture unit (u_capture) at the
slow corner, a register of u_quad0's track 2 at the typical corner, and a
window SRAM's clock pin in u_quad0 at the fast corner. The clk_cfg port registers lie within
0.391 ns of the clk_cfg mean at the slow corner (sign-off's port skew,
limit 0.5 ns).

5 Scan
======

The block has 8 scan chains, chain k from scan_in[k] to scan_out[k]. Shift
mode has scan_en and test_mode at 1 and every clock pin at 50 ns (20 MHz).
In normal operation both must be 0. The reset pins must be held high in shift
mode. The TAP state and instruction registers and the reset synchronizers
(32 flops) are not on the chains.

Chain k runs from scan_in[k] through chain k of u_quad0, u_quad1, u_quad2
and u_quad3 and then through the top's own segment k to scan_out[k]. A
partition chain has 330 flops, except chain 7 with 324. Where a chain changes
clock it passes an sg13g2_dllrq_1 lockup latch, 7 in all. Table 7 gives the
chains as the top's placement stitches them on the frozen outline.

.. table:: Table 7. Scan chains

   ======  ==========  ===========  =====  =======  ===========================  ============
   Chain   Partitions  Top segment  Flops  Latches  Clocks in shift order        Shift cycles
   ======  ==========  ===========  =====  =======  ===========================  ============
   0, 1    4 x 330     308          1,628  0        clk_core                     1,628
   2       4 x 330     308          1,628  2        clk_core, jtag_tck, clk_cfg  1,627
   3 to 6  4 x 330     308          1,628  1 each   clk_core, clk_cfg            1,628
   7       4 x 324     303          1,599  1        clk_core, clk_cfg            1,599
   ======  ==========  ===========  =====  =======  ===========================  ============

Chain 2 holds 34 of the TAP's rising-edge flops and then its 21
falling-edge flops (the run bit, the fail register, the done flag of
MBIST_STATUS and TDO) without a latch between them. The first falling-edge
flop loads the value of the flop before it in the same cycle, so chain 2
shifts its 1,628 flops in 1,627 cycles (Ajka-AGC Specification, section
9.1). A full load takes 1,628 shift cycles (81.4 us).

6 TAP and memory BIST
=====================

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
4'b0001. Table 8 lists the instructions, and Table 9 the fields of
MBIST_STATUS (Ajka-AGC Interface Specification, section 5).

.. table:: Table 8. TAP instructions

   ============  =============================  =======  ===================================
   Instruction   Code                           DR bits  Data register
   ============  =============================  =======  ===================================
   IDCODE        4'b0001                        32       0x0A6C0001, selected after reset
   MBIST_CTRL    4'b1000                        1        Run bit, set at Update-DR
   MBIST_STATUS  4'b1001                        20       Captured at Capture-DR (Table 9)
   BYPASS        4'b1111 and every other code   1        Bypass register
   ============  =============================  =======  ===================================

.. table:: Table 9. MBIST_STATUS

   ======  ==================================================================
   Bits    Field
   ======  ==================================================================
   [0]     Done, synchronized to jtag_tck
   [1]     Run bit
   [19:2]  fail[17:0], 1 for a failing macro. Flag 4p+i is the window SRAM
           of u_quadp for its local track i, flag 16 the raw capture SRAM
           and flag 17 the det_data capture SRAM.
   ======  ==================================================================

A BIST run is made in three steps:

1. Load MBIST_CTRL and update the run bit to 1. This clears the fail flags.
2. Capture MBIST_STATUS until done reads 1. That capture also holds the 18
   fail flags of the run.
3. Update the run bit to 0. Done falls once the core has seen it fall.

The run bit must stay low for at least 16 TCK cycles before it is raised
again. Only jtag_trst_n clears it. A run tests all 18 SRAMs with March C- at
core speed, port A and then port B, in 5,120 March cycles. It takes 5,162
clk_core cycles (37.5 us) from the core's first sample of the run bit to
done (Ajka-AGC Specification, section 9.2).

Functional traffic is suspended during the run, and STATUS[1] reads 1.
Samples are dropped, det_data carries bubble slots, and the capture is
cleared and refuses memory reads with SLVERR. Settings, readback and the
pass-through bus are served as usual. At the end each track's running sum
and window restart empty.

7 Resets
========

All three resets are active low and may be asserted asynchronously. The block
synchronizes the release of each, and also the assertion of rst_core_n and
rst_cfg_n. Table 10 gives the minimum lengths with the clocks running, which
the Ajka-AGC Specification, section 4.3, derives.

.. table:: Table 10. Minimum reset lengths

   ===========  ========  ================================================
   Reset        Clock     Minimum length
   ===========  ========  ================================================
   rst_core_n   clk_core  32 cycles (232.6 ns)
   rst_cfg_n    clk_cfg   16 cycles (232.6 ns)
   jtag_trst_n  jtag_tck  4 cycles (200 ns), acting at once on assertion,
                          also with TCK stopped
   ===========  ========  ================================================

The resets may be asserted and released in any order. If rst_cfg_n is
released first, accesses to the capture and the loop-state readback return
SLVERR until STATUS[0] reads 0. If rst_core_n is released first, the tracks
run with the default settings until the register file leaves reset. The
ports of each domain accept transfers from edge 4 of its release, edge 1
being the first clock edge that samples the pin (Ajka-AGC Interface
Specification, section 8). At power-up the clocks must run while rst_core_n
and rst_cfg_n are low, because their synchronizer flops have no clear of
their own. jtag_trst_n should be asserted at power-up, because it is the
only reset of the BIST run bit.

With gain adaptation off, the first sample after a core reset is scaled by
1.0 instead of gain_init, unless adc_valid is held low at edge 4 of the
release (Ajka-AGC Specification, section 4.2).

8 IR drop
=========

The specification allows 2 % static drop per rail at 1.25 times the
power-virus power, shared 1.2 % to the partition and 0.8 % to the top
(Ajka-AGC Specification, section 7.2). Table 11 gives the worst static drop
of each rail at the virus power, from the sign-off runs of release 2.2
(run R31): the partition at its own 87.7 mW, the top with the four
partitions drawing theirs at their supply pins (395.0 mW in all).

.. table:: Table 11. Static IR drop, release 2.2 (run R31)

   ========  ====  ==================  =====================  ================
   Level     Rail  At virus power      At 1.25 x virus power  Share at 1.25 x
   ========  ====  ==================  =====================  ================
   agc_quad  VDD   0.184 % (2.21 mV)   0.230 %                1.2 %
   agc_quad  VSS   0.181 % (2.17 mV)   0.226 %                1.2 %
   ajka_agc  VDD   0.429 % (5.15 mV)   0.536 %                0.8 %
   ajka_agc  VSS   0.440 % (5.28 mV)   0.550 %                0.8 %
   Sum       VDD   0.613 %             0.766 %                2.0 %
   Sum       VSS   0.621 %             0.776 %                2.0 %
   ========  ====  ==================  =====================  ================

Each sum adds the worst figures of the two levels, wherever they lie, and
scales them linearly to 1.25 times the power. Both levels are within their
shares, and ``make ir-maps`` drew the maps of both levels from these runs
(a step of R31's ``make signoff``).
The partition's run reports its worst VDD node at (810, 390) um, beside
a clock buffer of track 2, and its worst VSS node at (609, 310) um, beside
a delay buffer of a window SRAM's clock. Its own run leaves out the top's TopMetal1 pairs in the
spans that it keeps free for them, so its figure is conservative. The
top's run reports both worst nodes at its west end, VDD at (76, 189) um
and VSS at (74, 231) um, west of the westmost taps.

9 Hand-off views
================

``make views`` builds the views of both levels from the final layouts of
release 2.2 (build/agc_quad and build/ajka_agc) into build/views/agc_quad
and build/views/ajka_agc. Table 12 lists them.

.. table:: Table 12. Hand-off views

   =======  =====================================================  ===================
   View     Contents                                               Variants
   =======  =====================================================  ===================
   GDS      Layout, that of ajka_agc with its four partitions      one per level
   LEF      Abstract with pins, supply landings and obstructions   one per level
   Liberty  Timing model of the level's ports                      slow, typical, fast
   Netlist  Verilog after scan insertion and repair                one per level
   SPEF     Extracted parasitics                                   slow, typical, fast
   SDC      Constraints with the budgets' reference registers      func, shift, bist
            resolved on the final layout at the slow corner
   =======  =====================================================  ===================

The flow extracts once, with the single RC model of the platform's
extraction rules, which names no corner. The SPEF of each corner is that
one extraction with its capacitance unit scaled as sign-off scales it:
1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast
corner. The top's Liberty is written one corner at a time from its func
constraints and the SPEF of that corner, with the partitions timed by
their own Liberty of the same corner, and its clock pins carry no driving
cell. The partition's own Liberty views were written from its nominal
extraction. Table 13 lists the make targets that an integrator uses.

.. table:: Table 13. Make targets

   ================================  ==============================================================
   Target                            Result
   ================================  ==============================================================
   ``views``                         Every view of both levels
   ``views-quad-handoff``            The views of agc_quad alone (``views-top-handoff`` of the top)
   ``final-quad``, ``finish-top``    The routed layouts that the views are taken from
   ``signoff``                       Both levels to GDS, both sign-off runs and the project's checks
   ``check-scan-top``                Scan shift simulation through the 8 chains of both levels
   ``check-flat-timing``             Setup and hold across both levels
   ``check-skew``                    clk_core insertion and spread over every register and SRAM clock pin
   ``view-diff OLD_VIEWS=DIR``       Pin and timing arc changes against the views in DIR
   ================================  ==============================================================

Release 2.2 replaces every view of both levels. Its ports, outlines and
the flow's floorplan and pin steps are those of release 2.0, whose
abstracts kept every pin at its release 1.1 position and layer, the supply
pins included (754 pins at the top and 898 in the partition).

Release 2.2's views were compared with release 2.1's by the script of
``make view-diff`` at its threshold of 10 ps: R30's views against views
that ``make views`` wrote from R31's layouts into a folder of their own.
No pin moved at either level, the outlines are the same, and the
obstruction shapes differ (8,121 against 7,902 at the top, 5,921 against
5,932 in the partition). Nearly every timing arc moved by more than
10 ps. At the top's slow corner, the clock-to-output arcs moved by -1.59
to +1.42 ns (clk_cfg to axi_rdata[12] the most later), the setup
constraints by -0.39 to +1.01 ns, the hold constraints by -1.05 to
+0.31 ns, and TDO after the falling edge of TCK by +1.28 to +1.51 ns; the
typical and fast corners moved by about 0.6 and 0.4 times as much. The
model's clk_core insertion (max clock tree path) fell by 0.49 to 0.52 ns,
and clk_cfg's by 0.29 to 0.36 ns. The causes of the largest increases,
TDO and axi_rdata[12], were not traced; the top's sign-off runs met every
port budget of Table 4 (run R31). In the partition's slow view the outputs
moved by -0.55 to +0.02 ns, and the input constraints by up to +1.09 ns
(setup) and -1.06 ns (hold), the largest at scan_in pins.

Release 2.0 replaced every view of release
1.1, and every timing arc of both Liberty views moved then, mainly because
the clock insertion fell. Table 14 gives the range of that change of the
top's arcs for each kind and corner (R28's views against R22's). A positive change
asks more of the chip: a setup or hold constraint that grows, or an output
that leaves later.

.. table:: Table 14. ajka_agc port arcs, release 2.0 against 1.1 (ns)

   =======================  ===========  ===============  ===============  ===============
   Arc                      Arcs         slow             typical          fast
   =======================  ===========  ===============  ===============  ===============
   clock to output          772          -3.17 to -1.54   -2.00 to -0.95   -1.43 to -0.64
   TDO, falling TCK         2            -0.89 to -0.83   -0.53 to -0.49   -0.33 to -0.31
   setup constraint         679          +0.39 to +3.44   +0.27 to +2.10   +0.19 to +1.41
   hold constraint          659          -3.13 to -0.53   -1.90 to -0.35   -1.26 to -0.24
   =======================  ===========  ===============  ===============  ===============

The setup constraints grow because each input is captured earlier after
the clock pin's edge. The top's sign-off run times every port against the
budgets of Table 4, which count from the mean arrival at the block's
registers, not from the pin, and meets them (runs R28, R30 and R31). The chip's clock
must therefore reach the pin earlier by the insertion delay of Table 5,
not by release 1.1's. The clock tree path arcs of the top's
model run to the partitions' clk_core pins as well as to the registers, so
their minimum (0.96 ns at the slow corner) is not a register's insertion;
Table 5 gives that. The partition's own views moved by up to 1.02 ns on a
setup constraint (bist_addr[7], slow) and 0.57 ns on a clock-to-output
(scan_out[6], slow). ``make view-diff OLD_VIEWS=DIR`` writes the full lists
of both levels to build/views/diff, one line for each arc that moved by
more than 10 ps.

10 Spare cells
==============

Both levels carry spare-cell groups for metal-only ECOs (Ajka-AGC
Specification, section 6.4). Each group holds twelve cells, named
spare_<i>_<j>_<kind> after the group's lattice point. Table 15 lists them.

.. table:: Table 15. Contents of a spare-cell group

   ======  ================  ==========================================
   Kind    Cell              Connection
   ======  ================  ==========================================
   inv     sg13g2_inv_1      input tied low, output open
   buf     sg13g2_buf_2      input tied low, output open
   nand2   sg13g2_nand2_1    inputs tied low, output open
   nor2    sg13g2_nor2_1     inputs tied low, output open
   mux2    sg13g2_mux2_1     inputs tied low, output open
   ao21    sg13g2_a21o_1     inputs tied low, output open
   oa21    sg13g2_o21ai_1    inputs tied low, output open
   flop    sg13g2_sdfrbpq_1  D, SCD, SCE and CLK tied low, RESET_B high
   tiehi   sg13g2_tiehi      drives the flop's RESET_B
   tielo0  sg13g2_tielo      drives the group's tied-low inputs
   tielo1  sg13g2_tielo      drives the group's tied-low inputs
   tielo2  sg13g2_tielo      drives the group's tied-low inputs
   ======  ================  ==========================================

A group takes 161.5 um2 of cells in a box 24.0 um wide and two rows high.
The groups stand on a lattice of 150 um pitch in x and y over the
standard-cell rows, at least 20 um from every SRAM and partition, so an ECO
net runs at most about 150 um to its nearest group. Every spare is FIXED.
The gates and ties are dont_touch, and the spare flops stand outside every
scan chain and clock tree. Table 16 gives the count of each level in
release 2.2 (check-spares, run R31).

.. table:: Table 16. Spare-cell groups, release 2.2 (run R31)

   ========  ======  =====  ==========  ==========================================
   Level     Groups  Cells  Cell area   Regions
   ========  ======  =====  ==========  ==========================================
   agc_quad  44      528    7,105 um2   16 west, 16 east, 6 south, 3 north and
                                        3 in the SRAM column's channels
   ajka_agc  75      900    12,111 um2  52 in the north strip, 12 in the west end
                                        margin and 11 in the east end margin
   Block     251     3,012  40,532 um2  four partitions and the top
   ========  ======  =====  ==========  ==========================================

Each level writes its groups with their lattice indices and positions to
spares.tsv in its build folder. A metal-only ECO that uses spares must
leave cells named spare_* out of the frozen check of the layout that it
changes.

11 Status
=========

Release 2.2 was built by one ``make signoff`` from a clean checkout with
an empty build folder and judged by the ordinary and the release runs of
the sign-off command (run R31). It lays both levels out on release 2.0's
outlines, supply taps, port budgets and limits, with four RTL mends
against release 2.0: the baseline window restarts in two steps after a
BIST hold, the MBIST fail flags take no reset, the TAP updates its run
bit, fail register, instruction and done bit on the falling edge of TCK,
and a window SRAM is read only while the track's read flag is set, so that
its two ports never address one word at one edge. Both configurations give
SIGNOFF PASS in both kinds of run: agc_quad with 29 checks (setup
+0.118 ns, hold +0.049 ns; the lock check was not applicable where R31's
clone lay, and a lock-only run there passed), ajka_agc with 31 (setup 0.000 ns where the scan lockup latches borrow time, hold +0.075 ns,
DRC and LVS clean). Every project check passes, among them flat timing on both standard-cell Liberty
revisions, the partition's timing under the top's TopMetal1 straps, the
clk_core insertion limit and the partition's final utilization (53.3 %). The release runs leave out the kit's extra DRC
rules, as the command does above 10,000 cells, and the ordinary runs of
the same build pass them. The kit's minimum-density rules are left to the
chip's fill.

The partition's timing views carry the 5 % derates and assume at most
0.25, 0.35 and 0.45 ns of slew at its clock pin at the fast, typical and
slow corners, and check-quad-clock-slew holds the top's tree to that slew.
The partition's abstract view gives its TopMetal1 supply straps at their
exact shapes, so the slots between them are free for the top's straps.
The partition's abstract view gives each input pin the gate area that its
net reaches inside (ANTENNAGATEAREA) and no diffusion area, so that a
top's antenna check judges its own wire into the pin; a top should still
put a diode beside each input pin on its side of the edge, as ajka_agc
does (Ajka-AGC Specification, section 6.5). Release 2.2's merged GDS
breaks the kit's antenna rule on 23 nets once a diode counts only from the
metal level that joins it (worst ratio 466 on Metal3 against 200, at
u_quad0's cfg_ctrl[18]), which the sign-off command does not judge.
``make check-antenna`` judges the merged GDS of the flow at the head of
the repository, whose layouts are not a release yet. Releases 1.1 (run R22), 2.0 (run R28) and 2.1 (run R30) stay rebuildable
from their own commits. The project's open items (some design review findings) are
listed in signoff/pending and in the README.
