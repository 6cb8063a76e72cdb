.. ============================================================================
.. r33_pin_diodes.rst  Top diodes beside the partition input pins
.. ============================================================================

R33 Top Diodes Beside the Partition Input Pins
==============================================

R33 rebuilds the top with the flow of commit ``8cc7a51`` in R32's build
folder, with 8 OpenROAD threads as every run, by make targets
(``make finish-top``), not by ``make signoff``. It was started at 22:46 UTC
on 2026-12-29. The partition's layout is R32's: its route stage and ECO
rounds kept their stamps, and only its finishing stage (fill, GDS) and
its views ran again, since the view session changed.

Cause
-----

R32's merged top GDS failed ``make check-antenna`` on two hold delay cells
inside partitions: bist_addr[5] of u_quad3 at 259.95 from Metal3 and
cfg_level[64] of u_quad1 at 232.36 from Metal2. In the partition's final
database, bist_addr[5]'s pin lies on Metal2 at the north edge; the delay
cell hold13021 stands 14 um below it and the net's diode edge_diode_38
37 um below it. The top's wire into the pin reached the delay cell's gate
through Metal2 and Metal3 while that diode was joined only higher up. The
partition's own GDS passes the same check, so the top's metal made the
difference.

Change
------

- ``flow/ajka_agc/pin_diodes.tcl`` puts a diode on the top's side of each
  partition input pin (Ajka-AGC Specification, section 6.5).
- The partition's abstract view carries ANTENNAGATEAREA on each input
  pin (587 of 639; the other 52 reach only the partition's diode).
- The top's last fix round gives a buffered driver's SRAM pins a buffer of
  their own and moves each diode with the load nearest to it.

A trial global route from R32's tree database with the new diodes needed
20 extra iterations (16 without) and left no overflow.

Top
---

The top's stages from its floorplan to its GDS ran between 22:52 and
01:07 (the first fix stage was run three times; see below). The flow's
progress lines:

::

   diodes: ajka_agc: 1319 added (port 0, port_load 0, quad_load 866, sram 453)
   diodes: ajka_agc: 2061 added beside partition input pins, 492 pins with no free site within 20.0 um
   diodes: ajka_agc: quad_pin   2064 pins with a diode, median 6.3 um, 90% within 6.7 um, farthest 19.8 um
   route: global route: slow setup WNS 0.000 TNS 0.00, slow hold WNS -0.141 TNS -0.34, fast setup WNS 0.000 TNS 0.00, fast hold WNS -0.141 TNS -1.34
   route: global route repaired (1): slow setup WNS 0.000 TNS 0.00, slow hold WNS 0.212 TNS 0.00, fast setup WNS 0.000 TNS 0.00, fast hold WNS 0.051 TNS 0.00
   detail: router violations 0, antenna nets 1
   eco: 6_1_eco: router violations 0, antenna nets 0
   eco: 6_2_eco: router violations 0, antenna nets 0
   eco: 6_3_eco: router violations 0, antenna nets 0
   eco: 6_eco: router violations 0, antenna nets 0
   extract: 6_eco slow hold WNS 0.270
   extract: 6_eco fast hold WNS 0.081
   fix: 6_fix_1: 23 drivers of slew or capacitance misses (wires read 25% heavier) get 23 sg13g2_buf_8
   fix: 6_fix_1: router violations 0, antenna nets 0
   fix: 6_fix: 0 delay cells in front of data pins below 0.03 ns of hold, 29 nets to route again
   fix: 6_fix: router violations 0, antenna nets 0

The 492 pins without a top diode are the 387 west inputs of u_quad1 to
u_quad3, which face channels blocked for cells, and 105 of u_quad0's 129
west inputs, whose rows the FIRM west pass-through registers fill. Each
ECO and fix round added 29 quad_load diodes again for the same 29 gates,
whose nearest diode after each round lies 41.3 to 41.8 um off, so none of them counts.
The final top holds 3,915 diodes: 1,319 from the route stage's block edge
step, 2,076 beside partition input pins, 242 from the ECO and fix rounds
and 278 from repair_antennas.

The first fix stage stopped twice. In its first version it removed the
diodes of each buffered net with odb::dbInst_destroy, and repair_antennas
then crashed later in the session (signal 11 in
RepairAntennas::setDiodeLoc), also when the removal was moved ahead of
the incremental global route. The committed version removes no diode.
None of the 23 violating drivers drove an SRAM pin in this run, so the
SRAM buffer group added no cell.

Antenna check
-------------

``make check-antenna`` on the merged top GDS (1,947 s on 4 threads):

::

   check-antenna: PASS, 31 rules ran, 34 metal markers of ratio 200 to 220 listed

The 34 markers are the gate polygons of five gates: hold12473
(sg13g2_dlygate4sd3_1 on the top port net axi_awaddr[5]) at 202.45 from
Metal4, u_track_regs2/_1159_ (sg13g2_mux4_1) at 201.13 from Metal3,
u_regfile/_0810_ (sg13g2_mux4_1) at 200.57 from Metal4, and the
partition's g_track[2].u_track/u_gain/_1206_ at 200.41 in one partition
instance. ``make check-antenna-quad`` on the partition's GDS, written
again by its finishing stage, passed as in R32 (8 markers at 200.41).

Sign-off
--------

The partition's ordinary sign-off run on its new GDS (``signoff run
signoff/agc_quad.toml -j 6``) gave the figures of R32:

::

   SIGNOFF PASS agc_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's first ``--release`` run passed 30 checks and failed record: the
cell area (395,730 um2 against the 381,401 recorded) and the excepted
endpoints (288 against 256) had moved. The cell area holds the 2,076 new
diodes (5.44 um2 each). The exceptions from the scan_in ports now reach 24
path ends in the func and bist modes where 16 make 256: the top's
repair_antennas, which sees u_quad0's scan_in pins through the view's gate
areas, put a diode on each of the 8 scan_in nets, and a diode's pin ends
a path. 8 pins in 2 modes under set_max_delay and set_false_path make the
32; R32's counts per exception were not kept, so this is the arithmetic,
not a comparison. ``signoff run signoff/ajka_agc.toml --only
placement,exceptions --record`` wrote the two figures to
``runs/signoff.csv``.

The top's ordinary sign-off run (``signoff run signoff/ajka_agc.toml -j 6``,
started before the record was written; its record check, the last, read
the file after it):

::

   PASS  antenna      1 of 1 items passed, 176 s
   PASS  electrical   28 of 28 items passed, 339 s
   PASS  slack        63 of 63 items passed, 340 s
   PASS  lvs          11 of 11 items passed, 973 s
   PASS  drc          3 of 3 items passed, 3975 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... cell_area_um2=3.9573e+05 wire_length_um=4.3613e+06 power_mw=394.29 period_ns=7.27 setup_slack_ns=0 hold_slack_ns=0.096362 timed_endpoints=23240 exceptions=21 excepted_endpoints=288 max_delays_ns=57.27
   SIGNOFF PASS ajka_agc: 31 passed; not applicable: frozen, rebuilt, faults

Sign-off's antenna check no longer notes the inputs of agc_quad as not
checked. The capture SRAM pins that broke the slew limit in R32 are met:
the electrical check passes in every mode.

.. list-table:: Table 1. ajka_agc, release 2.2 (R31), R32 and R33
   :header-rows: 1

   * - Figure
     - R31
     - R32
     - R33
   * - Sign-off
     - PASS, 31 checks
     - FAIL (electrical)
     - PASS, 31 checks
   * - Hold slack, fast
     - +0.075 ns
     - +0.078 ns
     - +0.096 ns
   * - Power at test=virus
     - 395.0 mW
     - 394.25 mW
     - 394.29 mW
   * - Cell area (sign-off)
     - 383,219 um2
     - 386,680 um2
     - 395,730 um2
   * - check-antenna
     - FAIL, 23 nets, worst 466
     - FAIL, 2 gates, worst 259.95
     - PASS, worst standing 202.45

After the record, the top's second ``--release`` run gave ``SIGNOFF PASS
ajka_agc: 31 passed`` and the partition's ``--release`` run on its new GDS
``SIGNOFF PASS agc_quad: 30 passed``.
