#!/bin/sh
# Builds and runs the input region testbench in Verilator at 4, 3 and 2 tone lanes.
set -e
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/unit/input}
seed=${SEED:-1}
mkdir -p "$out"
for lanes in 4 3 2; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module input_tb -GTONE_LANES=$lanes -Mdir "$out/lanes$lanes" \
    -f tests/unit/input_tb.f -o input_tb > "$out.lanes$lanes.build.log" 2>&1 || {
    echo "lanes $lanes: build failed, see $out.lanes$lanes.build.log"
    exit 1
  }
  "$out/lanes$lanes/input_tb" +seed=$seed > "$out.lanes$lanes.log" 2>&1 || true
  grep -q '^BENCH PASS' "$out.lanes$lanes.log" || {
    tail -5 "$out.lanes$lanes.log"
    echo "lanes $lanes: FAIL"
    exit 1
  }
  grep '^lanes' "$out.lanes$lanes.log"
done
