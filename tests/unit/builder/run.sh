#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh  build and run the builder unit bench
# -----------------------------------------------------------------------------
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out="$root/build/builder/unit"
seed=${1:-1}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_builder -Mdir "$out/obj" \
  "$root/rtl/kdc_input_writer.sv" \
  "$root/rtl/kdc_build_count.sv" \
  "$root/rtl/kdc_build_partition.sv" \
  "$root/rtl/kdc_build_regs.sv" \
  "$root/rtl/kdc_builder.sv" \
  "$root/tests/unit/builder/tb_builder.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }
"$out/obj/Vtb_builder" +seed=$seed | tee "$out/run.log"
grep -q "^BENCH PASS" "$out/run.log"
