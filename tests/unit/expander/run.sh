#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh  expander unit bench in the simulator
# ------------------------------------------------------------------------------
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"

# A lane model other than rtl/kdc_lane.sv may be given in LANE_FILES.
lane_files="${LANE_FILES:-$(ls rtl/kdc_lane*.sv)}"
work="${BUILD_DIR:-$root/build/expander/bench}"
mkdir -p "$work"

sources=(
    rtl/kdc_pkg.sv
    $lane_files
    rtl/kdc_expander.sv
    rtl/kdc_dispatcher.sv
    rtl/kdc_visited.sv
    rtl/kdc_frontier.sv
    rtl/kdc_label.sv
    rtl/kdc_point_xbar.sv
    rtl/kdc_node_xbar.sv
    rtl/kdc_bank_xbar.sv
    rtl/kdc_round_robin.sv
    rtl/kdc_first_set.sv
    rtl/kdc_sram_point.sv
    rtl/kdc_sram_stack.sv
    rtl/kdc_sram_visited.sv
    rtl/kdc_clock_gate.sv
    tb/macros/fakeram_256x128.sv
    tb/macros/fakeram7_64x28.sv
    tb/macros/fakeregfile_64x64.sv
    tb/macros/ICGx1_ASAP7_75t_R.sv
    tests/unit/expander/tb_expander.sv
)

verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style ${VERILATOR_FLAGS:-} \
    --top-module tb_expander -Mdir "$work" -o tb_expander "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -40 "$work/build.log"; exit 1; }

"$work/tb_expander" "$@" | tee "$work/run.log"
grep -q "^BENCH PASS" "$work/run.log"
