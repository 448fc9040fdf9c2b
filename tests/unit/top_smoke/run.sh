#!/bin/bash
# -----------------------------------------------------------------------------
# run.sh  whole-block smoke test
# -----------------------------------------------------------------------------
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${UNIT_WORK:-$root/build/unit/top_smoke}
top=top_smoke_tb

# Macro models, the design's RTL in its own order, then the bench
mapfile -t files < <(
  ls "$root"/tb/macros/*.sv
  python3 -c "import json; print('\n'.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))"
  echo "$here/top_smoke_tb.sv"
)

source "$root/tests/unit/bench.sh"
verilator_flags=(-Wno-lint -Wno-style)
bench_build

bench_run "$work/run.log" 1 || { tail -n 30 "$work/run.log"; exit 1; }
grep "passed" "$work/run.log"
