#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/units
mkdir -p "$build"
status=0

run() {
  local name=$1
  local top=$2
  shift 2
  local dir=$build/$name
  rm -rf "$dir"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
      -Mdir "$dir" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    status=1
    return
  fi
  if ! timeout 1800 "$dir/sim" +seed=${SEED:-1} > "$build/$name.log" 2>&1; then
    echo "$name: simulation did not complete"
    status=1
  fi
  if grep -q '^PASS$' "$build/$name.log" && ! grep -q 'ERROR' "$build/$name.log"; then
    echo "$name: $(grep -E 'verdicts|partials' "$build/$name.log" | tail -1)"
  else
    echo "$name: FAIL, see $build/$name.log"
    status=1
  fi
}

rtl=$root/rtl
models=$root/models
units=$root/tests/units

lint() {
  if ! verilator --lint-only -Wall "$@" > "$build/lint.log" 2>&1; then
    echo "lint failed: $*"
    cat "$build/lint.log"
    status=1
  fi
}

lint --top-module crc_unit "$rtl/crc_unit.sv"
for m in 3 4 5 6; do
  lint --top-module combine_unit -GMULTIPLIERS=$m "$rtl/combine_unit.sv" "$rtl/gf_multiplier.sv" \
    "$rtl/accumulator_file.sv" "$models/fakeregfile_128x64.v"
done

for m in ${MULTIPLIER_LIST:-3 4 5 6}; do
  run combine_m$m combine_tb -GMULTIPLIERS=$m "$units/combine_tb.sv" "$rtl/combine_unit.sv" \
    "$rtl/gf_multiplier.sv" "$rtl/accumulator_file.sv" "$models/fakeregfile_128x64.v"
done
run crc crc_tb "$units/crc_tb.sv" "$rtl/crc_unit.sv" "$rtl/combine_unit.sv" "$rtl/gf_multiplier.sv" \
  "$rtl/accumulator_file.sv" "$models/fakeregfile_128x64.v"

exit $status
