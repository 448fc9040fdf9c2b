#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  register port tests over several clock phases
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/infra/regport
mkdir -p "$work"

files=(
  "$root/rtl/kdc_pkg.sv"
  "$root/rtl/kdc_sync.sv"
  "$root/rtl/kdc_reset_sync.sv"
  "$root/rtl/kdc_reg_port.sv"
  "$root/rtl/kdc_cfg_core.sv"
  "$here/regport_tb.sv"
)
printf '%s\n' "${files[@]}" > "$work/files.f"

verilator --binary --timing -Wno-fatal --top-module regport_tb \
  --Mdir "$work/verilator" -o regport_tb "${files[@]}" > "$work/verilator_build.log" 2>&1 \
  || { cat "$work/verilator_build.log"; exit 1; }

for seed in 1 2 3 4 5 6 7 8; do
  echo "seed $seed"
  "$work/verilator/regport_tb" +verilator+seed+$seed +verilator+error+limit+100 \
    > "$work/verilator_$seed.log" 2>&1 || { tail -30 "$work/verilator_$seed.log"; exit 1; }
  grep "passed" "$work/verilator_$seed.log"
done

cd "$work"
for seed in 1 2; do
  echo "four-state seed $seed"
  poppy sim -f "$work/files.f" --top regport_tb --seed $seed > "$work/poppy_$seed.log" 2>&1 \
    || { tail -30 "$work/poppy_$seed.log"; exit 1; }
  grep "passed" "$work/poppy_$seed.log"
done
