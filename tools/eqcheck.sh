#!/bin/bash
# Proves a layout netlist equal to the RTL with scan held off.
# Arguments: netlist, work folder. TOP, SOURCES, RTL_INCLUDE, SLOW_LIB, MACRO_LIBS and
# SYNTH_DIR come from make.
set -euo pipefail
netlist=$1
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $SLOW_LIB $MACRO_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
done

# Reference without the scan outputs, which the RTL ties low.
gatesyn ref --top "$TOP" "${lib_args[@]}" -I "$RTL_INCLUDE" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $SOURCES > "$work/ref.log" 2>&1

# Netlist copy whose scan outputs become plain wires.
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY

cp -r "$SYNTH_DIR/stages" "$work/in/st"

libs=$(printf "'%s', " $(realpath $SLOW_LIB $MACRO_LIBS) | sed 's/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_pix', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/st']
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
  echo "equivalence not proved (exit $status), see $work/run.log"
fi
exit "$status"
