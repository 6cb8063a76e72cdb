#!/usr/bin/env bash
# ============================================================================
# run.sh  Strict copy of the kit antenna deck on a GDS
# ============================================================================
set -uo pipefail

check=${ANTENNA_CHECK:-check-antenna}

fail() {
  echo "$check: FAIL: $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
klayout=${KLAYOUT:-klayout}
python=${PYTHON:-python3}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in "$klayout" "$python" timeout sed diff; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for name in ANTENNA_GDS ANTENNA_TOP ANTENNA_DIR ANTENNA_DECK ANTENNA_THREADS ANTENNA_TIMEOUT; do
  [ -n "${!name:-}" ] || fail "$name not set"
done
[ -s "$ANTENNA_GDS" ] || fail "missing $ANTENNA_GDS"
[ -s "$ANTENNA_DECK" ] || fail "missing kit file $ANTENNA_DECK"

mkdir -p "$ANTENNA_DIR" || fail "cannot create $ANTENNA_DIR"
gds=$(realpath "$ANTENNA_GDS")
deck_dir=$(cd "$(dirname "$ANTENNA_DECK")" && pwd)
strict=$ANTENNA_DIR/strict.drc
report=$(realpath "$ANTENNA_DIR")/antenna.lyrdb
deck_log=$(realpath "$ANTENNA_DIR")/antenna.log
run_log=$ANTENNA_DIR/klayout.log
summary=$ANTENNA_DIR/summary.txt
markers=$ANTENNA_DIR/markers.txt
rm -f "$strict" "$report" "$deck_log" "$run_log" "$summary" "$markers"

echo "antenna: $gds, top cell $ANTENNA_TOP"
echo "antenna: strict copy of $ANTENNA_DECK, $ANTENNA_THREADS threads, limit $ANTENNA_TIMEOUT s"

# ----------------------------------------------------------------------------
# Strict deck
# ----------------------------------------------------------------------------

# The kit's deck takes a net as protected at every level once a diffusion
# joins it anywhere up to TopMetal2. The copy holds every net to Ant.b and
# Ant.d and counts a level's area only where no diffusion is joined at that
# level. script_dir is pinned so that the copy still finds the kit's rule
# values.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$ANTENNA_DECK" > "$strict" \
  || fail "cannot write $strict"

# Each edit must meet exactly one line of the kit's deck, so a changed kit
# stops the check rather than running the deck it was meant to correct.
mismatch() {
  fail "kit deck $ANTENNA_DECK no longer takes the strict edits: $*"
}
while IFS='|' read -r before after; do
  found=$(grep -c -F -- "$before" "$ANTENNA_DECK")
  [ "$found" -eq 1 ] || mismatch "'$before' found $found times"
  made=$(grep -c -F -- "$after" "$strict")
  [ "$made" -eq 1 ] || mismatch "'$after' made $made times"
done <<'EOF'
area(d) > 0.16 ? 1 : 0|put('has_diode', 0)
{ var => eval(layer.to_s) }|{ "d" => diode, var => eval(layer.to_s) }
"put('#{ratio_name}', area(#{var}) / area)"|"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
EOF
found=$(grep -c '^ *script_dir = ' "$ANTENNA_DECK")
[ "$found" -eq 1 ] || mismatch "script_dir set $found times"
grep -q -x -F "script_dir = '$deck_dir'" "$strict" || mismatch "script_dir not pinned"
changed=$(diff "$ANTENNA_DECK" "$strict" | grep -c '^>')
[ "$changed" -eq 4 ] || mismatch "$changed lines changed, 4 expected"

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

# Deep mode is the deck's own default, and is named so that a change of
# that default cannot flatten the top.
started=$(date +%s)
timeout --kill-after=30 "$ANTENNA_TIMEOUT" "$klayout" -b -r "$strict" \
  -rd input="$gds" -rd topcell="$ANTENNA_TOP" -rd report="$report" -rd log="$deck_log" \
  -rd threads="$ANTENNA_THREADS" -rd run_mode=deep \
  > "$run_log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))
echo "antenna: KLayout exit $status after $elapsed s, log $run_log"

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  fail "KLayout timed out after $ANTENNA_TIMEOUT s"
fi
if [ "$status" -ne 0 ]; then
  fail "KLayout exit $status: $(grep -m 1 '^ERROR' "$run_log" || tail -n 1 "$run_log")"
fi

# KLayout exits 0 even when it cannot write the report, so the report of
# an earlier run was removed above and a missing one fails here.
[ -s "$report" ] || fail "no report $report"
[ -s "$deck_log" ] || fail "no deck log $deck_log"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

"$python" "$here/summary.py" --check "$check" --report "$report" --log "$deck_log" --gds "$gds" \
  --top "$ANTENNA_TOP" --summary "$summary" --markers "$markers" \
  > "$ANTENNA_DIR/summary.log" 2>&1
status=$?
cat "$ANTENNA_DIR/summary.log"
if [ "$status" -eq 0 ] && grep -q "^$check: PASS" "$ANTENNA_DIR/summary.log"; then
  exit 0
fi
grep -q "^$check: FAIL" "$ANTENNA_DIR/summary.log" || fail "summary.py exit $status without a verdict"
exit 1
