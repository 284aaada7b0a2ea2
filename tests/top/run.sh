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

# run NAME TOP SOURCES: one testbench, built and run in its own folder
run() {
  local name=$1
  local top=$2
  shift 2
  local out=$build/$name
  mkdir -p "$out"
  if ! verilator "${flags[@]}" --top-module "$top" --Mdir "$out/obj" -o "$top" \
       "$@" > "$out/build.log" 2>&1; then
    tail -30 "$out/build.log"
    failed=$((failed + 1))
    return
  fi
  "$out/obj/$top" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$out/sim.log"
  if grep -q "^[1-9][0-9]* passed, 0 failed" "$out/sim.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run conv_output_stage_tb conv_output_stage_tb "$root/rtl/conv_pkg.sv" \
  "$root/rtl/conv_output_stage.sv" "$root/tests/top/conv_output_stage_tb.sv"

# Revision B is the ECO's patch on a copy of the RTL in the build folder
revision_b=$build/revision_b
rm -rf "$revision_b"
mkdir -p "$revision_b"
cp -r "$root/rtl" "$revision_b/rtl"
if patch -p1 -d "$revision_b" < "$root/eco/rev_b.patch" > "$revision_b/patch.log" 2>&1; then
  run conv_output_stage_rev_b conv_output_stage_tb +define+REVISION_B \
    "$revision_b/rtl/conv_pkg.sv" "$revision_b/rtl/conv_output_stage.sv" \
    "$root/tests/top/conv_output_stage_tb.sv"
else
  cat "$revision_b/patch.log"
  failed=$((failed + 1))
fi

run conv_top_tb conv_top_tb "${top_rtl[@]}" "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/top/model_cluster.sv" "$root/tests/top/model_tail.sv" \
  "$root/tests/top/conv_top_tb.sv"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
