# -----------------------------------------------------------------------------
# bench.sh  build and run steps of the unit tests
# -----------------------------------------------------------------------------

# Each test's run.sh sets root, work, top and files, sources this file, then
# calls bench_build once and bench_run for each of its runs. Runs start in the
# folder of the calling script, where the bench finds its data files. Both steps run in
# Verilator unless UNIT_RUN holds the command of another simulator, which then
# compiles and runs at once. The make fragment in tools/ sets it, and the
# command finds BENCH_FILES, BENCH_TOP, BENCH_WORK and BENCH_SEED in its
# environment and the run's plusargs as its arguments.

verilator_flags=()
verilator_plusargs=()

bench_build() {
  mkdir -p "$work"
  printf '%s\n' "${files[@]}" > "$work/files.f"
  if [ -n "${UNIT_RUN:-}" ]; then
    return 0
  fi
  verilator --binary --timing -j 8 -Wno-fatal "${verilator_flags[@]}" \
    --top-module "$top" -Mdir "$work/obj" -o "$top" -f "$work/files.f" \
    > "$work/build.log" 2>&1 || { tail -n 40 "$work/build.log"; return 1; }
}

# Arguments: log file, simulator seed (empty for its default), plusargs
bench_run() {
  local log=$1
  local seed=$2
  shift 2
  if [ -n "${UNIT_RUN:-}" ]; then
    BENCH_FILES="$work/files.f" BENCH_TOP="$top" BENCH_WORK="$work" BENCH_SEED="$seed" \
      bash -c "$UNIT_RUN" bench "$@" > "$log" 2>&1
  else
    "$work/obj/$top" ${seed:+"+verilator+seed+$seed"} "${verilator_plusargs[@]}" "$@" > "$log" 2>&1
  fi
}
