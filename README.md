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

![Placed top level (partitions as abstracts)](runs/ajka_agc_place.png)

The specification is in `doc/spec.rst`, the port and register view in
`doc/interface.rst`, the notes for chip integration in `doc/integration.rst`
and the review record in `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, the reference model and the
self-checking testbench are complete at full size, and both levels are placed
on their designed floorplans. The partition has a clock tree, routing, GDS and
per-corner views from its own flow, and its first whole sign-off run fails on
four checks (DRC, hold, clock slew, electrical) that `signoff/pending` lists.
The top level has scan chains, a clock tree and detailed routing with no
router violation, but antenna violations remain and it has no sign-off run
yet. The figures below come from commit `586dd00`, whose CI on a fresh clone
passed (8 passed, 0 failed). The agc_quad sign-off figures come from the run
made at commit `9f3d0c4`; nothing of the partition has changed since.

The table compares the targets of the specification with what has been
measured so far.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16 | bench `test=sustained` (`bench_samples_per_cycle`) |
| Gain loop latency | at most 8 cycles | 7 | bench `test=loops` |
| Baseline loop latency | at most 8 cycles | 3 | bench `test=loops` |
| Pass-through latency | exactly 3 cycles | 3 | bench `test=passthrough` |
| Bench runs | all pass, under 40 s | 10 of 10, about 5 s | `signoff run --only bench`, both levels |
| Mutants, all / control | 26 of 30 / 14 of 20 | top 26 / 18, partition 27 / 19 | `signoff run --only mutants` |
| Coverage, lines / branches | 90% / 90% | 99.5% / 94.2% (top bench) | `signoff run --only coverage` |
| Partition cells | planned 17,000 (limit 34,000) | 26,701 at LMS_ENGINES 2 | `runs/r01_first_synthesis.rst` |
| Top own cells | planned 11,000 (limit 22,000) | 8,791 | `runs/r01_first_synthesis.rst` |
| agc_quad placed setup WNS, slow corner | no worse than -0.36 ns at placement | +0.084 ns | `runs/r04_floorplan_aspect.rst` |
| ajka_agc placed setup WNS, slow corner | no worse than -0.36 ns at placement | +0.054 ns | `runs/r04_floorplan_aspect.rst` |
| Die outline | about 3:1 | 4,746 x 1,622 um (2.93:1) | `runs/r07_top_back_end.rst` |
| Partition utilization | 52 +/- 2% at final placement | 52.8% (routed) | `runs/r06_quad_signoff.rst` |
| Partition local density | no region above 60% | peak bin 75% (open) | `runs/r04_floorplan_aspect.rst` |
| agc_quad setup / hold, every mode and corner, extracted | met | +0.035 ns / -0.040 ns (fast, 2 endpoints) | `runs/r06_quad_signoff.rst` |
| ajka_agc setup / hold at global route | met | 0.000 ns / +0.007 ns | `runs/r07_top_back_end.rst` |
| ajka_agc setup and hold, extracted | met | not yet run | |
| Core skew across the hierarchy | at most 0.7 ns | about 0.8 ns at global route (open); inside agc_quad 0.389 ns against its 0.3 ns share | `runs/r07_top_back_end.rst` |
| agc_quad static IR drop at virus power | at most 0.96% | 0.23% (2.76 mV) at 73.5 mW | `runs/r06_quad_signoff.rst` |
| ajka_agc static IR drop at virus power | at most 0.64% | not yet run | |
| agc_quad clock-pin slew at typical | at most 150 ps | 349 ps (56 pins, open) | `runs/r06_quad_signoff.rst` |
| agc_quad DRC / LVS | clean | 4 M1.e markers (open) / clean | `runs/r06_quad_signoff.rst` |
| agc_quad sign-off | SIGNOFF PASS | FAIL: 25 checks pass; drc, slack, clocks, electrical fail | `runs/r06_quad_signoff.rst` |

Open items stand in `signoff/pending`, one row each with its figure and cause.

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
LMS engines (`make test-lms2`); the partition flow from synthesis through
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
| `make final-quad` | clock tree, routing, GDS, netlist and per-corner views of agc_quad |
| `make signoff-quad` | sign-off layout and timing groups of the routed partition |
| `make place-top` | floorplan, grid, scan and placement of ajka_agc in `build/ajka_agc/` |
| `make cts-top`, `make route-top`, `make detail-top` | clock tree, global and detailed routing of ajka_agc |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `make test-lms2` | partition bench at LMS_ENGINES 2 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, reference model, pending list |
| `constraints/` | SDC by level and mode (func, shift, bist) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table, run records, layout pictures |
