#!/bin/bash
# Simulation models for a netlist's cells, in OUT_DIR, listed in OUT_DIR/models.f.
# The kit ships its cell models for the RVT flavour only, so each flavour that the
# netlist uses gets a renamed copy. Physical-only cells get empty modules.
# usage: scripts/cell_models.sh PLATFORM_DIR NETLIST OUT_DIR
set -u -o pipefail
platform=$1
netlist=$2
out=$3
cells=$platform/verilog/stdcell

fail() {
  echo "cell_models: $*" >&2
  exit 1
}

[ -d "$cells" ] || fail "no cell models in $cells"
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out/cells"
: > "$out/models.f"

flavours=$(grep -oE '_ASAP7_75t_(L|SL|R)\b' "$netlist" | sort -u | sed 's/.*_//')
[ -n "$flavours" ] || fail "no kit cells in $netlist"
for vt in $flavours; do
  for model in "$cells"/asap7sc7p5t_*.v; do
    copy=$out/cells/$(basename "$model" .v)_$vt.v
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$copy" || fail "cannot copy $model"
    echo "$copy" >> "$out/models.f"
  done
done

grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+' "$netlist" | sort -u \
  | awk '{print "module " $1 ";\nendmodule"}' > "$out/cells/physical.v"
echo "$out/cells/physical.v" >> "$out/models.f"
