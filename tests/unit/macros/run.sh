#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  macro model tests
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/macros}
top=macros_tb

files=(
  "$root/tb/macros/ICGx1_ASAP7_75t_R.sv"
  "$root/tb/macros/fakeram_256x128.sv"
  "$root/tb/macros/fakeram7_256x32.sv"
  "$root/tb/macros/fakeram7_64x28.sv"
  "$root/tb/macros/fakeregfile_64x64.sv"
  "$root/rtl/kdc_clock_gate.sv"
  "$root/rtl/kdc_sram_point.sv"
  "$root/rtl/kdc_sram_node.sv"
  "$root/rtl/kdc_sram_stack.sv"
  "$root/rtl/kdc_sram_visited.sv"
  "$here/macros_tb.sv"
)

source "$root/tests/unit/bench.sh"
bench_build

bench_run "$work/run.log" "" || { cat "$work/run.log"; exit 1; }
cat "$work/run.log"
