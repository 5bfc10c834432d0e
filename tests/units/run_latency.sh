#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/units/latency"
mkdir -p "$out"

command -v verilator >/dev/null || { echo "verilator not found" >&2; exit 1; }

# The clock gate cell has no usable simulation view in the kit, so a behavioural one is written here.
cat > "$out/ICGx1_ASAP7_75t_L.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input  CLK;
  input  ENA;
  input  SE;
  output GCLK;
  reg enable_q;
  always @(negedge CLK) enable_q <= ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule
MODEL

seed="${SEED:-1}"

# Latency from the TOE handshake to the W handshake, and LIST_BASE across a register reset, on the
# whole block
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('$root/design.json'))['files']))")
block=()
for file in "${design[@]}"; do
  block+=("$root/$file")
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 \
  --top-module latency_tb -Mdir "$out/latency_obj" -o latency_tb "${block[@]}" \
  "$root/models/fakeram_256x64.v" "$root/models/fakeram_256x128.v" "$root/models/fakeregfile_128x64.v" \
  "$out/ICGx1_ASAP7_75t_L.v" "$root/tests/units/latency_tb.sv" > "$out/latency_build.log" 2>&1 \
  || { tail -40 "$out/latency_build.log" >&2; exit 1; }

timeout 600 "$out/latency_obj/latency_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$out/latency.log"
status=${PIPESTATUS[0]}
grep -q "latency test PASSED" "$out/latency.log" || exit 1
exit "$status"
