#!/bin/bash
# Register block testbench in Poppy, from the project root.
# usage: tools/regs_sim.sh
# Optional environment: CHECK_THREADS (4), REGS_OUT (work folder), REGS_RTL (RTL files in place
# of the register block and its synchronizer), REGS_ARGS (plusargs), REGS_TIMEOUT_S.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${REGS_OUT:-build/checks/regs}
limit=${REGS_TIMEOUT_S:-600}
threads=${CHECK_THREADS:-4}
rtl=${REGS_RTL:-rtl/fecd_regs.sv rtl/fecd_sync.sv}

fail() {
  echo "regs FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on PATH"
for file in $rtl tests/regs_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$out"
log=$out/poppy.log
rm -f "$out/files.f" "$log"
printf '%s\n' $rtl tests/regs_tb.sv > "$out/files.f"

timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -f "$out/files.f" \
  --top fecd_regs_tb --seed 1 ${REGS_ARGS:-} > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $limit s (log $log)"
[ -s "$log" ] || fail "no log (simulator exit $status)"
grep -E '^(REGS|NOTE)' "$log" | head -80
[ $status -ne 0 ] && fail "simulator exit $status (log $log)"
grep -q '^REGS FAIL' "$log" && fail "failing checks (log $log)"
grep -q '^REGS PASS$' "$log" || fail "no pass line (log $log)"
echo "regs pass: $(grep -c '^REGS PASS ' "$log") checks"
