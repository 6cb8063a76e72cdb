#!/usr/bin/env bash
# ============================================================================
# run.sh  check-quad-clock-slew: one sta session a corner, and the verdict
# ============================================================================
set -uo pipefail

fail() {
  echo "check-quad-clock-slew: FAIL: $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
sta=${STA:-sta}
command -v "$sta" > /dev/null || fail "$sta not found"
for name in SLEW_DIR SLEW_TOP_V SLEW_TOP_SPEF SLEW_VIEW_DIR SLEW_SDC SLEW_SRAMS SLEW_CORNERS \
            QUAD_CLOCK_SLEW KIT_CELLS KIT_SRAM; do
  [ -n "${!name:-}" ] || fail "$name not set"
done
for file in "$SLEW_TOP_V" "$SLEW_TOP_SPEF" "$SLEW_SDC"; do
  [ -s "$file" ] || fail "missing $file"
done
for corner in $SLEW_CORNERS; do
  [ -s "$SLEW_VIEW_DIR/agc_quad_$corner.lib" ] || fail "missing $SLEW_VIEW_DIR/agc_quad_$corner.lib"
done

mkdir -p "$SLEW_DIR"
status=0
for corner in $SLEW_CORNERS; do
  log=$SLEW_DIR/$corner.log
  SLEW_CORNER=$corner timeout 600 "$sta" -no_init -exit "$here/quad_slew.tcl" > "$log" 2>&1
  code=$?
  grep '^quad_slew:' "$log"
  verdict=$(grep -E "^quad_slew: $corner: (PASS|FAIL)" "$log" | tail -1)
  if [ $code -ne 0 ] && [ -z "$verdict" ]; then
    echo "check-quad-clock-slew: $corner: FAIL (no verdict, sta exit $code: $(grep -m1 -E '^Error' "$log"))"
    status=1
  elif [ $code -ne 0 ] || ! echo "$verdict" | grep -q PASS; then
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "check-quad-clock-slew: FAIL"
  exit 1
fi
echo "check-quad-clock-slew: PASS"
