#!/usr/bin/env bash
# ============================================================================
# run.sh  agc_quad slack with and without the top's TopMetal1
# ============================================================================
set -uo pipefail

check=check-quad-tm1-cover

fail() {
  echo "$check: FAIL: $*"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
started=$(date +%s)

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------

for tool in "$openroad" "$sta" timeout awk sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for name in TM1_DIR TM1_TOP_ODB TM1_QUAD_ODB TM1_RULES TM1_SDC_DIR TM1_CELL_LIB_DIR TM1_SRAM_LIB_DIR \
            TM1_SRAMS TM1_MODES TM1_CORNERS TM1_PATHS TM1_THREADS TM1_TIMEOUT TM1_UNANNOTATED_MAX TM1_PATTERN; do
  [ -n "${!name:-}" ] || fail "$name not set"
done

declare -A scale=([slow]=1.12 [typ]=1 [fast]=0.88)
declare -A cell_view=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A sram_view=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)

for file in "$TM1_TOP_ODB" "$TM1_QUAD_ODB" "$TM1_RULES" "$TM1_PATTERN"; do
  [ -s "$file" ] || fail "missing $file"
done
for mode in $TM1_MODES; do
  [ -s "$TM1_SDC_DIR/agc_quad_$mode.sdc" ] || fail "missing $TM1_SDC_DIR/agc_quad_$mode.sdc"
done
for corner in $TM1_CORNERS; do
  [ -n "${scale[$corner]:-}" ] || fail "unknown corner $corner"
  [ -s "$TM1_CELL_LIB_DIR/sg13g2_stdcell_${cell_view[$corner]}.lib" ] \
    || fail "missing $TM1_CELL_LIB_DIR/sg13g2_stdcell_${cell_view[$corner]}.lib"
  for macro in $TM1_SRAMS; do
    [ -s "$TM1_SRAM_LIB_DIR/${macro}_${sram_view[$corner]}.lib" ] \
      || fail "missing $TM1_SRAM_LIB_DIR/${macro}_${sram_view[$corner]}.lib"
  done
done
echo "tm1: top $TM1_TOP_ODB, partition $TM1_QUAD_ODB"
echo "tm1: rules $TM1_RULES"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The strapped case runs first, so that a top database that cannot serve
# fails before the longer sessions.
cases="straps bare"
for case in $cases; do
  out=$TM1_DIR/$case
  log=$out/extract.log
  rm -rf "$out"
  mkdir -p "$out"
  begin=$(date +%s)

  TM1_CASE=$case TM1_OUT=$out TM1_QUAD_ODB=$TM1_QUAD_ODB TM1_TOP_ODB=$TM1_TOP_ODB TM1_RULES=$TM1_RULES \
      timeout "$TM1_TIMEOUT" "$openroad" -no_init -no_splash -threads "$TM1_THREADS" \
      -exit "$here/tm1_extract.tcl" > "$log" 2>&1
  code=$?

  grep '^tm1: ' "$log"
  if [ "$code" -eq 124 ]; then
    fail "$case extraction timed out after $TM1_TIMEOUT s, log $log"
  elif [ "$code" -ne 0 ]; then
    fail "$case extraction, openroad exit $code: $(grep -m1 -E '^(\[ERROR|Error)' "$log"), log $log"
  fi
  messages=$(grep -E '^(\[(WARNING|ERROR)|Warning|Error)' "$log")
  [ -z "$messages" ] || fail "$case extraction: $(echo "$messages" | wc -l) messages, first: $(echo "$messages" | head -1)"
  for file in "$out/agc_quad.spef" "$out/agc_quad.v"; do
    [ -s "$file" ] || fail "$case extraction wrote no $file"
  done
  grep -q '^\*C_UNIT 1 PF$' "$out/agc_quad.spef" \
    || fail "no '*C_UNIT 1 PF' line in $out/agc_quad.spef, so its wires cannot be scaled per corner"
  echo "tm1: $case: extraction $(( $(date +%s) - begin )) s"
done

# The partition's repair stages extract under the committed pattern, which
# must be what the top's layout puts over the partition.
[ -s "$TM1_DIR/straps/straps.txt" ] || fail "the straps extraction listed no shapes in $TM1_DIR/straps/straps.txt"
if ! diff <(grep -v '^#' "$TM1_PATTERN" | awk '{$1=$1; print}' | sort) \
          <(awk '{$1=$1; print}' "$TM1_DIR/straps/straps.txt" | sort) > "$TM1_DIR/pattern.diff"; then
  fail "the top's straps differ from $TM1_PATTERN, which the partition's repair stages extract under ($(grep -c '^[<>]' "$TM1_DIR/pattern.diff") lines, $TM1_DIR/pattern.diff)"
fi
echo "tm1: the top's straps match $TM1_PATTERN ($(grep -vc '^#' "$TM1_PATTERN") shapes)"

# Total wire capacitance of each net, joined by name
awk '
  FNR == 1        { file++ }
  /^\*NAME_MAP/   { map = 1; next }
  map && /^\*[0-9]+ / { name[file, $1] = $2; next }
  /^\*D_NET/      { map = 0; net = name[file, $2]; cap[file, net] = $3; nets[net] = 1 }
  END {
    for (net in nets) {
      bare += cap[2, net]; straps += cap[1, net]
      gain = cap[1, net] - cap[2, net]
      if (gain > most) { most = gain; worst = net }
      if (gain > 0.001) { raised++ }
    }
    printf "tm1: wire capacitance %.2f pF bare, %.2f pF with straps (%+.2f %%), %d nets up by over 1 fF, most %s (%+.2f fF)\n", \
      bare, straps, 100 * (straps - bare) / bare, raised, worst, 1000 * most
  }' "$TM1_DIR/straps/agc_quad.spef" "$TM1_DIR/bare/agc_quad.spef"

# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

# Sign-off scales the one extraction per corner through the SPEF's unit
for case in $cases; do
  for corner in $TM1_CORNERS; do
    sed "0,/^\*C_UNIT 1 PF$/s//*C_UNIT ${scale[$corner]} PF/" "$TM1_DIR/$case/agc_quad.spef" \
      > "$TM1_DIR/$case/agc_quad_$corner.spef"
    grep -q "^\*C_UNIT ${scale[$corner]} PF$" "$TM1_DIR/$case/agc_quad_$corner.spef" \
      || fail "$TM1_DIR/$case/agc_quad_$corner.spef not scaled"
  done
done

declare -A result
sessions=0
failed=0
for mode in $TM1_MODES; do
  for corner in $TM1_CORNERS; do
    for case in $cases; do
      out=$TM1_DIR/$case/${mode}_$corner
      log=$out/sta.log
      mkdir -p "$out"
      sessions=$((sessions + 1))

      TM1_CASE=$case TM1_MODE=$mode TM1_CORNER=$corner TM1_OUT=$out \
      TM1_QUAD_V=$TM1_DIR/bare/agc_quad.v TM1_SPEF=$TM1_DIR/$case/agc_quad_$corner.spef \
      TM1_SDC=$TM1_SDC_DIR/agc_quad_$mode.sdc TM1_CELL_LIB_DIR=$TM1_CELL_LIB_DIR \
      TM1_SRAM_LIB_DIR=$TM1_SRAM_LIB_DIR TM1_SRAMS="$TM1_SRAMS" TM1_PATHS=$TM1_PATHS \
      TM1_UNANNOTATED_MAX=$TM1_UNANNOTATED_MAX \
          timeout "$TM1_TIMEOUT" "$sta" -no_init -no_splash -threads "$TM1_THREADS" \
          -exit "$here/tm1_sta.tcl" > "$log" 2>&1
      code=$?

      grep '^tm1: ' "$log" | grep -v '^tm1: result '
      problems=()
      line=$(grep "^tm1: result $case $mode $corner " "$log")
      if [ "$code" -eq 124 ]; then
        problems+=("time-out after $TM1_TIMEOUT s")
      elif [ -z "$line" ]; then
        problems+=("no result, sta exit $code: $(grep -m1 '^Error' "$log")")
      elif [ "$code" -ne 0 ]; then
        problems+=("sta exit $code")
      elif ! [[ $line =~ ^tm1:\ result\ [a-z]+\ [a-z]+\ [a-z]+\ setup\ (-?[0-9.]+)\ (-?[0-9.]+)\ hold\ (-?[0-9.]+)\ (-?[0-9.]+)$ ]]; then
        problems+=("unparsed result: $line")
      else
        result[$case,$mode,$corner]="${BASH_REMATCH[*]:1}"
      fi
      messages=$(grep -E '^(Warning|Error)' "$log")
      if [ -n "$messages" ]; then
        problems+=("$(echo "$messages" | wc -l) sta messages")
        echo "$messages" | sort | uniq -c | sort -rn | head -5 | sed "s/^/tm1: $case $mode $corner: /"
      fi
      if [ ${#problems[@]} -ne 0 ]; then
        failed=$((failed + 1))
        unset "result[$case,$mode,$corner]"
        echo "tm1: $case $mode $corner: FAIL ($(IFS=';'; echo "${problems[*]}" | sed 's/;/; /g')), log $log"
      fi
    done
  done
done

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

echo "tm1:"
printf 'tm1: %-13s   %-26s   %-17s   %-26s   %s\n' "" "setup WNS (ns)" "setup TNS (ns)" "hold WNS (ns)" "hold TNS (ns)"
printf 'tm1: %-6s %-6s   %8s %8s %8s   %8s %8s   %8s %8s %8s   %8s %8s\n' mode corner \
  bare straps change bare straps bare straps change bare straps
negative=()
for mode in $TM1_MODES; do
  for corner in $TM1_CORNERS; do
    bare=${result[bare,$mode,$corner]:-}
    straps=${result[straps,$mode,$corner]:-}
    if [ -z "$bare" ] || [ -z "$straps" ]; then
      printf 'tm1: %-6s %-6s   no result\n' "$mode" "$corner"
      continue
    fi
    read -r bare_setup bare_setup_tns bare_hold bare_hold_tns <<< "$bare"
    read -r setup setup_tns hold hold_tns <<< "$straps"
    awk -v m="$mode" -v c="$corner" -v bs="$bare_setup" -v bst="$bare_setup_tns" -v bh="$bare_hold" \
        -v bht="$bare_hold_tns" -v s="$setup" -v st="$setup_tns" -v h="$hold" -v ht="$hold_tns" 'BEGIN {
      printf "tm1: %-6s %-6s   %8.3f %8.3f %+8.3f   %8.3f %8.3f   %8.3f %8.3f %+8.3f   %8.3f %8.3f\n", \
        m, c, bs, s, s - bs, bst, st, bh, h, h - bh, bht, ht }'
    awk -v s="$setup" 'BEGIN { exit !(s < 0) }' && negative+=("$mode $corner setup $setup ns")
    awk -v h="$hold" 'BEGIN { exit !(h < 0) }' && negative+=("$mode $corner hold $hold ns")
  done
done
echo "tm1: reports under $TM1_DIR/{bare,straps}/MODE_CORNER, run time $(( $(date +%s) - started )) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$failed" -ne 0 ]; then
  fail "$failed of $sessions sessions"
fi
if [ ${#negative[@]} -ne 0 ]; then
  fail "negative slack with the straps: $(IFS=';'; echo "${negative[*]}" | sed 's/;/; /g')"
fi
echo "$check: PASS, $sessions of $sessions sessions, no negative slack with the straps"
