#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  register port tests over several clock phases
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/regport}
top=regport_tb

# Each seed draws other clock phases and access times.
seeds=${SEEDS:-1 2 3 4 5 6 7 8}

files=(
  "$root/rtl/kdc_pkg.sv"
  "$root/rtl/kdc_sync.sv"
  "$root/rtl/kdc_reset_sync.sv"
  "$root/rtl/kdc_reg_port.sv"
  "$root/rtl/kdc_cfg_core.sv"
  "$here/regport_tb.sv"
)

source "$root/tests/unit/bench.sh"
verilator_plusargs=(+verilator+error+limit+100)
bench_build

for seed in $seeds; do
  echo "seed $seed"
  bench_run "$work/seed_$seed.log" "$seed" || { tail -n 30 "$work/seed_$seed.log"; exit 1; }
  grep "passed" "$work/seed_$seed.log"
done
