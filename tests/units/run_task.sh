#!/usr/bin/env bash
# Builds and runs the task unit testbench with Verilator.
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"

build="build/units/task"
cells="build/units/cells"
mkdir -p "$build" "$cells"

# KIT CELL MODELS
# The platform ships RVT models only, and the RTL instantiates LVT cells.
stdcell="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
for model in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
  name="$(basename "$model" | sed 's/RVT/LVT/')"
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$cells/$name"
done

sources=(
  rtl/clock_gate.sv
  rtl/clock_unit.sv
  rtl/sram_256x128.sv
  rtl/task_bank.sv
  rtl/task_unit.sv
  rtl/csr_unit.sv
  models/fakeram_256x128.v
  tests/units/task_tb.sv
)
for source in "${sources[@]}"; do
  if [[ ! -f "$source" ]]; then
    echo "TASK UNIT FAIL: missing $source"
    exit 1
  fi
done

verilator --binary --timing --assert -j 3 --top-module task_tb -Mdir "$build/obj" -o task_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "${sources[@]}" "$cells"/asap7sc7p5t_*.v > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  echo "TASK UNIT FAIL: build"
  exit 1
}

"$build/obj/task_tb" | tee "$build/run.log"
grep -q "^TASK UNIT PASS" "$build/run.log"

# COUNT UPDATE RATE
rate_sources=(
  rtl/clock_gate.sv
  rtl/sram_256x128.sv
  rtl/task_bank.sv
  rtl/task_unit.sv
  models/fakeram_256x128.v
  tests/units/task_rate_tb.sv
)
verilator --binary --timing --assert -j 3 --top-module task_rate_tb -Mdir "$build/rate_obj" -o task_rate_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  "${rate_sources[@]}" "$cells"/asap7sc7p5t_*.v > "$build/rate_build.log" 2>&1 || {
  tail -20 "$build/rate_build.log"
  echo "TASK RATE FAIL: build"
  exit 1
}

"$build/rate_obj/task_rate_tb" | tee "$build/rate.log"
grep -q "^TASK RATE PASS" "$build/rate.log"
