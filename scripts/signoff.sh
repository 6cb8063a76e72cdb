#!/usr/bin/env bash
# ============================================================================
# signoff.sh  Both levels to GDS, sign-off runs and the project's checks
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
out=build/signoff
mkdir -p "$out"
log=$out/steps
rm -rf "$log"
mkdir -p "$log"
step_prefix=signoff
step_logs=$log
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

export HOME="${HOME:-/tmp/signoff-home}"
mkdir -p "$HOME"
if ! scripts/install_tools.sh >"$log/install.log" 2>&1; then
  cat "$log/install.log"
  echo "signoff: FAIL install of the tools"
  exit 1
fi
tail -n 1 "$log/install.log"

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

# The top reads the partition's routed views and GDS, so the partition must
# be complete first. A failed build stops the run.
if ! make final-quad >"$log/build_quad.log" 2>&1; then
  tail -n 30 "$log/build_quad.log"
  echo "signoff: FAIL build of agc_quad"
  exit 1
fi

# ----------------------------------------------------------------------------
# Partition sign-off and RTL checks beside the top's layout
# ----------------------------------------------------------------------------

# Only one make at a time may reach the flow's stage stamps, so this lane
# runs the sign-off tool and checks whose targets have no stamped inputs.
# Each level's release run follows its ordinary run in a folder of its own.
# Each step leaves its verdict in a status file, which the summary counts.
partition_lane() {
  step agc_quad signoff run signoff/agc_quad.toml -j "$threads"
  step agc_quad_release signoff run signoff/agc_quad.toml --release -j "$threads" --out build/release/agc_quad
  step xreset make check-xreset
  step random_start make test-random-start
  step sram_conflict make test-sram-conflict
  step mbist_fault make test-mbist-fault
  step bist_hold make test-bist-hold
  step scan_quad make check-scan-quad
  step antenna_quad make check-antenna-quad
}
partition_lane &
lane=$!

top_built=1
if ! make finish-top >"$log/build_top.log" 2>&1; then
  tail -n 30 "$log/build_top.log"
  echo "signoff: FAIL build of ajka_agc"
  top_built=0
fi
wait "$lane"
[ "$top_built" -eq 1 ] || exit 1

if ! sha256sum build/agc_quad/final.odb build/agc_quad/final.gds build/ajka_agc/final.odb build/ajka_agc/final.gds \
    >"$log/release.sha256"; then
  echo "signoff: FAIL checksums of the release layouts"
  exit 1
fi
echo "signoff: release layouts"
sed 's/^/    /' "$log/release.sha256"

# ----------------------------------------------------------------------------
# Top sign-off beside the top's own checks
# ----------------------------------------------------------------------------

# The top's levels check reads the partition's finished run.
top_lane() {
  step ajka_agc signoff run signoff/ajka_agc.toml -j "$threads"
  step ajka_agc_release signoff run signoff/ajka_agc.toml --release -j "$threads" --out build/release/ajka_agc
}
top_lane &
lane=$!

# Most read the release folders named in scripts/release.mk. The
# placement density check reads the partition's placed database.
step scan_top make check-scan-top
step place_density make check-floorplan CHECK_DB=build/agc_quad/3_place.odb CHECK_STAGE=placement
step floorplan make check-final-floorplan
step spares make check-spares
step strip_guides make check-strip-guides
step flat_timing make check-flat-timing
step flat_timing_kit make check-flat-timing-kit
step skew make check-skew
step quad_clock_slew make check-quad-clock-slew
step quad_tm1_cover make check-quad-tm1-cover
step selftest make check-selftest check-flat-selftest check-floorplan-selftest check-tm1-cover-selftest check-pdn-selftest check-hot-spots-selftest \
  check-density-selftest check-antenna-selftest
step spares_selftest make check-spares-selftest
step tree_budget_selftest make check-tree-budget-selftest check-pin-distance-selftest
step stage_selftest make check-stage-selftest
step strip_guides_selftest make check-strip-guides-selftest
step mbist_gates make check-mbist-gates
step virus_power make check-virus-power
step density make check-density
step antenna make check-antenna
step ir_maps make ir-maps
step hot_spots make hot-spots
step views make views
wait "$lane"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

for level in agc_quad agc_quad_release ajka_agc ajka_agc_release; do
  verdict=$(grep -h '^SIGNOFF' "$log/$level.log" | tail -n 1)
  echo "signoff: $level ${verdict:-no verdict}"
done
# A lane that stops early leaves steps without a status file, so the run
# passes only with all 33 steps passed.
passed=$(grep -lx PASS "$log"/*.status | wc -l)
failed=$(grep -Lx PASS "$log"/*.status | wc -l)
failures=$(grep -Lx PASS "$log"/*.status | xargs -r -n 1 basename | sed 's/\.status$//' | tr '\n' ' ')
[ -n "$failures" ] && echo "signoff: failed steps: $failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 33 ]
