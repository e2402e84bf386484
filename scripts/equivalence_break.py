#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+")


def fail(message):
    sys.exit(f"equivalence_break: {message}")


def instances(text):
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        yield match, cell, name.strip(), pins


def flop_with_output(text, net):
    found = [(match, cell, name, pins) for match, cell, name, pins in instances(text)
             if "SCD" in pins and pins.get("Q") == net]
    if len(found) != 1:
        fail(f"{len(found)} scan flops drive {net}, not one")
    return found[0]


def set_pin(body, pin, net):
    changed, count = re.subn(r"\." + pin + r"\(\s*(\\\S+ |[^\s()]+)\s*\)", f".{pin}({net} )", body)
    if count != 1:
        fail(f"{count} pins {pin} in one instance")
    return changed


def replace_instance(text, match, body):
    return text[:match.start(3)] + body + text[match.end(3):]


# One flop's data input moves to the data net of another flop.
def moved_data(text, register, other):
    match, _, _, _ = flop_with_output(text, register)
    _, _, _, other_pins = flop_with_output(text, other)
    return replace_instance(text, match, set_pin(match.group(3), "D", other_pins["D"]))


# A second flop with the same pins takes over the first load of the original that is not a scan
# input. A copy like this is legal where registers may be copied, and has no partner where they
# pair one to one.
def extra_flop(text, register):
    match, cell, name, pins = flop_with_output(text, register)
    copy_net = "extra_copy_q"
    loads = [(load, load_pins) for load, _, load_name, load_pins in instances(text)
             if load_name != name and any(net == register and pin != "SCD" for pin, net in load_pins.items())]
    if not loads:
        fail(f"{register} has no load besides scan inputs")
    load, load_pins = loads[0]
    load_pin = next(pin for pin, net in load_pins.items() if net == register and pin != "SCD")
    text = replace_instance(text, load, set_pin(load.group(3), load_pin, copy_net))
    copy = f" {cell} extra_copy ({set_pin(match.group(3), 'Q', copy_net)});\n"
    first_wire = text.find("\n wire ")
    if first_wire < 0:
        fail("the netlist declares no wire")
    text = text[:first_wire] + f"\n wire {copy_net};" + text[first_wire:]
    return text.replace(match.group(0), match.group(0) + copy, 1)


# One flop loses its reset. Where the flop only follows other registers, the difference is gone
# a tick after the reset, so only a proof from the first tick sees it.
def lost_reset(text, register):
    match, cell, _, _ = flop_with_output(text, register)
    if "sdfrtp" not in cell:
        fail(f"{register} is a {cell}, not a flop with a reset")
    body = re.sub(r"\.RESET_B\([^()]*\),\s*", "", match.group(3))
    if ".RESET_B(" in body:
        fail(f"the reset pin of {register} is not followed by another pin")
    plain = f" {cell.replace('sdfrtp', 'sdfxtp')} {match.group(2)}({body});\n"
    return text[:match.start()] + plain + text[match.end():]


# A clock gate takes its enable from another gate. Where the clock tree copied gates, the first
# copy in name order with an enable of its own is the one changed, since the paired proof lets
# copies stand without a partner.
def copied_gate_enable(text, other):
    gates = {name: (match, pins) for match, cell, name, pins in instances(text) if CLOCK_GATE.fullmatch(cell)}
    if other not in gates:
        fail(f"no clock gate {other}")
    copies = sorted(name for name in gates if name.startswith("clone_") and gates[name][1]["GATE"] != gates[other][1]["GATE"])
    targets = copies or sorted(name for name in gates if name != other and gates[name][1]["GATE"] != gates[other][1]["GATE"])
    if not targets:
        fail("no clock gate with an enable of its own")
    match, pins = gates[targets[0]]
    if pins["GATE"] == gates[other][1]["GATE"]:
        fail(f"{targets[0]} already shares its enable with {other}")
    copied_gate_enable.changed = targets[0]
    return replace_instance(text, match, set_pin(match.group(3), "GATE", gates[other][1]["GATE"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--register", default="\\u_stats.child_hash[11]")
    parser.add_argument("--other", default="\\u_stats.child_hash[12]")
    parser.add_argument("--unreset", default="\\u_front.u_hist.s2_valid")
    parser.add_argument("--gate", default="\\u_stats.u_clock_gate.u_cell")
    args = parser.parse_args()

    text = args.netlist.read_text()
    args.target.mkdir(parents=True, exist_ok=True)
    copies = {
        "moved_data": moved_data(text, args.register, args.other),
        "extra_flop": extra_flop(text, args.register),
        "lost_reset": lost_reset(text, args.unreset),
        "gate_enable": copied_gate_enable(text, args.gate),
    }
    for name, changed in copies.items():
        if changed == text:
            fail(f"{name}: the copy equals the netlist")
        (args.target / f"{name}.v").write_text(changed)
        print(f"{args.target / name}.v written")

    # The gate that the last copy changed, for the check of the job's diagnosis.
    (args.target / "gate_enable.gate").write_text(copied_gate_enable.changed.lstrip("\\").strip() + "\n")


if __name__ == "__main__":
    main()
