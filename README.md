# Ajka-AGC

Ajka-AGC is the 16-track digital AGC and baseline-wander restorer of a tape
drive read channel, in IHP SG13G2 at 137.5 MHz. Each track takes one 8-bit ADC
sample per core cycle, applies an adaptive gain and an LMS-adapted MR asymmetry
correction, subtracts a running sum of its last 256 decision errors held in a
two-port SRAM, and slices the result to a ternary PR4 tentative decision. A
thermal asperity detector freezes adaptation during dropouts. The top level
adds an AXI4-Lite register file, a 256-cycle capture buffer, memory BIST of all
18 SRAMs behind a JTAG TAP, and a 3-cycle pass-through of the write
formatter's 128-bit bus. The partition `agc_quad` (four tracks) is hardened
once and placed four times under the top `ajka_agc`.

![Routed top level, first whole sign-off run](runs/ajka_agc_route.png)

The specification is in `doc/spec.rst`, the port and register view in
`doc/interface.rst`, the notes for chip integration in `doc/integration.rst`
and the review record in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels have been taken to a routed GDS
and judged by a whole `signoff run` in every mode at every corner, after the
last RTL change (`runs/r10_reset_gates_rebuild.rst`).

- agc_quad: **SIGNOFF PASS** (29 checks passed, none open).
- ajka_agc: SIGNOFF OPEN, 25 checks passed and 5 open, every failure under
  its row. Gate-level runs, clocks, crossings, constraints, antennas, DRC,
  LVS and the levels check pass. Open, each in
  `signoff/pending` with its figure and cause: setup -0.762 ns on the
  cap_sel paths from the register file into the capture block (hold is met),
  4 capacitance pins and 400 unbuffered input ports, static IR drop 1.162%
  (VDD) and 0.858% (VSS) against 0.64%, and the partition scan
  inputs that equivalence and the RTL comparison read as changed. The last
  is a limit of the sign-off command, which takes only ports under
  `[[inserted]]`; `make check-scan-top` shifts every chain through both
  levels in its place.
- Own checks: `check-scan-top`, `check-skew`, `check-xreset` and
  `test-random-start` pass; `check-flat-timing` fails (setup -0.379 ns,
  hold -0.081 ns) and `check-final-floorplan` fails on the partition's
  utilization (54.5% against 52 +/- 2%).

RTL freeze is declared at commit `3d22cde`. One change followed, called for
by the gate-level report of the first whole top run: the clock gates in
front of registers with an asynchronous reset open while reset is asserted
(commit `b3fadd9`). Any further RTL change needs a reason from a report, a
review or a failing test.

The figures below come from the runs of `runs/r10_reset_gates_rebuild.rst`,
made with the flow of commit `345826f`, except where a row names an earlier
run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16 | bench `test=sustained` (`bench_samples_per_cycle`) |
| Gain loop latency | at most 8 cycles | 7 | bench `test=loops` |
| Baseline loop latency | at most 8 cycles | 3 | bench `test=loops` |
| Pass-through latency | exactly 3 cycles | 3 | bench `test=passthrough` |
| Bench runs | all pass, under 40 s | 10 of 10, about 5 s | `signoff run --only bench`, both levels |
| Bench from random starts | | 64 of 64 runs | `make test-random-start` |
| Mutants, all / control | 26 of 30 / 14 of 20 | pass at both levels | R10 |
| Coverage, lines / branches | 90% / 90% | pass at both levels | R10 |
| Partition cells | planned 17,000 (limit 34,000) | 26,713 synthesized cells | R10 |
| Top own cells | planned 11,000 (limit 22,000) | 8,537 logic cells | R09 |
| Die outline | about 3:1 | 4,732.80 x 1,625.40 um (2.91:1) | R10 |
| Partition outline | | 1,120.80 x 1,254.96 um | R10 |
| Partition utilization | 52 +/- 2% at final placement | 54.5% (`check-final-floorplan`, open) | R10 |
| Partition local density | no region above 60% | peak bin 72% at placement (open) | R10 |
| agc_quad setup / hold, every mode and corner, extracted | met | +0.086 / +0.025 ns | R10 |
| agc_quad clock skew / port skew / clock-pin slew | clock-pin slew at most 150 ps | 0.412 ns / 0.121 ns / 79 ps | R10 |
| agc_quad static IR drop at virus power | at most 0.96% | 0.202% (2.42 mV) at 80.8 mW | R10 |
| agc_quad DRC / LVS | clean | clean / clean | R10 |
| ajka_agc setup / hold, extracted (top's own paths, partitions by views) | met | -0.762 ns / met | R10 |
| ajka_agc port skew, clock-pin slew | 0.5 ns, 150 ps | pass | R10 |
| Flat setup / hold across both levels (`check-flat-timing`) | met | -0.379 ns (slow) / -0.081 ns (fast) | R10 |
| Core skew across the hierarchy (`check-skew`) | at most 0.7 ns | 0.565 (slow), 0.404 (typical), 0.324 ns (fast) | R10 |
| ajka_agc static IR drop at virus power | at most 0.64% | 1.162% VDD, 0.858% VSS | R10 |
| ajka_agc DRC / LVS | clean | clean (0 markers) / clean | R10 |
| Scan chains, shifted through both levels (`check-scan-top`) | 8 chains | 8 pass, 5,110 shift cycles | R10 |

Open items stand in `signoff/pending`, one row each with its figure and cause.
Rows without a colon are the project's own checks, and a reason that begins
with 'tool:' is a limit of the sign-off command.

### Supply taps

The twelve supply taps of the top are landings on TopMetal2, 20 um wide, on
the long edges of the die. Their centres:

| Net | Edge | x (um) | y (um) |
|---|---|---|---|
| VDD | south | 763.80, 2,341.40, 3,919.00 | 20.00 |
| VSS | south | 813.80, 2,391.40, 3,969.00 | 32.50 |
| VDD | north | 763.80, 2,341.40, 3,919.00 | 1,597.89 |
| VSS | north | 813.80, 2,391.40, 3,969.00 | 1,610.39 |

## Tools

The project needs, as installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU Make, Python 3,
the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow scripts in
`$FLOW_HOME` (platform files read at run time), and the sign-off command
`signoff`, which judges every level. Only its verdict `SIGNOFF PASS` counts as
signed off.

## Test command

    make ci

This is what `.ci/run` calls. It runs, at both levels, `signoff run` with the
lock, design, bench, coverage and mutant checks; the partition bench at two
LMS engines (`make test-lms2`); the top bench from random starts
(`make test-random-start`); the four-state reset simulation; the partition
flow from synthesis through
placement with its constraint, supply and floorplan checks and the early
sign-off run; and the early sign-off run of the top on its synthesized
netlist. It ends with a line `ci: N passed, N failed`.

## Build

`build/` holds every result and is never committed. `make` rebuilds from the
committed files; a stage reruns when the content of its inputs changes.

| Target | Result |
|---|---|
| `make synth-quad`, `make synth-top` | netlists in `build/synth/` |
| `make place-quad` | floorplan, grid, scan and placement of agc_quad in `build/agc_quad/` |
| `make abstract-quad` | LEF and per-corner Liberty of the placed partition |
| `make final-quad` | clock tree, routing, repair on the extracted routing, GDS, netlist and per-corner views of agc_quad |
| `make signoff-quad` | sign-off layout and timing groups of the routed partition |
| `make place-top` | floorplan, grid, scan and placement of ajka_agc in `build/ajka_agc/` |
| `make cts-top`, `make route-top`, `make detail-top` | clock tree, global and detailed routing of ajka_agc |
| `make eco-top` | two repair rounds of ajka_agc on its extracted routing (shift hold, then functional) |
| `make finish-top` | fill, netlist, SPEF and merged GDS of ajka_agc |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `make check-final-floorplan` | utilization, SRAM channels, margins and partition channels of both routed levels |
| `make check-flat-timing`, `make check-skew` | flat timing and clk_core spread across both levels in sta |
| `make check-xreset`, `make check-scan-quad`, `make check-scan-top` | four-state reset simulation, scan shift through every chain |
| `make check-selftest check-flat-selftest check-floorplan-selftest` | each own check run on broken inputs, where it must fail |
| `make test-lms2` | partition bench at LMS_ENGINES 2 |
| `make test-random-start` | top testbench from 32 random starts, sustained and loop tests |
| `make signoff` | both levels to GDS, both sign-off runs and the own checks (hours, outside CI) |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and reference model |
| `constraints/` | SDC by level and mode (func, shift, bist) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table, run records, layout pictures |
