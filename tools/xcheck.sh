#!/bin/bash
set -euo pipefail

# ARGUMENTS
# The design is either a source root holding the files that design.json lists (the
# project, or a damaged copy of its rtl/) or one netlist file.
design=${1:?usage: xcheck.sh SOURCE_ROOT|NETLIST WORK_DIR}
work=${2:?usage: xcheck.sh SOURCE_ROOT|NETLIST WORK_DIR}
seed=${XCHECK_SEED:-1}
project=$(cd "$(dirname "$0")/.." && pwd)
cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "the simulator poppy is not on PATH"
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$project/scripts/xcheck_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -e "$design" ] || fail "missing $design"
mkdir -p "$work"

# FILE LIST
python3 - "$project" "$design" > "$work/files.f" <<'PY' || fail "no file list"
import json, pathlib, sys
project = pathlib.Path(sys.argv[1])
design = pathlib.Path(sys.argv[2]).resolve()
listed = json.load(open(project / "design.json"))
if design.is_dir():
    for name in listed["files"]:
        path = design / name
        if not path.is_file():
            sys.exit(f"missing {path}")
        print(path)
else:
    print(design)
for name in listed["bench"]["files"]:
    if "/models/" in name:
        print(project / name)
print(project / "scripts" / "xcheck_tb.sv")
PY

# SIMULATION
# Four states throughout: registers, memories and the bench's variables start unknown.
options=()
[ -d "$design" ] || options+=(-nospecify)
status=0
timeout 900 poppy sim -f "$work/files.f" -DFUNCTIONAL -DUNIT_DELAY= "${options[@]}" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  --top xcheck_tb --seed "$seed" --threads 2 > "$work/run.log" 2>&1 || status=$?
grep -v -e ': warning: ' -e '^poppy: warning' "$work/run.log" || true
[ "$status" -eq 0 ] || fail "the simulator ended with status $status, see $work/run.log"
[ "$(grep -c '^XCHECK PASS$' "$work/run.log")" -eq 1 ] || fail "no pass line in $work/run.log"
