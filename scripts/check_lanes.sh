#!/usr/bin/env bash
# Elaborates the top with each lane count: 3 and 4 must elaborate, 2, 5 and 6
# must fail with the scheduler's own message. Argument: the RTL folder.
set -u
rtl=${1:-rtl}
log=$(mktemp)
status=0

for lanes in 3 4; do
  if yosys -p "read_slang -G LANES=$lanes $rtl/*.sv $rtl/models/*.v $rtl/models/*.sv --top fecd" > "$log" 2>&1; then
    echo "pass LANES = $lanes elaborates"
  else
    echo "FAIL LANES = $lanes does not elaborate"
    status=1
  fi
done

for lanes in 2 5 6; do
  if yosys -p "read_slang -G LANES=$lanes $rtl/*.sv $rtl/models/*.v $rtl/models/*.sv --top fecd" > "$log" 2>&1; then
    echo "FAIL LANES = $lanes elaborates"
    status=1
  elif grep -q 'error: \$error encountered: LANES' "$log"; then
    echo "pass LANES = $lanes fails: $(grep -o 'encountered: .*' "$log" | head -1)"
  else
    echo "FAIL LANES = $lanes fails for another reason"
    status=1
  fi
done

rm -f "$log"
exit $status
