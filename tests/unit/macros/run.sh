#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  macro model tests in both simulators
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/infra/macros
mkdir -p "$work"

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
printf '%s\n' "${files[@]}" > "$work/files.f"

# Verilator
verilator --binary --timing -Wno-fatal --top-module macros_tb \
  --Mdir "$work/verilator" -o macros_tb "${files[@]}" > "$work/verilator_build.log" 2>&1 \
  || { cat "$work/verilator_build.log"; exit 1; }
"$work/verilator/macros_tb" | tee "$work/verilator_run.log"

# four-state simulator
cd "$work"
poppy sim -f "$work/files.f" --top macros_tb --seed 1 | tee "$work/poppy_run.log"
