#!/bin/bash
# Proves a layout netlist equal to the RTL with scan held off, in two steps: the RTL
# against the synthesized netlist, guided by the synthesis stages, then that netlist
# against the layout netlist with the registers paired by name.
# Arguments: layout netlist, work folder. TOP, SOURCES, RTL_INCLUDE, SLOW_LIB, MACRO_LIBS,
# SYNTH_DIR and THREADS come from make.
set -euo pipefail
netlist=$1
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$2")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

lib_args=()
for lib in $SLOW_LIB $MACRO_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
done
libs=$(printf "'%s', " $(realpath $SLOW_LIB $MACRO_LIBS) | sed 's/, $//')

# The RTL ties the scan outputs low, so they leave the reference and both netlists.
drop_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
end = text.index(");")
header = re.sub(r",\s*scan_out\b", "", text[:end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"^(\s*)output(\s*\[7:0\]\s*scan_out\s*;)", r"\1wire\2", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(header + body)
PY
}

gatesyn ref --top "$TOP" "${lib_args[@]}" -I "$RTL_INCLUDE" --remove-port scan_out \
  --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $SOURCES > "$work/rtl/ref.log" 2>&1
drop_scan_out "$SYNTH_DIR/synth.v" "$work/rtl/in/net.v"
cp -r "$SYNTH_DIR/stages" "$work/rtl/in/st"
cp "$work/rtl/in/net.v" "$work/layout/in/synth.v"
drop_scan_out "$netlist" "$work/layout/in/net.v"
cp "$work/rtl/in/ref.v.boxes" "$work/layout/in/boxes"

# Where the RTL leaves a value open (a read past an array's end), the netlist may take any.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/rtl/in/ref.findings"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/rtl/in/ref.findings" > "$work/rtl/open_values.txt"
fi

cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_pix', 'clk_reg']
control_rule: off
hints: ['in/st']
budget_wall_s: 900
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - ['in/synth.v', 'in/boxes']
  - ['in/net.v', 'in/boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libs]
registers: paired
clock: ['clk_pix', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
budget_wall_s: 900
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

status=0
for step in rtl layout; do
  (cd "$work/$step" && eqcheck --config job.yaml > run.log 2>&1) && result=0 || result=$?
  echo "$step: $(grep -h 'Verdict' "$work/$step/run.log" | tail -1 | sed 's/.*Verdict: //' | cut -c1-160)"
  if [ "$result" -ne 0 ]; then
    echo "equivalence not proved at step $step (exit $result), see $work/$step/run.log"
    status=$result
    break
  fi
done
if [ "$status" -eq 0 ]; then
  cp "$work/layout/run.log" "$work/run.log"
fi
exit "$status"
