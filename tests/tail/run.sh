#!/bin/bash
# ============================================================================
# run.sh : build and run the tail unit testbench
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TAIL_TEST_BUILD:-$root/build/tail-test}
rtl=${TAIL_TEST_RTL:-$root/rtl}
only=${TAIL_TEST_CASES:-}
mkdir -p "$build"

# Lint of the tail RTL. The package's constants for the other partitions
# are unused here, hence the one waiver.
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module conv_tail \
  "$rtl/conv_pkg.sv" \
  "$rtl"/conv_tail*.sv \
  "$rtl/conv_rf_128x64.sv" \
  "$rtl/conv_clock_gate.sv" \
  "$root/macros/fakeregfile_128x64.v" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" > "$build/lint.log" 2>&1 || {
    grep -v '^ ' "$build/lint.log" | head -30
    echo "FAIL lint"
    exit 1
  }
echo "PASS lint"

verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -O2 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module conv_tail_tb -Mdir "$build/obj" -o conv_tail_tb \
  "$rtl/conv_pkg.sv" \
  "$rtl"/conv_tail*.sv \
  "$rtl/conv_rf_128x64.sv" \
  "$rtl/conv_clock_gate.sv" \
  "$root/macros/fakeregfile_128x64.v" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/tail/conv_tail_tb.sv" > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    exit 1
  }

# Cases: name, then plusargs
cases=(
  "p1_one_channel      +partitions=1 +channels=1 +samples=1280"
  "p2_two_channels     +partitions=2 +channels=2 +samples=1280"
  "p2_stalls           +partitions=2 +channels=2 +samples=1280 +period=100 +stall=30 +dram_latency=90 +seed=7"
  "p2_overload         +partitions=2 +channels=2 +samples=1536 +period=40 +stall=30 +dram_latency=90 +allow_underrun=1 +check_blocks=4"
  "p0_no_tail          +partitions=0 +channels=2 +samples=700"
  "p1_rate             +partitions=1 +channels=2 +samples=2560 +check_blocks=2 +min_rate=90 +rate_count=513"
  "p2_rate             +partitions=2 +channels=2 +samples=2560 +check_blocks=2 +min_rate=90 +rate_count=1026"
  "p3_rate             +partitions=3 +channels=1 +samples=3072 +check_blocks=7 +min_rate=90 +rate_count=1539"
  "p16_rate            +partitions=16 +channels=1 +samples=8704 +check_blocks=1 +min_rate=90 +rate_count=8208"
  "read_error          +partitions=1 +channels=1 +samples=900 +read_error_beat=100 +check_blocks=0"
  "reenable            +partitions=2 +channels=2 +samples=1280 +reenable_at=1000"
  "reenable_poisoned   +partitions=2 +channels=1 +period=40 +samples=2560 +fft_stall_at=1040 +fft_stall=45000 +reenable_at=2400 +reenable_poisoned=1"
  "double_reenable     +partitions=1 +channels=1 +samples=1536 +double_reenable_at=520 +slow_fft=20000 +allow_underrun=1 +check_blocks=4"
  "tail_war            +partitions=1 +channels=1 +samples=1280 +tail_war_at=767 +allow_underrun=1"
  "reset_mid_traffic   +partitions=2 +channels=2 +samples=1280 +reset_at=700"
  "partitions_change   +partitions=2 +channels=1 +samples=2048 +config_change_at=768 +new_partitions=3 +slow_fft=16000 +allow_underrun=1 +check_blocks=6 +min_checked=2304"
  "base_change         +partitions=2 +channels=1 +samples=2048 +config_change_at=768 +new_window=1 +slow_fft=16000 +allow_underrun=1 +check_blocks=6 +min_checked=2304"
  "base_change_stall   +partitions=2 +channels=1 +samples=1280 +config_change_at=768 +new_window=1 +base_stall=4000 +check_blocks=3 +min_checked=2047"
  "overload            +partitions=3 +channels=2 +period=100 +samples=10240 +write_stall_at=1600 +write_stall=16000 +fft_stall_at=2200 +fft_stall=256000 +allow_underrun=1 +overload=1 +poison_unused=1"
  "reenable_each       +partitions=2 +channels=16 +period=512 +samples=1100 +reenable_each_at=700 +check_blocks=3 +min_checked=28000"
  "y_saturation        +partitions=1 +channels=1 +samples=1280 +dc_input=1 +min_saturations=1"
  "awready_low         +partitions=0 +channels=1 +period=50 +samples=200 +awready_low=1000 +ready_lows=6 +ready_gap=500"
  "wready_low          +partitions=0 +channels=1 +period=50 +samples=380 +wready_low=4000 +ready_lows=4 +ready_gap=500"
  "late_tail_read      +partitions=1 +channels=1 +period=50 +samples=1024 +check_blocks=2 +late_read_at=700 +late_read=13100 +allow_underrun=1"
  "late_read_reenable  +partitions=1 +channels=1 +period=50 +samples=800 +late_reenable_at=768"
  "tail_expiry_edge    +partitions=1 +channels=1 +period=61 +samples=700 +check_blocks=2 +expiry_at=640 +expiry_beat=786"
)

# Cases that must fail: the tout comparison sees corrupted tail samples
failing=(
  "corrupt_tail        +partitions=1 +channels=1 +samples=700 +corrupt_tail=1"
)

# TAIL_TEST_CASES, when set, names the cases to run
selected() {
  [ -z "$only" ] || [[ " $only " == *" $1 "* ]]
}

status=0
for entry in "${cases[@]}"; do
  read -r name arguments <<< "$entry"
  selected "$name" || continue
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/conv_tail_tb" +twiddle="$root/tests/cases/twiddle.hex" $arguments > "$log" 2>&1 || true
  if grep -q '^PASS' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $log)"
    status=1
  fi
done
for entry in "${failing[@]}"; do
  read -r name arguments <<< "$entry"
  selected "$name" || continue
  log="$build/$name.log"
  # shellcheck disable=SC2086
  "$build/obj/conv_tail_tb" +twiddle="$root/tests/cases/twiddle.hex" $arguments > "$log" 2>&1 || true
  if grep -q '^FAIL' "$log"; then
    echo "PASS $name (fails as it must)"
  else
    echo "FAIL $name did not fail (see $log)"
    status=1
  fi
done
exit $status
