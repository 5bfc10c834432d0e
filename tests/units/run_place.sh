#!/usr/bin/env bash
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
out="$root/build/units/place"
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

sources=(
  "$root/rtl/clock_gate.sv"
  "$root/rtl/gated_fifo.sv"
  "$root/rtl/sram_256x64.sv"
  "$root/rtl/sram_256x128.sv"
  "$root/rtl/sgl_cache.sv"
  "$root/rtl/segment_planner.sv"
  "$root/rtl/beat_sequencer.sv"
  "$root/rtl/byte_rotator.sv"
  "$root/rtl/burst_planner.sv"
  "$root/rtl/burst_table.sv"
  "$root/rtl/write_master.sv"
  "$root/rtl/place_unit.sv"
  "$root/models/fakeram_256x64.v"
  "$root/models/fakeram_256x128.v"
  "$out/ICGx1_ASAP7_75t_L.v"
  "$root/tests/units/place_tb.sv"
)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module place_tb -Mdir "$out/obj" -o place_tb "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log" >&2; exit 1; }

seed="${SEED:-1}"
timeout 600 "$out/obj/place_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 "$@" | tee "$out/run.log"
status=${PIPESTATUS[0]}
grep -q "place unit test PASSED" "$out/run.log" || exit 1
[ "$status" -eq 0 ] || exit "$status"
