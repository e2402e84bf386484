#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

COMMANDS = {
    "create_clock", "create_generated_clock", "current_design", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_transition", "set_clock_uncertainty", "set_disable_timing",
    "set_driving_cell", "set_false_path", "set_input_delay", "set_input_transition", "set_load",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_transition", "set_min_delay",
    "set_multicycle_path", "set_output_delay", "set_propagated_clock", "set_timing_derate", "set_units",
}
QUERIES = {"get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
           "current_design", "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def commands(text):
    joined = text.replace("\\\n", " ")
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def text_faults(path):
    faults = []
    count = 0
    for number, line in commands(Path(path).read_text()):
        count += 1
        word = line.split()[0]
        if word not in COMMANDS:
            faults.append(f"line {number}: '{word}' is no constraint command")
        # Names in braces are literal, so only the rest can hold a variable or a command.
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        if "$" in bare:
            faults.append(f"line {number}: a variable is left to the reader")
        for query in re.findall(r"\[\s*([^\s\]]+)", bare):
            if query not in QUERIES:
                faults.append(f"line {number}: '[{query}' is computed by the reader")
    if not count:
        faults.append("no constraint in the file")
    return faults


def main():
    parser = argparse.ArgumentParser(description="A hand-off SDC, plain and resolved, read in a plain timing session with the views.")
    parser.add_argument("sdc")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="seg")
    parser.add_argument("--liberty", nargs="+", required=True, help="the cells' Liberty, then the macros'")
    parser.add_argument("--allow", nargs="*", default=[], help="warning numbers that the constraints cause on purpose")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    faults = text_faults(args.sdc)

    script = [f"read_liberty {Path(lib).resolve()}" for lib in args.liberty]
    script += [f"read_verilog {Path(args.netlist).resolve()}", f"link_design {args.top}",
               f"read_sdc {Path(args.sdc).resolve()}",
               'puts "clocks [llength [all_clocks]]"',
               "report_checks -path_delay min_max -format end -group_path_count 1",
               'puts "SESSION DONE"']
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", handle.name], capture_output=True,
                             text=True, timeout=args.timeout)
        output = run.stdout + run.stderr
    except (OSError, subprocess.TimeoutExpired) as error:
        output = ""
        faults.append(f"the timing session did not run: {error}")
        run = None
    finally:
        Path(handle.name).unlink()

    allowed = tuple(f"Warning {number}:" for number in args.allow)
    for line in output.splitlines():
        if re.search(r"\b(Warning|Error)\b", line) and not line.startswith(allowed):
            faults.append(f"the session says: {line.strip()}")
    if run is not None and (run.returncode != 0 or "SESSION DONE" not in output):
        faults.append(f"the timing session stopped (exit {run.returncode})")
    clocks = re.search(r"^clocks (\d+)", output, re.M)
    if run is not None and (not clocks or clocks.group(1) == "0"):
        faults.append("no clock is defined after reading")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"SDC FAIL: {len(faults)} faults in {args.sdc}")
        return 1
    print(f"SDC PASS: {args.sdc} reads cleanly with {', '.join(Path(lib).name for lib in args.liberty)} "
          f"and {Path(args.netlist).name}, {clocks.group(1)} clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
