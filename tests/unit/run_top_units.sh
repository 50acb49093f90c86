#!/bin/sh
# Build and run the top-level unit tests, with the tiles, at several sizes.
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
# RTL from SOURCE (a patched copy such as build/qpa_lp/src), else rtl/
SOURCE_ROOT=$(cd "$ROOT" && cd "${SOURCE:-.}" && pwd)
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
# ID revision that the benches expect: 1 from release 1.1 on (REVISION=1)
REVISION=${REVISION:-0}
PASSED=0
FAILED=0

run() {
  BENCH=$1
  SIZE=$2
  BUILD=$ROOT/build/unit/${BENCH}_$SIZE${UNIT_TAG:+_$UNIT_TAG}
  mkdir -p "$BUILD"
  echo "Building $BENCH with $SIZE elements from $SOURCE_ROOT/rtl"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --timescale 1ps/1ps --top-module "$BENCH" -GELEMENTS="$SIZE" -GREVISION="$REVISION" -Mdir "$BUILD" \
      -I"$ROOT"/tests/unit "$ROOT"/tests/unit/"$BENCH".sv \
      "$SOURCE_ROOT"/rtl/top/*.sv "$SOURCE_ROOT"/rtl/common/*.sv "$SOURCE_ROOT"/rtl/tile/*.sv \
      "$SOURCE_ROOT"/rtl/macros/*.v \
      -v "$CELLS"/asap7sc7p5t_AO_RVT_TT_201020.v \
      -v "$CELLS"/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
      -v "$CELLS"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$BUILD"/build.log 2>&1; then
    tail -20 "$BUILD"/build.log
    FAILED=$((FAILED + 1))
    return
  fi
  echo "Running $BENCH with $SIZE elements"
  "$BUILD"/V"$BENCH" > "$BUILD"/run.log 2>&1
  grep -v '^- ' "$BUILD"/run.log
  LINE=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD"/run.log | tail -1)
  if [ -z "$LINE" ]; then
    FAILED=$((FAILED + 1))
    return
  fi
  PASSED=$((PASSED + $(echo "$LINE" | cut -d' ' -f1)))
  FAILED=$((FAILED + $(echo "$LINE" | cut -d' ' -f3)))
}

run top_array 12
run top_array 6
run top_array 14
run top_reset 12

echo "$PASSED passed, $FAILED failed"
[ "$FAILED" -eq 0 ]
