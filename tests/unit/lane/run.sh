#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  build and run the query lane unit testbench
# -----------------------------------------------------------------------------

# usage: tests/unit/lane/run.sh [verilator|poppy] [seed]

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
seed=${2:-1}
work=$root/build/lane
mkdir -p "$work"

files=(
  "$root/rtl/kdc_pkg.sv"
  "$root/rtl/kdc_lane_arbiter.sv"
  "$root/rtl/kdc_lane_queue.sv"
  "$root/rtl/kdc_lane_config.sv"
  "$root/rtl/kdc_lane_walk.sv"
  "$root/rtl/kdc_lane_buffer.sv"
  "$root/rtl/kdc_lane_distance.sv"
  "$root/rtl/kdc_lane_collect.sv"
  "$root/rtl/kdc_lane.sv"
  "$root/rtl/kdc_sram_stack.sv"
  "$root/rtl/kdc_clock_gate.sv"
  "$root/tb/macros/fakeram7_64x28.sv"
  "$root/tb/macros/ICGx1_ASAP7_75t_R.sv"
  "$root/tests/unit/lane/lane_tb.sv"
)

case $simulator in
  verilator)
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 8 --unroll-count 4 \
      --top-module lane_tb -Mdir "$work/obj" -o lane_tb "${files[@]}" > "$work/build.log" 2>&1 \
      || { cat "$work/build.log"; exit 1; }
    "$work/obj/lane_tb" +seed="$seed" +verilator+error+limit+20 | tee "$work/run.log"
    ;;
  poppy)
    printf '%s\n' "${files[@]}" > "$work/files.f"
    poppy sim -f "$work/files.f" --top lane_tb --seed "$seed" +seed="$seed" | tee "$work/run.log"
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

grep -E '^BENCH' "$work/run.log" | tail -n 1 | grep -q '^BENCH PASS' || exit 1
if grep -q -E 'BENCH FAIL|%Error|Assertion failed|ERROR' "$work/run.log"; then
  exit 1
fi
exit 0
