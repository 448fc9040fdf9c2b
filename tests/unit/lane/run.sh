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

# Behavioural stack memory with the wrapper's ports: read data the cycle
# after the access, held until the next one.
cat > "$work/kdc_sram_stack.sv" <<'MODEL'
module kdc_sram_stack (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);
  logic [27:0] memory [64];
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
    end
    if (ce && !we) begin
      rdata <= memory[addr];
    end
  end
endmodule
MODEL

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
  "$work/kdc_sram_stack.sv"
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
