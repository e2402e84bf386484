#!/bin/bash
set -euo pipefail

# ARGUMENTS
# Sources and plusargs in any order; a word that starts with + goes to the run.
work=${1:?usage: bench_sim.sh WORK_DIR TOP FILE... [+PLUSARG...]}
top=${2:?usage: bench_sim.sh WORK_DIR TOP FILE... [+PLUSARG...]}
shift 2
seed=${BENCH_SIM_SEED:-1}
limit=${BENCH_SIM_TIMEOUT:-300}
threads=${BENCH_SIM_THREADS:-2}
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "BENCH SIM FAIL: $*"
  exit 1
}

files=()
plusargs=()
for word in "$@"; do
  case $word in
    +*) plusargs+=("$word") ;;
    *) files+=("$word") ;;
  esac
done

command -v poppy > /dev/null || fail "the simulator poppy is not on PATH"
[ "${#files[@]}" -gt 0 ] || fail "no source files"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "${files[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# SIMULATION
# Four states, as the unit benches run. The clock gate cell takes the kit's functional model.
status=0
start=$(date +%s)
timeout "$limit" poppy sim "${files[@]}" -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  --top "$top" --seed "$seed" --threads "$threads" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
echo "$top ${plusargs[*]}: $(( $(date +%s) - start )) s, log $work/run.log"
grep -e '^ERROR' -e '^BENCH' -e '^FIGURE' "$work/run.log" | head -40 || true
[ "$status" -ne 124 ] || fail "the run did not finish in $limit s, see $work/run.log"
[ "$status" -eq 0 ] || fail "the simulator ended with status $status, see $work/run.log"
! grep -q -e 'BENCH FAIL' -e '^ERROR' "$work/run.log" || fail "errors in $work/run.log"
[ "$(grep -c '^BENCH PASS$' "$work/run.log")" -eq 1 ] || fail "no pass line in $work/run.log"
