#!/bin/bash
# Skew and insertion delay at every corner, one OpenROAD session a corner.
# usage: scripts/clock_tree.sh DEF SPEF_DIR|estimate [OUT_DIR]
# With a folder, each corner takes the SPEF whose name holds the corner, or the
# folder's only SPEF, since ASAP7 has one set of RC rules.
# env: PLATFORM_DIR, SDC, CORNERS, CHECK_THREADS, TIMEOUT_S
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)

def=${1:-}
parasitics=${2:-}
out=${3:-build/checks/clock_tree}
platform=${PLATFORM_DIR:-build/platform7}
sdc=${SDC:-constraints/fecd_func.sdc}
corners=${CORNERS:-SS TT FF}
threads=${CHECK_THREADS:-4}
limit=${TIMEOUT_S:-1800}

fail() {
  echo "clock_tree FAIL: $*"
  exit 1
}

[ -f "$def" ] || fail "no DEF '$def'"
[ -n "$parasitics" ] || fail "usage: scripts/clock_tree.sh DEF SPEF_DIR|estimate [OUT_DIR]"
mkdir -p "$out"

failed=0
for corner in $corners; do
  spef=""
  estimate=0
  if [ "$parasitics" = estimate ]; then
    estimate=1
  else
    [ -d "$parasitics" ] || fail "no parasitics folder '$parasitics'"
    spef=$(find "$parasitics" -maxdepth 1 -iname "*${corner}*.spef" | sort | head -1)
    if [ -z "$spef" ]; then
      all=$(find "$parasitics" -maxdepth 1 -name '*.spef')
      [ "$(echo "$all" | grep -c .)" -eq 1 ] && spef=$all
    fi
    [ -n "$spef" ] || fail "no SPEF for corner $corner in $parasitics"
  fi
  log=$out/$corner.log
  DEF=$def PLATFORM_DIR=$platform SDC=$sdc CORNER=$corner SPEF=$spef ESTIMATE=$estimate \
    timeout "$limit" openroad -no_splash -threads "$threads" -exit "$root/scripts/clock_tree.tcl" \
    > "$log" 2>&1
  status=$?
  grep '^clock_tree:' "$log"
  if [ $status -eq 124 ]; then
    echo "clock_tree FAIL: $corner timed out after $limit s (log $log)"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "^clock_tree: pass $corner\$" "$log"; then
    echo "clock_tree FAIL: $corner, exit $status (log $log)"
    failed=1
  fi
done
exit $failed
