#!/usr/bin/env bash
# ============================================================================
# run.sh : lint, build and run the cluster testbench at LANES 4 and 3
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CLUSTER_BUILD:-$root/build/cluster-test}
source_dir=${CLUSTER_RTL:-$root/rtl}
threads=${THREADS:-4}

rtl=(
  "$source_dir/conv_pkg.sv"
  "$source_dir/conv_clock_gate.sv"
  "$source_dir/conv_sram_256x128.sv"
  "$source_dir/conv_cluster_queue.sv"
  "$source_dir/conv_cluster_config.sv"
  "$source_dir/conv_cluster_sched.sv"
  "$source_dir/conv_cluster_window.sv"
  "$source_dir/conv_mac_lane.sv"
  "$source_dir/conv_cluster_reduce.sv"
  "$source_dir/conv_cluster.sv"
)
models=(
  "$root/macros/fakeram_256x128.v"
  "$root/tests/models/ICGx1_ASAP7_75t_R.v"
)
waivers="$root/tests/cluster/lint.vlt"

# ----------------------------------------------------------------------------
# Lint and simulation, once per lane count
# ----------------------------------------------------------------------------
failed=0
for lanes in 4 3; do
  defines=()
  if [ "$lanes" = 3 ]; then
    defines=(+define+CONV_LANES_3)
  fi
  out=$build/lanes$lanes
  mkdir -p "$out"

  if [ "${LINT:-1}" = 1 ]; then
    verilator --lint-only -Wall "${defines[@]}" --top-module conv_cluster \
      "$waivers" "${rtl[@]}" "${models[@]}"
  fi

  verilator --binary --timing -j "$threads" --x-assign unique --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style "${defines[@]}" \
    --top-module conv_cluster_tb --Mdir "$out/obj" -o conv_cluster_tb \
    "${rtl[@]}" "${models[@]}" "$root/tests/cluster/conv_cluster_tb.sv" > "$out/build.log" 2>&1 \
    || { cat "$out/build.log"; exit 1; }

  "$out/obj/conv_cluster_tb" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$out/sim.log"
  if ! grep -q "^1 passed, 0 failed" "$out/sim.log"; then
    failed=1
  fi
done

exit $failed
