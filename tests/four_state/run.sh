#!/usr/bin/env bash
# Four-state reset check: no control output may be X or Z once both resets have ended.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/four_state
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

command -v iverilog >/dev/null || { echo "iverilog not found"; exit 1; }
[ -d "$cells" ] || { echo "ASAP7 cell models not found in $cells"; exit 1; }
mkdir -p "$out"
cd "$root"

# The platform ships RVT models only, and the RTL uses LVT cells of the same function.
for file in "$cells"/asap7sc7p5t_INVBUF_RVT_*.v "$cells"/asap7sc7p5t_AO_RVT_*.v "$cells"/asap7sc7p5t_SEQ_RVT_*.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$out/$(basename "$file" .v)_lvt.v"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -gspecify -o "$out/reset_tb.vvp" -s reset_tb tests/four_state/reset_tb.sv $rtl models/*.v \
  "$out"/*_lvt.v > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "four-state build failed"; exit 1; }
vvp -n "$out/reset_tb.vvp" "$@" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^FOUR STATE PASS" "$out/run.log"
