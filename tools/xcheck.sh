#!/bin/bash
# Four-state reset check in Poppy, from the project root.
# usage: tools/xcheck.sh rtl
#        tools/xcheck.sh netlist NETLIST [PLATFORM_DIR]
# Optional environment: CHECK_THREADS (4), XCHECK_OUT (work folder), XCHECK_RTL (RTL files
# in place of design.json's), XCHECK_ARGS (plusargs), XCHECK_TIMEOUT_S.
set -u -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

mode=${1:-}
out=${XCHECK_OUT:-build/checks/xcheck}
limit=${XCHECK_TIMEOUT_S:-3600}
threads=${CHECK_THREADS:-4}
plusargs=${XCHECK_ARGS:-}

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

case "$mode" in
  rtl)
    run=$out/rtl
    ;;
  netlist)
    netlist=${2:-}
    platform=${3:-build/platform7}
    [ -f "$netlist" ] || fail "no netlist '$netlist'"
    run=$out/$(basename "$netlist" .v)
    ;;
  *)
    fail "usage: tools/xcheck.sh rtl | netlist NETLIST [PLATFORM_DIR]"
    ;;
esac

# design.json's RTL, with the clock gate's model, which the kit's cell replaces in a netlist
if [ -n "${XCHECK_RTL:-}" ]; then
  rtl=$XCHECK_RTL
else
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json unreadable"
  rtl="$rtl rtl/models/ICGx1_ASAP7_75t_L.sv"
fi
for file in $rtl; do
  [ -f "$file" ] || fail "missing $file"
done

# the list of reset registers follows the RTL
mkdir -p "$out/list"
bits=$out/list/reset_bits.txt
stale=0
[ -s "$bits" ] || stale=1
for file in $rtl scripts/xcheck_list.py; do
  [ "$file" -nt "$bits" ] && stale=1
done
if [ $stale -eq 1 ] || [ "$mode" = rtl ]; then
  rm -f "$bits"
  python3 scripts/xcheck_list.py rtl "$out/list" $rtl || fail "reset registers not listed"
fi

rm -rf "$run"
mkdir -p "$run"
if [ "$mode" = rtl ]; then
  cp "$out/list/rtl_checks.svh" "$run/xcheck_checks.svh"
  printf '%s\n' $rtl tests/xcheck_tb.sv > "$run/files.f"
else
  python3 scripts/xcheck_list.py netlist "$run" "$netlist" "$bits" || fail "netlist flops not paired"
  cp "$run/gate_checks.svh" "$run/xcheck_checks.svh"
  scripts/cell_models.sh "$platform" "$netlist" "$run" || fail "no cell models"
  cat "$run/models.f" > "$run/files.f"
  printf '%s\n' rtl/models/fakeram_256x128.v rtl/models/fakeregfile_128x64.v "$netlist" \
    tests/xcheck_tb.sv >> "$run/files.f"
  plusargs="-nospecify $plusargs"
fi

log=$run/poppy.log
timeout "$limit" poppy sim --threads "$threads" --build-threads "$threads" -f "$run/files.f" \
  +incdir+"$run" --top xcheck_tb --seed 1 $plusargs > "$log" 2>&1
status=$?
grep -E '^XCHECK' "$log" | head -40
[ $status -eq 124 ] && fail "time-out after $limit s (log $log)"
[ $status -ne 0 ] && fail "simulator exit $status (log $log)"
grep -q '^XCHECK PASS$' "$log" || fail "no pass line (log $log)"
echo "xcheck pass: $mode"
