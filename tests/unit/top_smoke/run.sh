#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  whole-block smoke test in both simulators
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/infra/top_smoke
mkdir -p "$work"

{
  ls "$root"/tb/macros/*.sv
  python3 -c "import json, sys; print('\n'.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))"
  echo "$here/top_smoke_tb.sv"
} > "$work/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 8 --top-module top_smoke_tb \
  --Mdir "$work/verilator" -o top_smoke_tb $(cat "$work/files.f") > "$work/verilator_build.log" 2>&1 \
  || { tail -30 "$work/verilator_build.log"; exit 1; }
"$work/verilator/top_smoke_tb" +verilator+seed+1 > "$work/verilator_run.log" 2>&1 \
  || { tail -30 "$work/verilator_run.log"; exit 1; }
grep "passed" "$work/verilator_run.log"

cd "$work"
poppy sim -f "$work/files.f" --top top_smoke_tb --seed 1 > "$work/poppy_run.log" 2>&1 \
  || { tail -30 "$work/poppy_run.log"; exit 1; }
grep "passed" "$work/poppy_run.log"
