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
and judged by a whole `signoff run` in every mode at every corner.

- agc_quad: **SIGNOFF PASS** (29 checks passed, none open), its fourth whole
  run (`runs/r09_signoff_both.rst`).
- ajka_agc: the first whole run (`runs/r09_signoff_both.rst`) gave SIGNOFF
  FAIL, 17 checks passed and 13 failed; every failure stands in
  `signoff/pending` with its figure and cause. The largest are LVS shorts and
  spacing markers where the top was routed on the partition's placement
  abstract, NW.b markers where the window SRAMs abut inside each partition,
  gate-level runs that fail from one random start (registers with an
  asynchronous reset behind clock gates closed during reset), and timing and
  skew after routing.
- The top flow now reads the routed partition's abstract, and the rebuilt top
  was judged in part (every layout and timing check except drc, no bench
  runs): LVS is clean and the levels check passes, while antenna (2 nets),
  timing, clocks, electrical, IR and one constraint check still fail.

RTL freeze is declared at commit `3d22cde`, the last change to `rtl/`. Any
later RTL change needs a reason from a report, a review or a failing test.
The first such reason stands open: the gate-level random-start failure above
calls for the track clock gates to be opened while reset is asserted
(`signoff/pending`, row `ajka_agc:gatesim:*`).

The figures below come from the runs of `runs/r08_quad_tree_eco.rst` and
`runs/r09_signoff_both.rst`, made with the flow of commit `6bbfbff`,
except where a row names an earlier run. The top's whole run was made on the
layout that the flow of commit `41259b1` builds (placement abstract).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16 | bench `test=sustained` (`bench_samples_per_cycle`) |
| Gain loop latency | at most 8 cycles | 7 | bench `test=loops` |
| Baseline loop latency | at most 8 cycles | 3 | bench `test=loops` |
| Pass-through latency | exactly 3 cycles | 3 | bench `test=passthrough` |
| Bench runs | all pass, under 40 s | 10 of 10, about 5 s | `signoff run --only bench`, both levels |
| Mutants, all / control | 26 of 30 / 14 of 20 | pass at both levels | R09 |
| Coverage, lines / branches | 90% / 90% | pass at both levels | R09 |
| Partition cells | planned 17,000 (limit 34,000) | 26,338 logic cells | R09 |
| Top own cells | planned 11,000 (limit 22,000) | 8,537 logic cells | R09 |
| Die outline | about 3:1 | 4,746.24 x 1,621.62 um (2.93:1) | R07 |
| Partition outline | | 1,124.16 x 1,251.18 um | R04 |
| Partition utilization | 52 +/- 2% at final placement | 52.8% (`check-final-floorplan`), 53.8% by sign-off's count | R09 |
| Partition local density | no region above 60% | peak bin 75% (open) | R04 |
| agc_quad setup / hold, every mode and corner, extracted | met | +0.145 / +0.015 ns | R09 |
| agc_quad clock skew / clock-pin slew | clock-pin slew at most 150 ps | 0.314 ns / 106 ps | R09 |
| agc_quad static IR drop at virus power | at most 0.96% | 0.275% (3.3 mV) at 77.6 mW | R09 |
| agc_quad DRC / LVS | clean | clean / clean | R09 |
| ajka_agc setup / hold, extracted (top's own paths, partitions by views) | met | first run -0.520 / -0.925 ns; rebuilt -0.748 / -0.825 ns | R09 |
| Flat setup / hold across both levels (`check-flat-timing`) | met | rebuilt -0.534 / -0.324 ns (slow), hold -0.149 ns (fast) | R09 |
| Core skew across the hierarchy (`check-skew`) | at most 0.7 ns | rebuilt 1.389 (slow), 0.776 (typical), passes at fast | R09 |
| ajka_agc static IR drop at virus power | at most 0.64% | first run 0.883% (10.6 mV) at 42.1 mW own power; rebuilt 1.380% | R09 |
| ajka_agc DRC / LVS | clean | first run 4,371 markers / 9 shorts; rebuilt not run / clean | R09 |
| Scan chains, shifted through both levels (`check-scan-top`) | 8 chains | 8 pass, 5,110 shift cycles | R09 |

Open items stand in `signoff/pending`, one row each with its figure and cause.
Rows without a colon are the project's own checks.

### Supply taps

The twelve supply taps of the top are landings on TopMetal2, 20 um wide, on
the long edges of the die. Their centres:

| Net | Edge | x (um) | y (um) |
|---|---|---|---|
| VDD | south | 766.04, 2,348.12, 3,930.20 | 20.00 |
| VSS | south | 816.04, 2,398.12, 3,980.20 | 32.50 |
| VDD | north | 766.04, 2,348.12, 3,930.20 | 1,594.11 |
| VSS | north | 816.04, 2,398.12, 3,980.20 | 1,606.61 |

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
