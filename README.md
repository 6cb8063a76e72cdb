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

![Routed top level of attempt R16 on the frozen outline, after its ECO rounds, the fix stage and fill](runs/ajka_agc_route.png)

![Routed agc_quad of run R11, on the frozen outline](runs/agc_quad_route.png)

The specification is in `doc/spec.rst`, the port and register view in
`doc/interface.rst`, the notes for chip integration in `doc/integration.rst`
and the review record in `doc/design_review.rst`.

## Status

The design is **not signed off**: both levels pass their sign-off runs, but
no single `make signoff` from a clean checkout has run yet, and two of the
project's own checks fail (below). The figures below come from the flow of
commit `36dd4a6` (top R16, partition R11), which the current flow rebuilds.
The outline and the supply taps are frozen in the top's limits (die 4,840.32 x 1,655.64 um, partition
1,147.68 x 1,285.20 um), and both levels were rebuilt on them in run R11
(`runs/r11_frozen_outline.rst`).

- agc_quad: **SIGNOFF PASS**, 30 checks, in a whole run on its current GDS
  (R15q, `runs/r15_agc_quad_signoff.txt`; same figures as R11). Final
  utilization 52.0 %.
- ajka_agc: **SIGNOFF PASS**, 30 checks, in the whole sign-off run of
  attempt R16 (`runs/r16_top_grid_stacks.rst`, flow of commit `36dd4a6`;
  verdict lines in `runs/r16_ajka_agc_signoff.txt`). R16 rebuilt the top
  from its grid stage with the rail-to-TopMetal1 via stacks limited to ten
  cut columns. That cured the router short under a strap of the strip
  that every routed top up to R15 kept, and no stage after the grid left
  a router violation.
- Own checks on R16's final netlists: `check-flat-timing` (on the Liberty
  that sign-off reads), `check-skew` (0.547 / 0.394 / 0.238 ns at slow /
  typical / fast), `check-quad-clock-slew`, `check-final-floorplan`,
  `check-scan-top` (8 chains, 5,116 shift cycles), `check-mbist-gates`
  (18 SRAMs) and `check-virus-power` pass.
- `check-quad-tm1-cover` fails: with the top's TopMetal1 straps over
  agc_quad added to its extraction, the partition's setup at the slow
  corner falls from +0.095 ns to -0.004 ns on a BIST collar path (open).
  Of three attempts (`runs/r17_quad_under_top.rst`), a repair round that
  upsizes slow drivers closed it (R17c: +0.076 ns under the straps,
  partition SIGNOFF PASS), but the top rebuilt on that partition (R18)
  missed setup by 0.382 ns on the capture readback into the partitions,
  so the flow and the build stay on R11's partition and R16's top.
- `check-flat-timing-kit`, the flat sessions on the kit's newer
  standard-cell Liberty, fails by up to 0.040 ns (listed).

RTL freeze is declared at commit `3d22cde`. Two changes followed, each
called for by a report: the clock gates in front of registers with an
asynchronous reset open while reset is asserted (gate-level report of R09,
commit `b3fadd9`), and CAP_SEL is registered on clk_core in agc_capture
(setup of R10, commit `bf28374`). The window SRAM wrapper also carries a
simulation-only port-conflict assertion, which leaves the synthesized
netlist unchanged.

Rows marked R16 come from `runs/r16_top_grid_stacks.rst` (flow of commit
`36dd4a6`, top sign-off run in `runs/r16_ajka_agc_signoff.txt`), rows marked
R11 from `runs/r11_frozen_outline.rst`; R15q is the partition's whole run on
its current GDS (`runs/r15_agc_quad_signoff.txt`).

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
| ajka_agc setup / hold, every mode and corner, extracted | met | met / met (hold +0.008 ns) | R16 whole sign-off |
| Flat setup / hold across both levels (`check-flat-timing`, sign-off's Liberty and corner scaling) | met | met / +0.008 ns (fast) | R16 final netlists |
| Core skew across the hierarchy (`check-skew`) | at most 0.7 ns | 0.547 (slow), 0.394 (typical), 0.238 ns (fast) | R16 final netlists |
| Clock slew at the partitions' clk_core (`check-quad-clock-slew`) | at most 0.45 / 0.35 / 0.25 ns (slow / typical / fast), as the partition's views assume | at most 0.025 ns (fast) | R16 final netlist |
| ajka_agc static IR drop at virus power | at most 0.64% | 0.430% VDD (5.16 mV), 0.434% VSS (5.21 mV) | R16 whole sign-off (`runs/ir/ajka_agc_*.png`) |
| ajka_agc global routing overflow | none before detailed routing | 0 | R16 routing stage |
| ajka_agc detailed routing | no router violation | 0 at every stage, 0 antenna nets | R16 |
| MBIST through the TAP on the final netlists (`check-mbist-gates`) | all 18 SRAMs pass | pass, 5,120 cycles on each two-port macro | R16 final netlists |
| Virus against sustained power (`check-virus-power`) | virus higher at each level | agc_quad 83.9 / 79.2 mW, ajka_agc 52.4 / 22.5 mW | R16 final netlists |
| IR sum of both levels at virus power | at most 1.6% | 0.580% VDD, 0.583% VSS | R15q partition and R16 top sign-off runs (`make ir-maps`, `runs/ir/*.png`) |
| ajka_agc DRC / LVS | clean | clean / clean | R16 whole sign-off |
| Scan chains through both levels (`check-scan-top`) | 8 chains | 8 pass, 5,116 shift cycles | R16 final netlists |
| agc_quad setup under the top's TopMetal1 straps (`check-quad-tm1-cover`) | met | -0.004 ns (slow, func and bist; +0.095 ns bare) | R16 top over R11 partition |
| Flat timing on the kit's Liberty (`check-flat-timing-kit`) | met | setup -0.030 ns (slow), hold -0.040 ns (fast) | R16 final netlists |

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
| `make eco-top` | three repair rounds of ajka_agc on its extracted routing (shift hold, functional long-wire buffers, functional repair with the partition clock alignment) and the fix stage (buffers for the last slew and capacitance misses, read on wires 25% heavier) |
| `make finish-top` | fill, netlist, SPEF and merged GDS of ajka_agc |
| `make check-floorplan` | floorplan and scan targets of the placed partition |
| `make check-final-floorplan` | utilization, SRAM channels, margins and partition channels of both routed levels |
| `make check-flat-timing`, `make check-skew` | flat timing and clk_core spread across both levels in sta, on the Liberty that sign-off reads |
| `make check-flat-timing-kit` | the flat timing sessions on the kit's newer standard-cell Liberty |
| `make check-quad-tm1-cover` | agc_quad extracted with and without the top's TopMetal1 straps over it, timed in every mode at both corners |
| `make check-quad-clock-slew` | clock slew at each partition's clk_core pin on the top's final netlist, against the slew that the partition's views assume |
| `make check-xreset`, `make check-scan-quad`, `make check-scan-top` | four-state reset simulation, scan shift through every chain |
| `make check-selftest check-flat-selftest check-floorplan-selftest check-tm1-cover-selftest check-pdn-selftest check-hot-spots-selftest` | each own check run on broken inputs, where it must fail |
| `make test-lms2` | partition bench at LMS_ENGINES 2 |
| `make test-random-start` | top testbench from 32 random starts, sustained and loop tests |
| `make test-sram-conflict`, `make test-mbist-fault` | the window SRAM's port-conflict assertion on a conflicting input, MBIST through the TAP with stuck read bits |
| `make check-mbist-gates`, `make check-virus-power` | MBIST through the TAP on the final netlists of both levels, virus against sustained power on the final netlists |
| `make ir-maps`, `make views` | IR maps of the last sign-off runs in `runs/ir/`, hand-off views of both levels in `build/views/` |
| `make hot-spots` | power, clock-tree and IR-drop hot spots of the last sign-off runs in `build/hot_spots/` |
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
