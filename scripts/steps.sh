# ============================================================================
# steps.sh  Named steps with a log each, for ci.sh and signoff.sh
# ============================================================================

# The caller sets step_prefix and step_logs before the first step.
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo PASS >"$step_logs/$name.status"
    echo "$step_prefix: PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo FAIL >"$step_logs/$name.status"
    echo "$step_prefix: FAIL $name ($((SECONDS - start)) s), last lines of $step_logs/$name.log:"
    tail -n 15 "$step_logs/$name.log" | sed 's/^/    /'
  fi
}
