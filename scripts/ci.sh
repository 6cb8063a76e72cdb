#!/usr/bin/env bash
# ============================================================================
# ci.sh  Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
step_prefix=ci
step_logs=$out
source scripts/steps.sh

# ----------------------------------------------------------------------------
# Function checks of both levels, beside the partition's placement
# ----------------------------------------------------------------------------

step lock signoff lock

flow_start=$SECONDS
( make ci-quad > "$out/quad_flow_make.log" 2>&1; echo $? > "$out/quad_flow.status" ) &
flow_job=$!

step top_function signoff run signoff/ajka_agc.toml -j 4 --only lock,design,bench,coverage,mutants --out "$out/ajka_agc_function"
step quad_function signoff run signoff/agc_quad.toml -j 4 --only lock,design,bench,coverage,mutants --out "$out/agc_quad_function"
step lms2_bench make test-lms2
step bist_hold make test-bist-hold
step random_start make test-random-start
step xreset make check-xreset
step sram_conflict make test-sram-conflict
step mbist_fault make test-mbist-fault
step pdn_selftest make check-pdn-selftest
step view_diff_selftest make check-view-diff-selftest
step antenna_selftest make check-antenna-selftest

wait "$flow_job"
step quad_flow sh -c "test \"\$(cat $out/quad_flow.status 2>/dev/null)\" = 0 || { tail -n 40 $out/quad_flow_make.log; false; }"
echo "ci: quad_flow took $((SECONDS - flow_start)) s"

# ----------------------------------------------------------------------------
# Constraints of the top
# ----------------------------------------------------------------------------

step scan_shift make check-scan-quad

# make ci-quad already ran the floorplan check and the partition's early run
step top_early sh -c "make synth-top && signoff run signoff/ajka_agc.toml --early build/synth/ajka_agc.v --out $out/ajka_agc_early"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

[ -n "$failures" ] && echo "ci: failed steps:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
