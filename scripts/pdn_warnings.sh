#!/usr/bin/env bash
# ============================================================================
# pdn_warnings.sh  Fails a grid stage whose log holds a warning of pdngen
# ============================================================================
# pdngen drops a via stack or a strap that it cannot build with a warning
# only (PDN-0110, PDN-0227 and others), and check_power_grid still passes
# where the rail is joined elsewhere. The grid stages of both levels log no
# PDN warning, so any one stops the stage.
#
# Usage: scripts/pdn_warnings.sh LOG
set -uo pipefail
log=${1:?usage: pdn_warnings.sh LOG}
if [ ! -r "$log" ]; then
  echo "pdn_warnings: FAIL cannot read $log"
  exit 1
fi
warnings=$(grep -E '\[WARNING PDN-[0-9]+\]' "$log")
if [ -n "$warnings" ]; then
  echo "$warnings" | head -n 20
  echo "pdn_warnings: FAIL $(echo "$warnings" | wc -l) pdngen warning(s) in $log"
  exit 1
fi
echo "pdn_warnings: PASS no pdngen warning in $log"
