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

![Routed top level of run R13 on the frozen outline, after its first ECO round and before the unfinished second one](runs/ajka_agc_route.png)

![Routed agc_quad of run R11, on the frozen outline](runs/agc_quad_route.png)

The specification is in `doc/spec.rst`, the port and register view in
`doc/interface.rst`, the notes for chip integration in `doc/integration.rst`
and the review record in `doc/design_review.rst`.

## Status

The design is **not signed off**. The outline and the supply taps are now
frozen in the top's limits (die 4,840.32 x 1,655.64 um, partition 1,147.68 x
1,285.20 um), and both levels were rebuilt on them in run R11
(`runs/r11_frozen_outline.rst`, flow of commit `6c88a10` and the stage fixes
that the record names).

- agc_quad: **SIGNOFF PASS** on the frozen outline (R11, 29 checks; its
  verdict lines are in `runs/r11_agc_quad_signoff.txt`). Final utilization
  52.0 %. Its timing views now carry the 5 % derates and a stated clock slew,
  which the previous views left out and which hid hold misses from the top.
- ajka_agc: rebuilt on the frozen die with the CAP_SEL register stage, the
  new scan order and a buffer on every port. Run R13
  (`runs/r13_top_closure.rst`) took its global route from 45 overflows to
  none, with setup and hold met at the estimate, and its detailed route ends
  with no router violation and one antenna net. The first ECO round (shift
  mode, hold) ended clean. The second (functional) read setup -0.637 ns on
  the extracted top, on the readback paths from the capture unit to the
  register file, where the clk_cfg tree ends about 0.5 ns before clk_core,
  and 112 slew and fanout misses on the partitions' det_data nets. Its
  repair added 842 buffers, and its detailed route was stopped at 10,318
  violations after 57 minutes. The top therefore has no final database and
  no sign-off run on the frozen outline, and is not signed off. Its last
  whole run is R10 on the old outline (SIGNOFF OPEN, 25 checks passed).
- Own checks on the R11 partition: `check-scan-quad`, `check-xreset`,
  `test-random-start` (64 of 64), `test-sram-conflict` and
  `test-mbist-fault` pass. On the R13 top after its shift ECO round,
  `check-quad-clock-slew` fails at the fast corner (0.278 ns at
  u_quad0/clk_core against 0.25 ns), and `check-skew` (spread 0.675 ns at
  slow against 0.7) and `check-flat-timing` (setup -0.611 ns, hold met)
  fail, both also on two adc_valid nets whose parasitics were not read
  (the tree's drivers share their nets' names). `check-scan-top`,
  `check-mbist-gates` and `check-virus-power` need the top's final
  netlist and were last run on R10. `check-final-floorplan` passes for the
  partition and fails for the top while its final database is the R10 one.

RTL freeze is declared at commit `3d22cde`. Two changes followed, each
called for by a report: the clock gates in front of registers with an
asynchronous reset open while reset is asserted (gate-level report of R09,
commit `b3fadd9`), and CAP_SEL is registered on clk_core in agc_capture
(setup of R10, commit `bf28374`). The window SRAM wrapper also carries a
simulation-only port-conflict assertion, which leaves the synthesized
netlist unchanged.

Rows marked R13 come from `runs/r13_top_closure.rst` (flow of commit
`52876d4`), rows marked R12 from `runs/r12_top_route.rst`, rows marked R11 from
`runs/r11_frozen_outline.rst`; rows marked R10
from `runs/r10_reset_gates_rebuild.rst` (flow of commit `345826f`) on the
old outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per cycle | 16 | bench `test=sustained` (`bench_samples_per_cycle`), R11 |
| Gain loop latency | at most 8 cycles | 7 | bench `test=loops`, R11 |
| Baseline loop latency | at most 8 cycles | 3 | bench `test=loops`, R11 |
| Pass-through latency | exactly 3 cycles | 3 | bench `test=passthrough`, R11 |
| Bench runs | all pass, under 40 s | 10 of 10, about 8 s | `signoff run --only bench`, both levels, R11 |
| Bench from random starts | | 64 of 64 runs | `make test-random-start`, R11 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 26 / 18 (top), pass (partition) | R11 |
| Partition cells | planned 17,000 (limit 34,000) | 26,703 synthesized cells | R11 |
| Die outline | about 3:1, frozen | 4,840.32 x 1,655.64 um (2.92:1) | limits, R11 placement |
| Partition outline | frozen | 1,147.68 x 1,285.20 um | limits, R11 |
| Partition utilization | 52 +/- 2% at final placement | 52.0% | R11 |
| Partition local density | no region above 60% | peak bin 68% at placement (open) | R11 |
| agc_quad setup / hold, every mode and corner, extracted | met | +0.095 / +0.014 ns | R11 |
| agc_quad power at test=virus | | 80.9 mW | R11 |
| agc_quad static IR drop at virus power | at most 0.96% | 0.149% VDD, 0.149% VSS (1.79 mV) | R11 (`runs/ir/agc_quad_*.png`) |
| agc_quad DRC / LVS | clean | clean / clean | R11 |
| ajka_agc setup / hold, extracted | met | -0.762 ns / met | R10, old outline |
| Flat setup / hold across both levels (`check-flat-timing`) | met | -0.611 ns (slow) / +0.021 ns (fast); the check also fails on two nets without parasitics | R13, after the first ECO round |
| Core skew across the hierarchy (`check-skew`) | at most 0.7 ns | 0.675 (slow), 0.433 (typical), 0.359 ns (fast); the check also fails on two nets without parasitics | R13, after the first ECO round |
| Clock slew at the partitions' clk_core (`check-quad-clock-slew`) | at most 0.45 / 0.35 / 0.25 ns (slow / typical / fast), as the partition's views assume | 0.385 / 0.315 / 0.278 ns (fast fails) | R13 top after the shift ECO round |
| ajka_agc static IR drop at virus power | at most 0.64% | 1.162% VDD, 0.858% VSS; redesigned grid 0.28% / 0.34% in the flow's own analysis at placement (`make ir-estimate-top`) | R10, old outline (`runs/ir/ajka_agc_*.png`); R13 placement |
| ajka_agc global routing overflow | none before detailed routing | 0 | R13 |
| ajka_agc detailed routing | no router violation | 0 violations, 1 antenna net (before the ECO rounds) | R13 |
| ajka_agc setup, extracted, after the shift ECO round | met | -0.637 ns (slow) | R13 |
| IR sum of both levels at virus power | at most 1.6% | 1.333% VDD, 1.060% VSS | R10 (`make ir-maps`) |
| ajka_agc DRC / LVS | clean | clean / clean | R10, old outline |
| Scan chains through both levels (`check-scan-top`) | 8 chains | 8 pass, 5,110 shift cycles (old order) | R10, old outline |

Open items stand in `signoff/pending`, one row each with its figure and cause.
Rows without a colon are the project's own checks, and a reason that begins
with 'tool:' is a limit of the sign-off command.

### Supply taps

The chip fixes twelve supply taps on TopMetal2 at the long edges; the flow
draws a 20 um landing on each, and the landings are the block's supply pins.

| Net | Edge | x (um) | y (um) |
|---|---|---|---|
| VDD | south | 781.72, 2,395.16, 4,008.60 | 20.00 |
| VSS | south | 831.72, 2,445.16, 4,058.60 | 32.50 |
| VDD | north | 781.72, 2,395.16, 4,008.60 | 1,628.13 |
| VSS | north | 831.72, 2,445.16, 4,058.60 | 1,640.63 |

## Tools

The project needs, as installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU Make,
Python 3 with matplotlib (for `make ir-maps`), the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow scripts in
`$FLOW_HOME` (platform files read at run time), and the sign-off command
`signoff`, which judges every level. Only its verdict `SIGNOFF PASS` counts as
signed off.

## Test command

    make ci

This is what `.ci/run` calls. It runs, at both levels, `signoff run` with the
lock, design, bench, coverage and mutant checks; the partition bench at two
LMS engines (`make test-lms2`); the top bench from random starts
(`make test-random-start`); the four-state reset simulation; the SRAM
port-conflict assertion and the TAP with failing memories
(`make test-sram-conflict`, `make test-mbist-fault`); the partition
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
| `make check-quad-clock-slew` | clock slew at each partition's clk_core pin on the top's final netlist, against the slew that the partition's views assume |
| `make check-xreset`, `make check-scan-quad`, `make check-scan-top` | four-state reset simulation, scan shift through every chain |
| `make check-selftest check-flat-selftest check-floorplan-selftest` | each own check run on broken inputs, where it must fail |
| `make test-lms2` | partition bench at LMS_ENGINES 2 |
| `make test-random-start` | top testbench from 32 random starts, sustained and loop tests |
| `make test-sram-conflict`, `make test-mbist-fault` | the window SRAM's port-conflict assertion on a conflicting input, MBIST through the TAP with stuck read bits |
| `make check-mbist-gates`, `make check-virus-power` | MBIST through the TAP on the final netlists of both levels, virus against sustained power on the final netlists |
| `make ir-maps`, `make views` | IR maps of the last sign-off runs in `runs/ir/`, hand-off views of both levels in `build/views/` |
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
