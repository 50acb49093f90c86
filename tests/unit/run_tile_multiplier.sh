#!/usr/bin/env bash
# Multiplier unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL from SOURCE (a patched copy such as build/qpa_lp/src), else rtl/
source=$(cd "$root" && cd "${SOURCE:-.}" && pwd)
build=$root/build/unit/tile_multiplier${UNIT_TAG:+_$UNIT_TAG}
seed=${SEED:-1}

# Check the vectors are present
if [ ! -s "$root/tests/cases/arith/mul.hex" ]; then
  echo "missing tests/cases/arith/mul.hex" >&2
  exit 1
fi

# Build the testbench
echo "building from $source/rtl the multiplier testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL \
  --top-module tile_multiplier_tb -Mdir "$build" \
  "$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv" \
  "$source/rtl/common/qpa_clock_gate.sv" \
  "$source/rtl/tile/qpa_mul_booth_encode.sv" \
  "$source/rtl/tile/qpa_mul_booth_row.sv" \
  "$source/rtl/tile/qpa_mul_csa.sv" \
  "$source/rtl/tile/qpa_mul_compress.sv" \
  "$source/rtl/tile/qpa_mul_round.sv" \
  "$source/rtl/tile/qpa_multiplier.sv" \
  "$root/tests/unit/tile_multiplier_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}

# Run it from the repository root, where the vector path starts
echo "running with seed $seed"
cd "$root"
"$build/Vtile_multiplier_tb" +verilator+seed+"$seed" | tee "$build/run.log"

# Pass only on a clean summary line
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"; then
  echo "multiplier test failed" >&2
  exit 1
fi
echo "multiplier test passed"
