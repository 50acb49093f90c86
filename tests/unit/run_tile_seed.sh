#!/usr/bin/env bash
# Seed unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL from SOURCE (a patched copy such as build/qpa_lp/src), else rtl/
source=$(cd "$root" && cd "${SOURCE:-.}" && pwd)
build=$root/build/unit/tile_seed${UNIT_TAG:+_$UNIT_TAG}
seed=${SEED:-1}

# Check the vectors are present
if [ ! -s "$root/tests/cases/arith/seed.hex" ]; then
  echo "missing tests/cases/arith/seed.hex" >&2
  exit 1
fi

# Build the testbench
echo "building from $source/rtl the seed testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL \
  --top-module tile_seed_tb -Mdir "$build" \
  "$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv" \
  "$source/rtl/common/qpa_clock_gate.sv" \
  "$source/rtl/tile/qpa_seed_table.sv" \
  "$source/rtl/tile/qpa_rsqrt_seed.sv" \
  "$root/tests/unit/tile_seed_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}

# Run it from the repository root, where the vector path starts
echo "running with seed $seed"
cd "$root"
"$build/Vtile_seed_tb" +verilator+seed+"$seed" | tee "$build/run.log"

# Pass only on a clean summary line
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"; then
  echo "seed test failed" >&2
  exit 1
fi
echo "seed test passed"
