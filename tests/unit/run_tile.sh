#!/usr/bin/env bash
# Element tile test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL from SOURCE (a patched copy such as build/qpa_lp/src), else rtl/
source=$(cd "$root" && cd "${SOURCE:-.}" && pwd)
build=$root/build/unit/tile${UNIT_TAG:+_$UNIT_TAG}
seed=${SEED:-1}

# Take the scan port width from the tile's source, 4 chains each way in 1.0 and 6 from 1.3
high=$(sed -n 's/^ *input  *logic *\[\([0-9]*\):0\] *scan_in_e,.*/\1/p' "$source/rtl/tile/qpa_tile.sv")
if [ -z "$high" ]; then
  echo "no scan_in_e port in $source/rtl/tile/qpa_tile.sv" >&2
  exit 1
fi
chains=$((high + 1))

# Build the testbench
echo "building from $source/rtl the tile testbench in $build, with $chains scan chains each way"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL \
  --top-module tile_tb -GSCAN_CHAINS="$chains" -Mdir "$build" \
  "$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv" \
  "$source"/rtl/common/qpa_clock_gate.sv \
  "$source"/rtl/tile/*.sv \
  "$root/tests/unit/tile_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}

# Run it
echo "running with seed $seed"
"$build/Vtile_tb" +verilator+seed+"$seed" | tee "$build/run.log"

# Pass only on a clean summary line
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"; then
  echo "tile test failed" >&2
  exit 1
fi
echo "tile test passed"
