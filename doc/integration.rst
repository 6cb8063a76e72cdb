.. ============================================================================
.. integration.rst  Chip integration notes for ajka_agc
.. ============================================================================

###########################
Ajka-AGC Integration Notes
###########################

1 Block
=======

ajka_agc is one hard block in IHP SG13G2. Its outline at placement is
4,732.80 x 1,625.40 um (about 2.91 to 1). The Ajka-AGC Specification,
section 6.3, derives it from the synthesized partition and gives the reason
for its north strip of 355.32 um. The outline is fixed at RTL freeze.
The block routes signals on Metal1 to TopMetal1 and uses TopMetal2 for power
only. The ports, registers and
their behaviour are given in the Ajka-AGC Interface Specification.

2 Clocks
========

Table 1 lists what the chip must supply.

.. list-table:: Table 1. Clock requirements
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Frequency
     - Requirement
   * - clk_core
     - 137.5 MHz
     - Enters at the middle of the north edge.
   * - clk_cfg
     - 68.75 MHz
     - clk_core divided by 2 from the same source, with its rising edges
       aligned to rising edges of clk_core
   * - jtag_tck
     - 20 MHz
     - Asynchronous to both. TDO changes on the falling edge.

The block times every path between clk_cfg and clk_core as a synchronous
path, with the two edges aligned at the ports and no synchronizer. Skew
between the two clock ports therefore adds directly to these internal paths.
The chip must hold that skew within the setup and hold slack that the block's
sign-off reports show for the clk_cfg to clk_core paths. In shift mode every
clock port runs at 50 ns.

3 Resets
========

All three resets are active low and may be asserted asynchronously. The
block synchronizes the release of each, and also the assertion of
rst_core_n and rst_cfg_n, in its own domain. Table 2 gives the minimum
lengths, which hold with the clocks running. The Ajka-AGC Specification,
section 4.3, derives them.

.. list-table:: Table 2. Minimum reset lengths
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Clock
     - Minimum length
   * - rst_core_n
     - clk_core
     - 32 cycles
   * - rst_cfg_n
     - clk_cfg
     - 16 cycles
   * - jtag_trst_n
     - jtag_tck
     - 4 cycles, or any length with TCK stopped

The resets may be released in any order. At power-up the clocks must run
while rst_core_n and rst_cfg_n are low, because the synchronizer flops have
no clear of their own. Software should wait until STATUS[0] reads 0 before it
accesses the capture or the loop-state readback, which return SLVERR while
the core is in reset. In shift mode the reset pins must be held high.

4 Power
=======

The supplies are VDD and VSS. They enter at twelve taps on TopMetal2, three
per rail on each long edge. Each tap is a 20 um wide landing at the die edge.
The taps lie at W/6, W/2 and 5W/6 of the die width W, with VDD 25 um west and
VSS 25 um east, and they move with the outline. Table 3 gives their centres
for the present outline, which are the same on the south edge (y = 0) and
the north edge (y = 1,625.40 um).

.. list-table:: Table 3. Supply taps
   :header-rows: 1
   :widths: 25 25 25 25

   * - Net
     - West tap, x
     - Middle tap, x
     - East tap, x
   * - VDD
     - 763.80 um
     - 2,341.40 um
     - 3,919.00 um
   * - VSS
     - 813.80 um
     - 2,391.40 um
     - 3,969.00 um

Each landing runs inward from the die edge to the block's outermost
TopMetal2 strap of its rail. The landings are centred at y = 20.00 um (VDD)
and 32.50 um (VSS) on the south edge and at y = 1,597.89 um (VDD) and
1,610.39 um (VSS) on the north edge.

The block's IR-drop target of 2 % at 1.25 times the virus power is measured
from the taps, so the drop in the chip's supply network up to the taps is not
part of it. The block's limits at virus power are 0.64 % for the top level
and 0.96 % for a partition, 1.6 % together.

5 Pins
======

The pin edges and the port budgets are given in the Ajka-AGC Specification,
section 5.1. The ADC bus sits on the south edge in track order under its
partitions, and det_data on the north edge in track order above them. The
pass-through bus enters on the west edge and leaves on the east edge at the
height of the partition row. AXI4-Lite and JTAG are at the east end of the
north edge, and the clocks and resets at its middle. The block's timing
assumes a sg13g2_buf_2 driving every input and 20 fF on every output.

6 Hand-off views
================

The Makefile is to build every view from the repository and the installed
tools. Table 4 lists the views. The partition's GDS, netlist, SPEF, LEF and
slow and fast Liberty are built by ``make final-quad``; the top level is not
yet routed, so the block's own views cannot be delivered at present.

.. list-table:: Table 4. Hand-off views
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Contents
     - Variants
   * - GDS
     - Layout of ajka_agc with its four partitions
     - one
   * - LEF
     - Abstract with pins, blockages and supply taps
     - one
   * - Liberty
     - Timing model of the block's ports
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
   * - Netlist
     - Verilog of both levels after scan insertion
     - one
   * - SPEF
     - Extracted parasitics
     - slow, typical and fast
   * - SDC
     - Constraints of the block's ports
     - func, shift and bist

Table 5 lists the make targets that exist now. Every result is written under
build/.

.. list-table:: Table 5. Make targets
   :header-rows: 1
   :widths: 28 72

   * - Target
     - Result
   * - ``synth-quad``
     - Synthesized netlist of agc_quad
   * - ``synth-top``
     - Synthesized netlist of the top's own logic, with agc_quad as a black
       box
   * - ``place-quad``
     - agc_quad through floorplan, power grid, scan insertion and placement
   * - ``abstract-quad``
     - LEF and slow, typical and fast Liberty of the placed agc_quad, for
       the top flow
   * - ``final-quad``
     - agc_quad through clock tree, routing, repair on the extracted routing
       (``eco-quad``) and fill, with its GDS, netlist, SPEF, LEF and one
       Liberty view per corner
   * - ``signoff-quad``
     - The sign-off layout and timing groups on the routed agc_quad
   * - ``place-top``
     - ajka_agc through floorplan, macro and pin placement, power grid and
       placement
   * - ``finish-top``
     - ajka_agc through clock tree, routing with partition boundary diodes,
       antenna repair and fill, with its netlist, SPEF and merged GDS
   * - ``check-floorplan``
     - Floorplan and scan targets of the placed agc_quad
   * - ``check-xreset``
     - Four-state reset simulation of the top RTL (Icarus)
   * - ``check-scan-quad``
     - Scan shift simulation through every chain of agc_quad
   * - ``check-scan-top``
     - Scan shift simulation through the top's 8 chains and the four
       partitions, in phase and with the clocks skewed
   * - ``check-final-floorplan``
     - Utilization and SRAM pin channels of the routed agc_quad, margins,
       channels and capture SRAMs of the routed ajka_agc
   * - ``check-flat-timing``
     - Setup and hold across both levels in sta, every mode, slow and fast
   * - ``check-skew``
     - clk_core spread over every register and SRAM clock pin of both
       levels, at every corner
   * - ``check-selftest``, ``check-flat-selftest``,
       ``check-floorplan-selftest``
     - Each of the project's checks, run on a broken copy of its input,
       where it must fail
   * - ``test-lms2``
     - Testbench of agc_quad alone with LMS_ENGINES at 2
   * - ``ci``
     - The checks run on every landing
   * - ``signoff``
     - Both levels to GDS, both sign-off runs and the project's checks
