#!/bin/bash
set -euo pipefail
golden=$(realpath "$1")
candidate=$(realpath "$2")
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $SLOW_LIB $MACRO_LIBS; do
  lib_args+=(--lib "$(realpath "$lib")")
done
libs=$(printf "'%s', " $(realpath $SLOW_LIB $MACRO_LIBS) | sed 's/, $//')

for side in golden candidate; do
  dir=${!side}
  gatesyn ref --top "$TOP" "${lib_args[@]}" -I "$dir" --names slang --findings "$work/in/$side.findings" \
    -o "$work/in/$side.v" $(for file in $FILES; do echo "$dir/$file"; done) > "$work/$side.ref.log" 2>&1
done

# IDLE READ PORTS
# clk1, csb1 and addr1 of each macro in IDLE_PORTS are tied to 0, 1 and 0 in both references, so
# these pins, and no others, leave the comparison. A macro is refused unless its dout1 is open on
# both sides, because a read port whose data is used must stay compared. cut.txt lists each change.
python3 - "$work" $IDLE_PORTS > "$work/cut.txt" <<'PY'
import math, re, sys
work, instances = sys.argv[1], sys.argv[2:]
for side in ("golden", "candidate"):
    path = f"{work}/in/{side}.v"
    text = open(path).read()
    for name in instances:
        head = re.compile(r"\n  (sky130_sram_\w+) \\" + re.escape(name) + r" +\((.*?)\n  \);", re.S)
        found = list(head.finditer(text))
        if len(found) != 1:
            sys.exit(f"{side}: macro {name} found {len(found)} times")
        cell, body = found[0].groups()
        pins = dict(re.findall(r"\.(\w+)\((.*?)\),?$", body, re.M))
        if pins.get("dout1") != "":
            sys.exit(f"{side}: {name} dout1 is read ({pins.get('dout1')})")
        depth = int(re.search(r"_32x(\d+)_", cell).group(1))
        ties = {"clk1": "1'h0", "csb1": "1'h1", "addr1": f"{int(math.log2(depth))}'h000"}
        changed = body
        for pin, value in ties.items():
            if pin not in pins:
                sys.exit(f"{side}: {name} has no pin {pin}")
            changed = re.sub(r"\." + pin + r"\(.*?\)(,?)$", f".{pin}({value})\\1", changed, count=1, flags=re.M)
            print(f"{side} {name} {pin} {pins[pin].strip()} -> {value}")
        start, end = found[0].span(2)
        text = text[:start] + changed + text[end:]
    open(path, "w").write(text)
PY

# The checker takes word cells and x on the golden side only, so each reference is also lowered
# to Yosys's gate cells with its x bits (the default of some priority multiplexers) set to 0,
# with nothing optimised but unused logic.
for side in golden candidate; do
  cat > "$work/$side.lower.ys" <<LOWER
read_verilog -icells $work/in/$side.v
hierarchy -top $TOP
techmap
setundef -zero
opt_clean
write_verilog -noattr -noexpr $work/in/${side}_gates.v
LOWER
  TMPDIR=/tmp yosys -q -l "$work/$side.lower.log" "$work/$side.lower.ys" > /dev/null
done

# Both designs start from any power-up with every reset held low for RESET_CYCLES ticks. From then
# on each output and each macro pin must agree in every tick, whatever an x of the golden holds.
# The job runs both ways, each side once as the golden, so that the x bits of neither side are
# taken as 0 in the claim. With two clocks the glitch and crossing rule is off, as in the netlist
# proof.
resets=$(printf "%s: 0, " $RESETS | sed 's/, $//')
clocks=$(printf "'%s', " $CLOCKS | sed 's/, $//')
status=0
for direction in forward reverse; do
  if [ "$direction" = forward ]; then first=golden second=candidate; else first=candidate second=golden; fi
  mkdir -p "$work/$direction/in"
  cp "$work/in/$first.v" "$work/in/$first.v.boxes" "$work/in/${second}_gates.v" "$work/in/$second.v.boxes" \
    "$work/$direction/in/"
  cat > "$work/$direction/job.yaml" <<JOB
input_paths:
  - ['in/$first.v', 'in/$first.v.boxes']
  - ['in/${second}_gates.v', 'in/$second.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$libs]
mode: reset
reset: {$resets}
reset_cycles: $RESET_CYCLES
golden_x: free
unset_registers: fixed
coarse_cells: true
fine_cells: both
clock: [$clocks]
control_rule: off
budget_wall_s: $BUDGET_S
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
JOB

  (cd "$work/$direction" && eqcheck --config job.yaml > run.log 2>&1) && result=0 || result=$?
  echo "$direction: $(grep -h 'Verdict' "$work/$direction/run.log" | tail -1 | sed 's/.*Verdict: //' | cut -c1-200)"
  if [ "$result" -ne 0 ] && [ "$status" -eq 0 ]; then
    status=$result
  fi
done
exit "$status"
