#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs every bench run.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/bench
period_ns=0.943
runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=pages"
  "+test=spacing"
  "+test=errors"
  "+test=sgl"
  "+test=axi"
  "+test=csr"
  "+test=reset_core"
  "+test=reset_reg"
  "+test=reset_handshake"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

command -v verilator >/dev/null || { echo "verilator not found"; exit 1; }
mkdir -p "$out"
cd "$root"

# The kit cells in the RTL wrappers get plain models here, because the platform's cell files rely on
# timing-check nets and UDPs that Verilator does not simulate.
cat > "$out/kit_cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
module BUFx4_ASAP7_75t_L (output Y, input A);
  assign Y = A;
endmodule
module INVx2_ASAP7_75t_L (output Y, input A);
  assign Y = ~A;
endmodule
module AO22x2_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
CELLS

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module kudus_ddp_tb -Mdir "$out/obj" \
  tb/reference_model.sv tb/kudus_ddp_tb.sv $rtl models/*.v "$out/kit_cells.v" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "bench build failed"; exit 1; }

failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/Vkudus_ddp_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-26s PASS %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    printf '%-26s FAIL %6.1f s  %s\n' "$name" "$seconds" "$figures"
    grep -m 5 '^ERROR' "$log" | sed 's/^/    /' || true
    failed=1
  fi
done
printf 'all runs %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
exit $failed
