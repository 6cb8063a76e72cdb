#!/usr/bin/env bash
# ============================================================================
# run.sh  Four-state reset check of ajka_agc in Icarus
# ============================================================================
set -uo pipefail

fail() {
  echo "check-xreset: FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: run.sh OUT_DIR RTL_FILE..."
out=$1
shift
here=$(cd "$(dirname "$0")" && pwd)

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
kit_models=(
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
  "$srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
  "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
sources=("${kit_models[@]}" "$@" "$here/xreset_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

defines=()
for define in ${XRESET_DEFINES:-}; do
  defines+=("-D$define")
done

mkdir -p "$out"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------

# Icarus reports each unsupported specify construct and constant select as
# "sorry" and goes on. They touch neither the function nor the check.
iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s xreset_tb -o "$out/xreset.vvp" \
    "${sources[@]}" > "$out/compile.log" 2>&1 \
  || { grep -v 'sorry:' "$out/compile.log" | tail -20; fail "compile error, see $out/compile.log"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The first run releases every pin at its minimum length, the second holds
# them 40 clk_core cycles longer so that the outputs are checked in reset.
verdict=0
for extra in 0 40; do
  log=$out/run_extra$extra.log
  timeout 120 vvp -n "$out/xreset.vvp" +extra=$extra > "$log" 2>&1
  status=$?
  grep '^xreset:\|^XRESET' "$log" | head -30
  if [ $status -eq 124 ]; then
    echo "check-xreset: run +extra=$extra timed out"
    verdict=1
  elif [ $status -ne 0 ]; then
    echo "check-xreset: run +extra=$extra exited with $status"
    tail -5 "$log"
    verdict=1
  elif ! grep -q '^XRESET PASS' "$log" || grep -q '^XRESET FAIL' "$log"; then
    verdict=1
  fi
done

[ $verdict -eq 0 ] || fail "control outputs unknown or run broken, logs in $out"
echo "check-xreset: PASS"
