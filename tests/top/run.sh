#!/usr/bin/env bash
# ============================================================================
# run.sh : lint the top and run its unit tests
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TOP_BUILD:-$root/build/top-test}
threads=${THREADS:-4}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The whole design is linted as it stands, with every level's waivers. The
# unit test replaces the partitions by the port models in this folder.
design=("$root/rtl/conv_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/conv_pkg.sv" ] || design+=("$file")
done
models=(
  "$root/macros/fakeram_256x128.v"
  "$root/macros/fakeregfile_128x64.v"
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
)
top_rtl=(
  "$root/rtl/conv_pkg.sv"
  "$root/rtl/conv_clock_gate.sv"
  "$root/rtl/conv_sync.sv"
  "$root/rtl/conv_reset_sync.sv"
  "$root/rtl/conv_input_stage.sv"
  "$root/rtl/conv_tag_stage.sv"
  "$root/rtl/conv_combiner.sv"
  "$root/rtl/conv_result_queue.sv"
  "$root/rtl/conv_output_stage.sv"
  "$root/rtl/conv_ahb_slave.sv"
  "$root/rtl/conv_bus_crossing_hclk.sv"
  "$root/rtl/conv_bus_crossing_core.sv"
  "$root/rtl/conv_registers.sv"
  "$root/rtl/conv_channel_control.sv"
  "$root/rtl/conv_top.sv"
)
flags=(--binary --timing -j "$threads" --x-assign unique --x-initial unique
       -Wno-fatal -Wno-lint -Wno-style)

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
mkdir -p "$build"
lint=0
verilator --lint-only -Wall --top-module conv_top "$root"/tests/*/lint.vlt \
  "${design[@]}" "${models[@]}" > "$build/lint.log" 2>&1 || lint=1
cat "$build/lint.log"

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------
passed=0
failed=0
if [ "$lint" = 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi

run() {
  local name=$1
  shift
  local out=$build/$name
  mkdir -p "$out"
  if ! verilator "${flags[@]}" --top-module "$name" --Mdir "$out/obj" -o "$name" \
       "$@" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/obj/$name" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$out/sim.log"
  if grep -q "^[1-9][0-9]* passed, 0 failed" "$out/sim.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run conv_output_stage_tb "$root/rtl/conv_pkg.sv" "$root/rtl/conv_output_stage.sv" \
  "$root/tests/top/conv_output_stage_tb.sv"
run conv_top_tb "${top_rtl[@]}" "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/top/model_cluster.sv" "$root/tests/top/model_tail.sv" \
  "$root/tests/top/conv_top_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
