#!/usr/bin/env python3
"""Clock gates of a routed netlist and what they save on sign-off's workload.

For each gate of the RTL (with the copies that the tree builder made of it) the script counts the
registers, clock buffers and macro clock pins behind it, takes its enable share on the workload from sign-off's
activity (toggles of GCLK over toggles of CLK), and adds up sign-off's power of the gated branch:
the clock buffers' power and the registers' internal power, which follow the clock. The macros
are left out. Ungated, that
branch would toggle on every edge, so the saving is estimated as branch * (1 / share - 1).
The gates of the idle read ports, open only in reset, clock one macro pin and no register. They
are listed apart, and what they save is in the macros' power, which this script leaves out.

    clock_gate_savings.py NETLIST SIGNOFF_OUT
"""
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
GATE = re.compile(r"sdlclkp|dlclkp")
CLOCK_BUFFER = re.compile(r"__clkbuf_|__clkdlybuf|__clkinv|__buf_\d")
IDLE_PORT_GATE = re.compile(r"\.u_port1_gate\.u_cell$")


def clean(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    with open(path) as source:
        text = source.read()
    for match in CELL.finditer(text):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        connections = {pin: clean(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"):
                loads[net].append((name, pin))
    if not cells:
        sys.exit(f"CLOCK GATES FAIL: no cell read from {path}")
    return cells, loads


def rtl_gate(name):
    match = re.match(r"(?:clone_\d+_)+(.*)$", name)
    if match:
        return match.group(1).replace("_u_", ".u_").replace("_u_cell", ".u_cell")
    return name


def read_activity(path):
    activity = {}
    line_re = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as source:
        for line in source:
            match = line_re.match(line.strip())
            if match:
                activity[match.group(1).replace("\\[", "[").replace("\\]", "]")] = float(match.group(2))
    if not activity:
        sys.exit(f"CLOCK GATES FAIL: no activity read from {path}")
    return activity


def read_power(path):
    power = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"CLOCK GATES FAIL: unexpected columns in {path}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if "sram" in fields[1]:
                continue
            power[fields[0]] = (float(fields[2]), float(fields[5]))
    return power


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_gate_savings.py NETLIST SIGNOFF_OUT")
    cells, loads = read_netlist(sys.argv[1])
    activity = read_activity(f"{sys.argv[2]}/activity/activity.tcl")
    power = read_power(f"{sys.argv[2]}/power/instances.tsv")
    total = sum(value[1] for value in power.values())

    groups = defaultdict(lambda: {"copies": [], "registers": 0, "buffers": 0, "macros": 0, "branch_w": 0.0, "share": None})
    for name, (master, pins) in cells.items():
        if not GATE.search(master):
            continue
        group = groups[rtl_gate(name)]
        group["copies"].append(name)
        clock_in = activity.get(f"{name}.CLK")
        clock_out = activity.get(f"{name}.GCLK")
        if clock_in is None or clock_out is None:
            sys.exit(f"CLOCK GATES FAIL: no activity for {name}")
        group["share"] = clock_out / clock_in if clock_in else 0.0
        gate_power = power.get(name)
        if gate_power is None:
            sys.exit(f"CLOCK GATES FAIL: no power for {name}")
        group["branch_w"] += gate_power[1]
        nets = [pins["GCLK"]]
        while nets:
            net = nets.pop()
            for load, pin in loads.get(net, []):
                load_master, load_pins = cells[load]
                if "sram" in load_master:
                    group["macros"] += 1
                    continue
                if load not in power:
                    sys.exit(f"CLOCK GATES FAIL: no power for {load}")
                if GATE.search(load_master):
                    # a gate behind this one (an idle read port's) is a group of its own
                    continue
                output = load_pins.get("X") or load_pins.get("Y")
                if pin == "A" and output is None:
                    # the router's antenna loads hang on a net with no output of their own
                    group["branch_w"] += power[load][1]
                    continue
                if CLOCK_BUFFER.search(load_master):
                    group["buffers"] += 1
                    group["branch_w"] += power[load][1]
                    nets.append(output)
                elif pin == "CLK":
                    group["registers"] += 1
                    group["branch_w"] += power[load][0]
    if not groups:
        sys.exit("CLOCK GATES FAIL: the netlist has no clock gate")

    print(f"standard cells' power on the workload {1e3 * total:.2f} mW")
    print(f"{'gate':32s} {'copies':>6s} {'registers':>9s} {'buffers':>7s} {'macros':>6s} {'enabled':>8s} {'branch_mW':>9s} {'saved_mW':>8s}")
    saved_total = 0.0
    idle_ports = sorted(gate for gate, group in groups.items() if IDLE_PORT_GATE.search(gate))
    for gate in idle_ports:
        group = groups.pop(gate)
        if group["registers"] or group["buffers"] or group["macros"] != 1 or len(group["copies"]) != 1:
            sys.exit(f"CLOCK GATES FAIL: the idle read port's gate {gate} clocks more than one macro pin")
    for gate in sorted(groups):
        group = groups[gate]
        if group["registers"] == 0:
            sys.exit(f"CLOCK GATES FAIL: no register behind {gate}")
        share = group["share"]
        saved = group["branch_w"] * (1.0 / share - 1.0) if share > 0 else float("nan")
        if share > 0:
            saved_total += saved
        shown = f"{1e3 * saved:8.2f}" if share > 0 else "   idle"
        print(f"{gate:32s} {len(group['copies']):6d} {group['registers']:9d} {group['buffers']:7d} {group['macros']:6d} "
              f"{100 * share:7.1f}% {1e3 * group['branch_w']:9.2f} {shown}")
    for gate in idle_ports:
        print(f"idle read port, open only in reset: {gate}")
    print(f"CLOCK GATES: {len(groups)} gates, about {1e3 * saved_total:.2f} mW saved on the workload (estimate); "
          f"{len(idle_ports)} idle read port gates apart")


if __name__ == "__main__":
    main()
