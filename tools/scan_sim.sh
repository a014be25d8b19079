#!/bin/bash
# Scan shift simulation in Poppy through every chain of a stitched netlist, from the project root.
# usage: tools/scan_sim.sh NETLIST [PLATFORM_DIR]
# Optional environment: CHECK_THREADS (4), SCAN_OUT (work folder), SCAN_ARGS (plusargs), SCAN_TIMEOUT_S.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-}
platform=${2:-build/platform7}
out=${SCAN_OUT:-build/checks/scan}
limit=${SCAN_TIMEOUT_S:-3600}
threads=${CHECK_THREADS:-4}

fail() {
  echo "scan FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist '$netlist'"
rm -rf "$out"
mkdir -p "$out"
python3 scripts/scan_chains.py "$netlist" "$platform" "$out" || fail "chains not traced"
scripts/cell_models.sh "$platform" "$netlist" "$out" || fail "no cell models"
cat "$out/models.f" > "$out/files.f"
printf '%s\n' rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v "$netlist" \
  tests/scan_tb.sv >> "$out/files.f"

log=$out/poppy.log
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -f "$out/files.f" +incdir+"$out" --top scan_tb --seed 1 -nospecify \
  ${SCAN_ARGS:-} > "$log" 2>&1
status=$?
grep -E '^SCAN' "$log" | head -40
[ $status -eq 124 ] && fail "time-out after $limit s (log $log)"
[ $status -ne 0 ] && fail "simulator exit $status (log $log)"
grep -q '^SCAN PASS$' "$log" || fail "no pass line (log $log)"
echo "scan pass: $(grep -c '^SCAN chain' "$log") chains"
