#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  sector control and bank tests
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/sector}
top=sector_tb

files=(
  "$root/tb/macros/ICGx1_ASAP7_75t_R.sv"
  "$root/tb/macros/fakeram_256x128.sv"
  "$root/tb/macros/fakeram7_256x32.sv"
  "$root/rtl/kdc_pkg.sv"
  "$root/rtl/kdc_clock_gate.sv"
  "$root/rtl/kdc_sram_point.sv"
  "$root/rtl/kdc_sram_node.sv"
  "$root/rtl/kdc_sector_ctrl.sv"
  "$root/rtl/kdc_point_banks.sv"
  "$root/rtl/kdc_node_banks.sv"
  "$here/sector_tb.sv"
)

source "$root/tests/unit/bench.sh"
verilator_flags=(--assert)
bench_build

bench_run "$work/run.log" "" || { tail -n 30 "$work/run.log"; exit 1; }
grep "passed" "$work/run.log"
