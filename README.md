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

![Routed top level with the block edge and partition pin diodes (run R33)](runs/ajka_agc_route.png)

![Routed agc_quad with the block edge diodes (run R32)](runs/agc_quad_route.png)

![Placement density map of agc_quad, release 2.2 (run R31): peak 58 %, no 40 um bin above 60 %](runs/agc_quad_density.png)

The specification is in `doc/spec.rst`, the port and register view in
`doc/interface.rst`, the notes for chip integration in `doc/integration.rst`
and the review record in `doc/design_review.rst`.

## Status

**HEAD's layouts pass sign-off at both levels (run R33), but HEAD has not
been through one `make signoff`, and its layouts are not a release yet.**
Release 2.2's merged top GDS breaks the kit's antenna rule on 23 nets, the
worst at u_quad0's cfg_ctrl[18] with a ratio of 466 on Metal3 against 200,
once a diode or driver counts only from the metal level that joins it.
Neither the sign-off command nor the kit's own antenna deck counts so.
`make check-antenna` and `make check-antenna-quad` run a copy of the kit's
deck that does (with a self-test that fails on a diode joined only above
the long wire). The flow puts a diode beside every pin at a block edge and
every gate behind it, and at the top a second one on the top's side of each
partition input pin, and the partition's abstract view gives each input
pin the gate area behind it, so that sign-off's own antenna check now
judges the top's wires into the partitions (Ajka-AGC Specification,
section 6.5).

Run R33 (`runs/r33_pin_diodes.rst`, the flow of commit `8cc7a51`, by make
targets in R32's build folder) rebuilt the top from its floorplan on R32's
partition layout; the partition's finishing stage and views ran again.

- `make check-antenna` on the merged top GDS: PASS, 34 markers from 200.41
  to 202.45 listed as standing (five gates; release 2.2: 23 nets over
  220, worst 466; R32: two gates, 259.95 and 232.36).
  `make check-antenna-quad`: PASS, one gate at 200.41 standing.
- agc_quad: SIGNOFF PASS with 30 checks in its ordinary run and in its
  `--release` run, lock compared (setup +0.114 ns, hold +0.050 ns,
  87.63 mW at test=virus, cell area 542,670 um2).
- ajka_agc: SIGNOFF PASS with 31 checks in its ordinary run, lock compared
  (setup 0.000 ns where scan lockup latches borrow, hold +0.096 ns,
  394.3 mW at test=virus, cell area 395,730 um2). The first `--release`
  run failed record only: the 3,915 diodes moved the cell area and the
  excepted endpoints (288 against 256, from eight diodes on the scan_in
  nets), and `signoff run --only placement,exceptions --record` wrote
  both to `runs/signoff.csv`. The ordinary run's record check read that
  file after it was written, and a second `--release` run gave SIGNOFF
  PASS with 31 checks.
- The top's own checks of the sign-off script on R33:
  check-scan-top, check-floorplan (placement), check-final-floorplan,
  check-spares, check-strip-guides, check-skew (insertion 3.677 ns, spread
  0.450 ns at the slow corner), check-quad-clock-slew, check-flat-timing
  (hold +0.050 ns), check-flat-timing-kit (hold +0.016 ns),
  check-quad-tm1-cover, check-mbist-gates, check-virus-power,
  check-density, the IR maps (sum 0.604 % VDD, 0.561 % VSS against 1.6 %),
  the hot spots, every self-test of the script and the hand-off views
  (`make views`) passed: all 22 steps of the top's own lane. check-xreset,
  test-random-start, test-sram-conflict, test-mbist-fault, test-bist-hold
  and check-scan-quad, whose inputs R33 did not change, were not run on
  it outside CI.

Release 2.2 passed sign-off before the antenna fault was known. One
`make signoff` of commit `8a87b73` in a
fresh clone with an empty build folder gave SIGNOFF PASS at both levels,
in their ordinary sign-off runs and in their `--release` runs (run R31,
`runs/r31_release.rst`). Every stage of both levels ran in R31. Of the 31
steps of the sign-off script, all 31 passed (`signoff: 31 passed, 0
failed`). The clone lay where the sign-off
command found no lock, so the partition's two runs report the lock check
as not applicable (29 checks); the lock was reachable for the top's two
runs, which compared it (31 checks), and a lock-only run of the
partition's configuration in that clone passed.

Release 2.2 changes one line of RTL against release 2.1: a window SRAM's
read port is enabled only while the track's read flag is set (Ajka-AGC
Specification, section 3.5). With release 2.1's RTL, a bist_hold of one or
two clk_core cycles at the partition's port could let both ports of a
window SRAM address one word at one edge, which the macro does not define;
`make test-bist-hold` fails on release 2.1's RTL and passes on 2.2's.
Release 2.1 (commit `5a61b1e`, run R30) passed sign-off for its own
layouts and RTL. Its layouts carry release 2.2's diode scheme and were not
judged by `make check-antenna`.

CI (`.ci/run` in a fresh clone with an empty HOME) passed 15 of 15 steps,
the antenna check's self-test among them, on commit `84b4a0f`.

The table gives the targets with release 2.1's and release 2.2's figures.

| Target | Specification | Release 2.1 (R30) | Release 2.2 (R31) |
|---|---|---|---|
| clk_core insertion, pin to every sink, slow corner (`check-skew`) | at most 4.5 ns | 4.186 ns | **3.701 ns**, on the final extracted layouts (midpoint; early 3.516 ns, late 3.886 ns at that pin) |
| clk_core insertion, typical / fast | | 2.731 / 1.935 ns | 2.400 / 1.691 ns |
| clk_core spread over all sinks, slow / typical / fast (`check-skew`) | at most 0.7 ns | 0.567 / 0.346 / 0.257 ns | 0.433 / 0.259 / 0.192 ns |
| Partition's own insertion, slow, tree stage | share of 2.9 ns | 2.668 to 2.836 ns | 2.296 to 2.463 ns |
| Partition peak 40 um bin at placement (`check-floorplan`) | at most 60 % | 58 % | 58 % |
| Spare-cell groups (`check-spares`) | on a 150 um lattice | 44 in agc_quad (528 cells, 7,105 um2), 75 at the top (900 cells, 12,111 um2) | the same; 251 spare flops flat, none clocked or in a chain |
| agc_quad sign-off, `make signoff` and `--release` | SIGNOFF PASS | PASS, 30 checks in both | PASS, 29 checks in both (lock not applicable in R31's clone; a lock-only run there passed) |
| agc_quad setup / hold | met | +0.123 / +0.054 ns | +0.118 / +0.049 ns |
| ajka_agc sign-off, `make signoff` and `--release` | SIGNOFF PASS | PASS, 31 checks in both | PASS, 31 checks in both (lock compared) |
| ajka_agc setup / hold | met | 0.000 (scan lockup latches borrow) / +0.105 ns | 0.000 (scan lockup latches borrow) / +0.075 ns |
| clk_cfg port registers from their mean, slow (sign-off) | at most 0.5 ns | 0.284 ns | 0.391 ns |
| Flat setup / hold, sign-off's Liberty (`check-flat-timing`) | met | 0.000 (lockup latches) / +0.054 ns, 6 of 6 sessions | 0.000 (lockup latches) / +0.056 ns, 6 of 6 sessions |
| Flat timing on the kit's Liberty 0.1.4 (`check-flat-timing-kit`) | met | 0.000 / +0.021 ns, 6 of 6 sessions | 0.000 / +0.025 ns, 6 of 6 sessions |
| agc_quad under the top's TopMetal1 (`check-quad-tm1-cover`) | met | setup +0.104 ns (bare +0.123 ns), hold +0.053 ns | setup +0.109 ns (bare +0.118 ns), hold +0.048 ns |
| Static IR drop at virus power, partition / top / sum | 0.96 / 0.64 / 1.6 % | 0.176 / 0.459 / 0.636 % (worst rail, VSS) | 0.184 / 0.440 / 0.621 % (worst rails: partition VDD, top and sum VSS) |
| Power at test=virus, partition / top | | 90.45 / 406.7 mW | 87.75 / 395.0 mW |
| Clock slew at the partitions' clk_core (`check-quad-clock-slew`) | within the views' slew | 0.051 / 0.034 / 0.025 ns (slow / typical / fast) | 0.049 / 0.034 / 0.024 ns |
| Final utilization of the partition (`check-final-floorplan`) | 52 +/- 2 % | 53.7 % (53.74), pass | 53.3 % (53.30), pass |

RTL freeze is declared at commit `3d22cde`. Two changes followed, each
called for by a report: the clock gates in front of registers with an
asynchronous reset open while reset is asserted (gate-level report of R09,
commit `b3fadd9`), and CAP_SEL is registered on clk_core in agc_capture
(setup of R10, commit `bf28374`). The window SRAM wrapper also carries a
simulation-only port-conflict assertion, which leaves the synthesized
netlist unchanged. Release 2.0 changes no RTL. Release 2.1 mends three
defects of release 2.0's RTL (commits `2749d45` and `fd08a1a`), each with
a test that fails on release 2.0's RTL and passes on 2.1's
(`runs/r29_release.rst`, Table 1):

- The baseline window restarts in two steps, so that a bist_hold of any
  length, an aborted BIST run's 5 cycles included, leaves S the sum of
  the new window's errors (`+test=bist_abort`, `make test-bist-hold`).
- The 18 MBIST fail flags take no reset, so a core reset after done no
  longer lets MBIST_STATUS read done = 1 with flags of 0
  (`make test-mbist-fault`, core-reset phase).
- The TAP's run bit, fail-register clear, instruction and MBIST_STATUS
  done bit change on the falling edge of TCK, so a run starts while TCK
  stops low in Update-DR (`+test=tap_update`).

Release 2.2 mends one more defect, of release 2.1's RTL (commit
`8a87b73`), with a test that fails on release 2.1's RTL and passes on
2.2's (`runs/r31_release.rst`):

- A window SRAM is read only while the track's read flag is set, so after
  a restart no read of the new window meets the old window's last writes,
  whatever the hold's length or spacing (`make test-bist-hold`, short
  holds at slot 0).

What release 2.0 closes, each with the run or check that shows it:

- Local density: the placement stage gives the scan flops and the
  multiplexers 1.57 times wider twins in global placement, blocks row ends
  that leave a narrow bin of the map, and stops above 60 %; R24 places at
  58 % with no bin above 60 % (`check-floorplan`, and its selftest on a
  copy that packs one bin).
- Spare cells: groups of inverter, buffer, NAND2, NOR2, mux2, AND-OR,
  OR-AND-inverter and scan flop with tie cells on a 150 um lattice at both
  levels, fixed, inputs tied, names spare_*; `check-spares` and its
  selftest (a deleted and a moved group fail). Both sign-off runs passed
  equiv, rtl, structure, crossings and lvs with them, and the scan checks
  find none in a chain.
- Clock insertion and skew: the top's trunk with a budget for each branch
  (the tree stage stops above 3.94 ns; `check-tree-budget-selftest`), the
  partition's tree logged against its 2.9 ns share, the scan lockup
  latches' taps delayed into the leaf window, and `check-skew` failing
  above 4.5 ns at the slow corner; R28's final layouts reach 3.894 ns with
  a spread of 0.536 ns, and the selftest's copy with one delay cell
  6.526 ns.
- clk_cfg port skew: the tree stage delays the leaves of the AXI4-Lite
  registers until they lie within 0.2 ns of the clk_cfg mean and stops
  above 0.45 ns; sign-off reads 0.181 ns (R27, R28).
- Partition timing under the top: the partition's repair stages read the
  slow corner from an extraction under the top's TopMetal1 pairs and the
  fast corner bare, each scaled as sign-off scales it, and keep 0.08 ns of
  hold at SRAM inputs (`check-quad-tm1-cover` +0.103 ns, which now also
  fails when the top's straps differ from the pattern that the partition
  flow uses; `check-flat-timing-kit` hold +0.022 ns).
- Every stage that adds or resizes cells times setup and hold at both
  corners afterwards, on routed and extracted nets where it routes, and
  stops on a new miss (`check-stage-selftest`). This closes the hold check
  missing after release 1.0's fix stage, which on release 1.0's databases
  now stops on a 0.040 ns hold miss at a capture SRAM input; in release
  2.0 the fix stage runs a second session that puts delay cells in front
  of such pins, and ends with no new miss. The checks stopped R27's first
  two attempts (runs/r27_top_release2.rst), which led to a second repair
  round after the tree stage's legalization and a sizing-only last ECO
  round at both levels.
- Review findings U1, U2 and U6 (run R23, `check-strip-guides`), and V2,
  V4, V5, V7, V8 and V9 (`doc/design_review.rst`, sections 4 and 5); the
  eighth review (section 8) records P1 to P16 against the plan of release
  2.0.

Own checks of `make signoff` in run R31, all passing (31 steps with the
four sign-off runs): check-xreset, test-random-start, test-sram-conflict,
test-mbist-fault, test-bist-hold, check-scan-quad, check-scan-top,
check-floorplan on the placed partition (58 %), check-final-floorplan
(53.3 %), check-spares, check-strip-guides, check-flat-timing,
check-flat-timing-kit, check-skew, check-quad-clock-slew,
check-quad-tm1-cover, every selftest, check-mbist-gates,
check-virus-power, check-density, and the IR maps, hot spots and views;
figures in `runs/r31_release.rst`. R31's test-bist-hold step ran commit
`8a87b73`'s bench, before the short holds were added; CI runs them.

Weak points of the diode scheme, found in the runs' audits and not in
`signoff/pending`, since both levels' checks pass:

- Diodes that do not count: in R32's partition, 12 of 1,946 edge pins
  have no diode within 40 um of them (the nearest 40 to 50 um off), and
  each ECO round adds another diode for eight to ten port pins whose
  nearest free site lies past 40 um, so that such a pin gathers diodes
  that do not count (`runs/r32_diodes.rst`). At the top (R33), 29 gates
  behind partition outputs keep their nearest diode 41.3 to 41.8 um off
  and each ECO and fix round adds 29 more; 492 partition input pins have
  no diode on the top's side (the west inputs along the channels, and 105
  of u_quad0's west inputs beside the pass-through registers). A diode
  beside a gate does not guarantee a join at Metal1 or Metal2; only the
  merged GDS's check shows it (`runs/r33_pin_diodes.rst`).

Open, each written with its figure and cause in `signoff/pending` and in
the design review record:

- The partition's grid has no Metal5 straps over its logic
  (quad_grid_metal5): its Metal1 rails join the TopMetal1 straps straight,
  and Metal5 carries only the macro grids over the window SRAMs, against
  the requirements' partition grid on Metal5 and TopMetal1. With Metal5
  straps beside the rails, pdngen made no progress in 30 minutes. Static IR
  drop is met without them (0.184 % of 0.96 %, R31), and the
  Specification (Table 15) and the integration notes (section 1) describe
  the grid that is built.
- The partition's route stage judges its timing repairs before the
  global-route antenna repair, since repair_timing refuses to run after
  repair_antennas in one session (EST-0104); the antenna repair's timing
  effect is repaired by the ECO stage on the extraction, as after detailed
  routing, and no stage check stops on it.
- Nine mutants survive the sign-off bench on release 2.2's RTL (the
  lock, design, bench, coverage and mutant checks of both levels run on
  commit `e3e1300`), and the bars of the mutants check pass with them.
  Eight of them survived every sign-off run of release 2.0 and 2.1. The
  ninth holds the read flag at 1 in the read enable
  (`v_q1 & rd_fill_done`) of one track, which gives that track release
  2.1's read enable. The sign-off bench of both levels is the top's, which
  gives no hold shorter than about four cycles, so no port sees it.
  `make test-bist-hold` fails on it: on release 2.1's RTL, the same read
  enable in all four tracks, the wrapper's assertion fires 20 times in
  each track (run with the error limit raised), and the tracks share no
  window state. A copy of the bench that forces track 3's read enable to
  v_q1 fails too, at the same first edge; it fires 27 times in track 3
  against 20 near meetings counted by the probe, which was not explained.
  Two of them change the MBIST fail flags, which a bench without a memory
  fault can see only from a start in which the flags are set. They are the
  inverted load condition of the TAP's fail register and the collar gate's
  `bist_hold | hold` stuck at 0. The mutants check starts every register
  at all ones, and the start of a run then clears the flags, so it still
  lists both. `make test-random-start` now also runs test=mbist from 32
  random starts, and test=mbist checks that the fail flags read 0 after
  TRST. Each of the two mutants, applied to a copy of the RTL, failed
  test=mbist on seeds 1 to 4, and the unchanged RTL passes all 96 runs.
  The other six change no port in the modes that the Interface
  Specification defines in section 6, where scan_en and test_mode are
  both 0 or both 1. This rests on a reading of the RTL and the SRAM model,
  and no test is written for them. Stuck at 0, scan_en or test_mode in the
  test enable (`test_mode | scan_en`) of two clock gates changes nothing
  while both are equal, and a clock gate's test enable in the partition
  acts only in shift mode, which its RTL cannot show because it has no
  chains. v_m2 of a track, left without reset, clears at the first edge of
  reset because v_m1 is reset. cap_read_en stuck at 1 reads the capture
  SRAM in idle cycles whose data no port takes. With A_BIST_CLK inverted
  at one window SRAM, the SRAM model runs every BIST access half a cycle
  early, and every compare of March C- still reads the right word.
- Weak points of the new tests: `+test=bist_abort` checks LS_SUM on a
  window of 248 zero errors and 8 random ones, so errors written to the
  wrong slots would not show; `make test-bist-hold` checks one track at a
  time after a pause in traffic, with baseline_en at 0 only; neither
  checks that the samples just before a hold of one or two cycles read b
  from the old window. Icarus cannot compile the top bench (unpacked
  structs in the reference model), so it runs in Verilator only.
- Release 2.2's views, compared with release 2.1's outside `make signoff`
  (integration notes, section 9), move TDO after the falling edge of TCK
  1.28 to 1.51 ns later and clk_cfg to axi_rdata[12] 1.42 ns later at the
  slow corner. The top's sign-off runs meet every port budget, and the
  cause was not traced.
- The partition's final utilization of 53.30 % (R31) leaves 0.70 points
  to the window's upper end. The tree stage alone ends at 52.78 % and
  routing at 53.62 %, and the ECO's merge of reset ties takes it back to
  53.25 %, so the flow still has no utilization budget by stage (finding
  P9).

- The eighth review's findings P7 to P10 and P13 (review_r14): the
  partition's tree stage leaves 51 bins above 60 % (peak 92 %) with no
  limit, the placed map is judged on one fixed grid by cell centre, no
  utilization budget by stage (53.7 % final against 54 %), the top's branch
  balance matches the slow corner only, and three spare groups stand in
  the SRAM pin channel. A trial tree stage with a smaller delay buffer is
  recorded under P7.
- The rest of V10 (review_r13): the port budgets' reference register is
  chosen by the sign-off helper without excluding the pass-through
  branches.
- The partition's power at test=virus rose by 10 % against release 1.1
  with the sg13g2_buf_16 tree and the slew repair.

### Supply taps

The chip fixes twelve supply taps on TopMetal2 at the long edges; the flow
draws a 20 um landing on each, and the landings are the block's supply pins.

| Net | Edge | x (um) | y (um) |
|---|---|---|---|
| VDD | south | 781.72, 2,395.16, 4,008.60 | 20.00 |
| VSS | south | 831.72, 2,445.16, 4,058.60 | 32.50 |
| VDD | north | 781.72, 2,395.16, 4,008.60 | 1,628.13 |
| VSS | north | 831.72, 2,445.16, 4,058.60 | 1,640.63 |

## Release

| Release | Commit | What it is | Signed off |
|---|---|---|---|
| 1.0 | `ce11eaa` | first layouts of both levels (run R20) | no: check-quad-tm1-cover and check-flat-timing-kit failed |
| 1.1 | `0abefe7` | timing ECO on 1.0's routed layouts (run R22) | yes, both levels, every own check; replaced by 2.0 |
| 2.0 | `8bf2284` | both levels placed and clocked anew (runs R24 to R28) | yes, both levels, every own check (run R28); its RTL has the three defects above, replaced by 2.1 |
| 2.1 | `5a61b1e` | the three RTL mends, both levels laid out anew (runs R29 and R30) | yes, both levels in `make signoff` from a clean checkout and in `--release`, every own check (run R30); its RTL lets both window SRAM ports meet after a short hold, replaced by 2.2 |
| 2.2 | `8a87b73` | window read only with the read flag set, both levels laid out anew from an empty build folder (run R31) | SIGNOFF PASS at both levels in `make signoff` from a clean checkout and in `--release`, every own check of its time (run R31); its merged top GDS breaks the antenna rule on 23 nets (`make check-antenna`), so it is not signed off |

`make signoff` at HEAD builds release 2.2's RTL with the block edge
diodes, which no finished run has judged at the top yet. Release 2.2's
layouts are rebuilt with `make signoff` at its commit `8a87b73`. Release 2.1 is rebuilt with
`make signoff` at its commit `5a61b1e`. Release 2.0 is
rebuilt with `make signoff` at its commit `8bf2284`: release 2.1's RTL and
the partition's tree, route and ECO stages differ from it. The ECO rounds
in HEAD (`flow/agc_quad/5_eco.tcl`, `flow/ajka_agc/6_eco.tcl` and
`flow/ajka_agc/6_fix.tcl`) are stages of the flow, and R31 ran each of
them.

Release 1.1 is rebuilt from its own commit: `git checkout 0abefe7`, then
`make signoff`, which builds release 1.0, applies the ECOs in
`build/agc_quad_eco` and `build/ajka_agc_eco` and judges them with
`signoff/agc_quad_eco.toml` and `signoff/ajka_agc_eco.toml`. Those stages
and configurations are not in HEAD.

Release 2.0 keeps the RTL (frozen at `3d22cde` and the two later changes
named above), the constraints' budgets, the die and partition outlines,
the supply taps, the locked limits and every target of release 1.1, and
adds three: clk_core insertion of at most 4.5 ns at the slow corner, no
40 um bin of the placed partition above 60 %, and spare-cell groups at
both levels (Ajka-AGC Specification, sections 6.4 and 8.2). Releases 2.1
and 2.2 keep all of these. At HEAD, `signoff/agc_quad.toml` and
`signoff/ajka_agc.toml` judge release 2.2's layouts in
`build/agc_quad` and `build/ajka_agc`. The rows of `runs/signoff.csv` named
agc_quad_eco and ajka_agc_eco are release 1.1's records.

## Tools

The project needs, as installed on the build machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU Make, Tcl,
Python 3 with matplotlib (for `make ir-maps`), the IHP SG13G2 PDK in
`$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow scripts in `$FLOW_HOME` (platform
files read at run time), and the sign-off command `signoff`, which judges
every level. Only its verdict `SIGNOFF PASS` counts as signed off.

`.ci/run` and `make signoff` first run `scripts/install_tools.sh`. It
installs Make, Python 3 and Tcl with apt-get where they are missing,
installs matplotlib where `python3 -c 'import matplotlib'` fails, and stops
if any of the EDA tools above is not found. As root with Debian's own
`python3`, matplotlib is installed with

    apt-get install -y python3-matplotlib

and otherwise (another user, or an interpreter such as pyenv's) into the
user site under `$HOME` with

    python3 -m pip install --user matplotlib

Debian's interpreter also needs `--break-system-packages` for a user
install, and inside a virtual environment the command is given without
`--user`.

## Test command

    make ci

This is what `.ci/run` calls. It runs, at both levels, `signoff run` with the
lock, design, bench, coverage and mutant checks; the partition bench at two
LMS engines (`make test-lms2`); the partition alone across BIST holds of 1
to 40 cycles (`make test-bist-hold`); the top bench from random starts
(`make test-random-start`); the four-state reset simulation; the SRAM
port-conflict assertion and the TAP with failing memories
(`make test-sram-conflict`, `make test-mbist-fault`); the selftests of
the grid check, of the view comparison and of the antenna check; the partition
flow from synthesis through placement with its constraint, supply and
floorplan checks, the 60 % local density limit among them, and the early
sign-off run; and the early sign-off run of the top on its synthesized
netlist. It ends with a line `ci: N passed, N failed`.

## Build

`build/` holds every result and is never committed. `make` rebuilds from the
committed files; a stage reruns when the content of its inputs changes. The
own checks, views, IR maps and hot spots read the layouts and sign-off runs
named in `scripts/release.mk` (`build/agc_quad`, `build/ajka_agc`,
`build/signoff/agc_quad`, `build/signoff/ajka_agc`). Every stage that adds
or resizes cells times setup and hold at both corners afterwards and stops
on an endpoint that misses where it met before; the partition's
global-route antenna repair is the one step left to the next stage's
repair.

`make signoff` builds the partition, then runs the partition's sign-off and
release runs and the RTL-level checks beside the top's layout, and the
top's sign-off and release runs beside the top's own checks. It passes
with all 33 steps passed and writes a log for each under
`build/signoff/steps/`.

| Target | Result |
|---|---|
| `make synth-quad`, `make synth-top` | netlists in `build/synth/` |
| `make place-quad` | floorplan, grid, placement with padded twins of the densest cells, scan chains, spare cells and the placement's timing check at both corners, in `build/agc_quad/` |
| `make abstract-quad` | LEF and per-corner Liberty of the placed partition |
| `make final-quad` | clock tree, routing, three repair rounds on the routing extracted bare and under the top's TopMetal1 pairs (the last sizing cells only), GDS, netlist and per-corner views of agc_quad |
| `make signoff-quad` | sign-off layout and timing groups of the routed partition |
| `make place-top` | floorplan, grid, pass-through stages placed by rule, scan, spare cells and placement of ajka_agc in `build/ajka_agc/` |
| `make cts-top`, `make route-top`, `make detail-top` | clk_core trunk and trees with the branch budgets, global and detailed routing of ajka_agc |
| `make eco-top` | four repair rounds of ajka_agc on its extracted routing (shift hold, functional long-wire buffers, functional repair, functional sizing only) and the fix stage (buffers for the last slew and capacitance misses, read on wires 25% heavier, then delay cells for hold) |
| `make finish-top` | fill, netlist, SPEF and merged GDS of ajka_agc |
| `make check-floorplan` | floorplan and scan targets of the placed partition and its 60 % limit on every 40 um bin |
| `make check-final-floorplan` | utilization, SRAM channels, margins and partition channels of both routed levels, and the partition's final peak bin without fill |
| `make check-spares` | spare-cell groups of both final layouts on their lattice points, contents, ties and regions |
| `make check-strip-guides` | the top's strip nets whose routing guides leave the strip, held to 2,600 um |
| `make check-flat-timing`, `make check-skew` | flat timing, and clk_core arrival and spread across both levels with the 4.5 ns insertion limit, in sta on the Liberty that sign-off reads |
| `make check-flat-timing-kit` | the flat timing sessions on the kit's newer standard-cell Liberty |
| `make check-quad-tm1-cover` | agc_quad extracted with and without the top's TopMetal1 straps over it, timed in every mode at both corners, and the straps compared with the pattern that the partition's flow extracts under |
| `make tm1-pattern` | writes that pattern, `flow/agc_quad/tm1_straps.txt`, from the top's final layout |
| `make check-quad-clock-slew` | clock slew at each partition's clk_core pin on the top's final netlist, against the slew that the partition's views assume |
| `make check-xreset`, `make check-scan-quad`, `make check-scan-top` | four-state reset simulation, scan shift through every chain |
| `make check-selftest check-flat-selftest check-floorplan-selftest check-tm1-cover-selftest check-pdn-selftest check-hot-spots-selftest check-spares-selftest check-strip-guides-selftest check-tree-budget-selftest check-stage-selftest check-view-diff-selftest` | each own check or stage check run on broken inputs, where it must fail |
| `make test-lms2` | partition bench at LMS_ENGINES 2 |
| `make test-random-start` | top testbench from 32 random starts, sustained, loop and MBIST tests |
| `make test-sram-conflict`, `make test-mbist-fault` | the window SRAM's port-conflict assertion on a conflicting input, MBIST through the TAP with stuck read bits |
| `make check-mbist-gates`, `make check-virus-power` | MBIST through the TAP on the final netlists of both levels, virus against sustained power on the final netlists |
| `make ir-maps`, `make views` | IR maps of the sign-off runs in `runs/ir/`, hand-off views of both levels in `build/views/` |
| `make view-diff OLD_VIEWS=DIR` | pin and timing-arc changes of both levels' views against the views in DIR, in `build/views/diff/` |
| `make hot-spots` | power, clock-tree and IR-drop hot spots of the sign-off runs in `build/hot_spots/` |
| `make check-density` | the kit's maximum-density rules on the merged top GDS (minimum rules listed, not judged) |
| `make check-density-selftest` | the density check on a solid TopMetal1 window |
| `make check-antenna`, `make check-antenna-quad` | the kit's antenna rules on each level's merged GDS, with a diffusion counted only from the metal level that joins it (Ajka-AGC Specification, section 6.5) |
| `make check-antenna-selftest` | the antenna check on small layouts of the kit's inverter, with and without a diode |
| `make signoff` | both levels to GDS, both sign-off runs and every own check (hours, outside CI) |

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
