#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  sector control and bank tests in both simulators
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/infra/sector
mkdir -p "$work"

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
printf '%s\n' "${files[@]}" > "$work/files.f"

verilator --binary --timing --assert -Wno-fatal --top-module sector_tb \
  --Mdir "$work/verilator" -o sector_tb "${files[@]}" > "$work/verilator_build.log" 2>&1 \
  || { cat "$work/verilator_build.log"; exit 1; }
"$work/verilator/sector_tb" > "$work/verilator_run.log" 2>&1 || { tail -30 "$work/verilator_run.log"; exit 1; }
grep "passed" "$work/verilator_run.log"

cd "$work"
poppy sim -f "$work/files.f" --top sector_tb --seed 1 > "$work/poppy_run.log" 2>&1 \
  || { tail -30 "$work/poppy_run.log"; exit 1; }
grep "passed" "$work/poppy_run.log"
