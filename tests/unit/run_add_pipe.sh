#!/usr/bin/env bash
# Add pipeline unit test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
# RTL from SOURCE (a patched copy such as build/qpa_lp/src), else rtl/
source=$(cd "$root" && cd "${SOURCE:-.}" && pwd)
build=$root/build/unit/add${UNIT_TAG:+_$UNIT_TAG}
seed=${SEED:-1}

# Check the vectors are present
for name in add sub; do
  if [ ! -s "$root/tests/cases/arith/$name.hex" ]; then
    echo "missing tests/cases/arith/$name.hex" >&2
    exit 1
  fi
done

# Build the testbench
echo "building from $source/rtl the add pipeline testbench in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-UNUSEDSIGNAL \
  --top-module add_pipe_tb -Mdir "$build" \
  "$root/tests/unit/models/ICGx1_ASAP7_75t_R.sv" \
  "$source/rtl/common/qpa_clock_gate.sv" \
  "$source/rtl/tile/qpa_add_lzc.sv" \
  "$source/rtl/tile/qpa_add_pipe.sv" \
  "$root/tests/unit/add_pipe_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}

# Run it from the repository root, where the vector paths start
echo "running with seed $seed"
cd "$root"
"$build/Vadd_pipe_tb" +verilator+seed+"$seed" | tee "$build/run.log"

# Pass only on a clean summary line
if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/run.log"; then
  echo "add pipeline test failed" >&2
  exit 1
fi
echo "add pipeline test passed"
