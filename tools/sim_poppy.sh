#!/bin/bash
# Usage: tools/sim_poppy.sh [TEXT], runs the bench entries of design.json whose plusargs hold TEXT
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/poppy
mkdir -p "$out"

python3 - "$out" <<'PY'
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + bench["files"]
# kit cells that the RTL instantiates, which signoff models itself
files += [path for path in ["rtl/models/ICGx1_ASAP7_75t_L.sv"] if path not in files]
with open(sys.argv[1] + "/files.f", "w") as f:
    for inc in design.get("inc", []) + bench.get("inc", []):
        f.write("+incdir+" + inc + "\n")
    f.write("\n".join(files) + "\n")
with open(sys.argv[1] + "/runs.txt", "w") as f:
    f.write(bench["top"] + "\n")
    f.write(str(design["clocks"][0]["period_ns"]) + "\n")
    f.write("\n".join(bench["plusargs"]) + "\n")
PY

top=$(sed -n 1p "$out/runs.txt")
period=$(sed -n 2p "$out/runs.txt")
failed=0
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  case "$plusargs" in *"${1:-}"*) ;; *) continue ;; esac
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/$name.log"
  poppy sim -f "$out/files.f" --top "$top" --seed 1 $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  last=$(grep -v '^-' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass $name ($(grep -h '^FIGURE' "$log" | tr '\n' ' '))"
  else
    echo "FAIL $name: exit $status, last line '$last' (log $log)"
    failed=1
  fi
done < <(tail -n +3 "$out/runs.txt")
exit $failed
