#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BOXES = ROOT / "scripts" / "reset_crossings_cells.sv"

RULE = """\
A register is a flip-flop bit, the input pins of one port of a RAM macro, or the enable of a clock gate
cell. It belongs to the domain of the clock port that its clock traces back to, and the other domain's
reset is the reset port paired with the other clock (--domain CLOCK=RESET). A flip-flop is cleared by a
reset port when that port reaches its asynchronous clear or load pin through logic, or through the output
of a flip-flop that the port itself clears asynchronously, as a reset synchronizer does. So a joined reset
such as rst_pix_n & rst_reg_n makes every flip-flop behind its synchronizers cleared by both ports.

A register is flagged when a flip-flop cleared by the other domain's reset reaches its data, enable or
synchronous reset through combinational logic alone, and the register is not itself cleared by that
reset. Such a reset changes the register's inputs at a time unrelated to its clock, inside its capture
window, and each bit of a load then settles on its own.

Two kinds of flagged register pass:
  - a synchronizer first stage: a one-bit flip-flop whose data pin is the output of a single flip-flop
    of the other clock, with no logic, enable or synchronous reset between them;
  - a registered decision: a flip-flop register of exactly one bit, named in the allow file with its
    reason, which decides for the whole load after it.
Every other flagged register fails the check, and so does an allow entry that names no flip-flop or
one wider than a bit. The check fails too when it cannot run: yosys is missing or
rejects the sources, a cell type is unknown, a clock traces to no single clock port, or no register
depends on a flip-flop that the other domain's reset clears.

Registers loaded from flagged ones are listed as well, for the reader. They are not judged, because
their inputs settle before their own clock edge."""

FLOPS = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$adff": ("D",), "$adffe": ("D", "EN"),
    "$aldff": ("D",), "$aldffe": ("D", "EN"), "$sdff": ("D", "SRST"), "$sdffe": ("D", "EN", "SRST"),
    "$sdffce": ("D", "EN", "SRST"), "$dffsr": ("D",), "$dffsre": ("D", "EN"),
}
ASYNC_PINS = ("ARST", "ALOAD", "SET", "CLR")
BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor"}
COMBINATIONAL = BITWISE | {
    "$mux", "$pmux", "$bwmux", "$bmux", "$demux", "$neg", "$add", "$sub", "$mul", "$div", "$mod",
    "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le",
    "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt", "$logic_not", "$logic_and", "$logic_or", "$reduce_and",
    "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$lut", "$sop", "$tribuf",
}
GATE_PREFIX = "sky130_fd_sc_hd__sdlclkp"
MACRO_PREFIX = "sky130_sram_"


class CheckError(Exception):
    pass


def count(number, word):
    return f"{number} {word}" + ("" if number == 1 else "s")


# NETLIST
def read_netlist(files, top, work):
    if shutil.which("yosys") is None:
        raise CheckError("yosys is not on PATH")
    for file in files:
        if not Path(file).is_file():
            raise CheckError(f"missing source {file}")
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.json"
    if netlist.exists():
        netlist.unlink()
    sources = " ".join(str(Path(file).resolve()) for file in files)
    script = work / "read.ys"
    script.write_text(f"""read_slang --top {top} {sources} {BOXES}
hierarchy -top {top}
proc
flatten
memory
chformal -remove
opt_clean
write_json {netlist.resolve()}
""")
    log = work / "read.log"
    with open(work / "read.out", "w") as out:
        status = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], stdout=out, stderr=subprocess.STDOUT,
                                env={**os.environ, "TMPDIR": "/tmp"}).returncode
    if status != 0 or not netlist.exists():
        errors = [line.rstrip() for line in open(log, errors="replace") if "error" in line.lower()][:10]
        raise CheckError(f"yosys failed with status {status}, see {log}:\n  " + "\n  ".join(errors))
    design = json.loads(netlist.read_text())
    if top not in design["modules"]:
        raise CheckError(f"the netlist has no module {top}")
    return design["modules"][top]


def register_name(cell):
    if cell.startswith("$driver$"):
        return cell[len("$driver$"):]
    match = re.fullmatch(r"\$memory\\(.+)\$\d+", cell)
    if match:
        return match.group(1)
    match = re.fullmatch(r"\$\\(.+)\$rdreg\[\d+\]", cell)
    if match:
        return match.group(1) + " read register"
    return cell.lstrip("\\")


class Netlist:
    def __init__(self, module, domains):
        self.domains = domains
        self.resets = set(domains.values())
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.nets = {name: set(net["bits"]) for name, net in module["netnames"].items() if not net.get("hide_name")}
        self.driver = {}
        self.inputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not (kind in FLOPS or kind in COMBINATIONAL or kind.startswith(GATE_PREFIX)
                    or kind.startswith(MACRO_PREFIX)):
                raise CheckError(f"cell {name} of type {kind} is not known to the check")
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} of type {kind} has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            if bit in self.driver:
                                raise CheckError(f"net bit {bit} has two drivers ({name})")
                            self.driver[bit] = ("cell", name, pin, index)

    # Input bits that decide one output bit of a combinational cell. Bitwise cells and multiplexers
    # are taken bit by bit, every other cell as a whole.
    def combinational_inputs(self, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell["parameters"]

        def extended(port, signed_parameter):
            bits = pins[port]
            if index < len(bits):
                return [bits[index]]
            signed = int(parameters.get(signed_parameter, "0"), 2) if signed_parameter in parameters else 0
            return [bits[-1]] if signed and bits else []

        if kind in BITWISE:
            found = extended("A", "A_SIGNED")
            if "B" in pins:
                found += extended("B", "B_SIGNED")
            return found
        if kind in ("$mux", "$bwmux"):
            select = pins["S"] if kind == "$mux" else [pins["S"][index]]
            return [pins["A"][index], pins["B"][index]] + select
        if kind == "$pmux":
            width = len(pins["A"])
            return [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        return [bit for port, bits in pins.items() if cell["port_directions"][port] == "input" for bit in bits]

    # CLOCKS
    def clock_of(self, bit, seen=None):
        if not isinstance(bit, int):
            return set()
        seen = seen if seen is not None else set()
        if bit in seen:
            return set()
        seen.add(bit)
        driver = self.driver.get(bit)
        if driver is None:
            raise CheckError(f"clock net bit {bit} has no driver")
        if driver[0] == "port":
            return {driver[1]} if driver[1] in self.domains else set()
        name, pin = driver[1], driver[2]
        kind = self.cells[name]["type"]
        if kind.startswith(GATE_PREFIX):
            return self.clock_of(self.cells[name]["connections"]["CLK"][0], seen)
        if kind in COMBINATIONAL:
            found = set()
            for source in self.combinational_inputs(name, pin, driver[3]):
                found |= self.clock_of(source, seen)
            return found
        raise CheckError(f"a clock is driven by {register_name(name)} ({kind})")

    def domain_of(self, bit, what):
        clocks = self.clock_of(bit)
        if len(clocks) != 1:
            raise CheckError(f"the clock of {what} traces to {sorted(clocks) or 'no clock port'}")
        return clocks.pop()

    # RESETS
    # Ports that can drive a net bit asynchronously: through logic, and through a flip-flop that
    # they clear asynchronously.
    def reset_sources(self, bit, memo):
        if not isinstance(bit, int):
            return frozenset()
        if bit in memo:
            return memo[bit]
        memo[bit] = frozenset()
        driver = self.driver.get(bit)
        found = set()
        if driver is not None and driver[0] == "port":
            if driver[1] in self.resets:
                found.add(driver[1])
        elif driver is not None:
            name, pin = driver[1], driver[2]
            kind = self.cells[name]["type"]
            if kind in FLOPS:
                found |= self.cleared_by(name, memo)
            elif kind in COMBINATIONAL:
                for source in self.combinational_inputs(name, pin, driver[3]):
                    found |= self.reset_sources(source, memo)
        memo[bit] = frozenset(found)
        return memo[bit]

    def cleared_by(self, name, memo):
        pins = self.cells[name]["connections"]
        found = set()
        for pin in ASYNC_PINS:
            for bit in pins.get(pin, []):
                found |= self.reset_sources(bit, memo)
        return frozenset(found)


# REGISTERS
class Register:
    def __init__(self, name, kind, domain, cleared, width):
        self.name = name
        self.kind = kind                  # flop, macro port or clock gate
        self.domain = domain
        self.cleared = cleared
        self.width = width
        self.bits = []                    # (input bits, one-bit first-stage source or None, output bit)

    # The widest declared variable that holds the register, such as a whole struct for one field.
    def variable(self, net):
        outputs = {bit for _, _, bit in self.bits if bit is not None}
        parts = self.name.split(".")
        for length in range(1, len(parts)):
            prefix = ".".join(parts[:length])
            if outputs and outputs <= net.nets.get(prefix, set()):
                return prefix
        return self.name


def collect_registers(net):
    memo = {}
    registers = {}

    def add(name, kind, domain, cleared, width):
        if name in registers:
            raise CheckError(f"two registers named {name}")
        registers[name] = Register(name, kind, domain, cleared, width)
        return registers[name]

    for cell_name, cell in net.cells.items():
        kind = cell["type"]
        pins = cell["connections"]
        if kind in FLOPS:
            name = register_name(cell_name)
            domain = net.domain_of(pins["CLK"][0], name)
            width = len(pins["Q"])
            register = add(name, "flop", domain, net.cleared_by(cell_name, memo), width)
            shared = [bit for pin in FLOPS[kind][1:] for bit in pins[pin]]
            for index in range(width):
                data = pins["D"][index]
                first_stage = None
                if not shared and isinstance(data, int) and net.driver.get(data, ("port",))[0] == "cell":
                    source = net.driver[data][1]
                    if net.cells[source]["type"] in FLOPS:
                        first_stage = source
                register.bits.append(([data] + shared, first_stage, pins["Q"][index]))
        elif kind.startswith(GATE_PREFIX):
            name = register_name(cell_name) + " enable"
            domain = net.domain_of(pins["CLK"][0], name)
            register = add(name, "clock gate", domain, frozenset(), 1)
            register.bits.append((pins["GATE"] + pins["SCE"], None, None))
        elif kind.startswith(MACRO_PREFIX):
            clock_pins = [pin for pin in pins if re.fullmatch(r"clk\d+", pin)]
            for clock_pin in clock_pins:
                number = clock_pin[3:]
                if not any(isinstance(bit, int) for bit in pins[clock_pin]):
                    continue
                name = f"{register_name(cell_name)} port {number}"
                domain = net.domain_of(pins[clock_pin][0], name)
                inputs = [bit for pin, bits in pins.items() if pin.endswith(number) and pin != clock_pin
                          and cell["port_directions"][pin] == "input" for bit in bits]
                register = add(name, "macro port", domain, frozenset(), 1)
                register.bits.append((inputs, None, None))
    return registers, memo


# Names that accept() gives to the sequential cells reaching a bit through logic alone.
def sources_through_logic(net, bit, accept, memo):
    if not isinstance(bit, int):
        return frozenset()
    stack = [(bit, False)]
    while stack:
        current, expanded = stack.pop()
        if current in memo and not expanded:
            continue
        driver = net.driver.get(current)
        if driver is None or driver[0] == "port":
            memo[current] = frozenset()
            continue
        name = driver[1]
        if net.cells[name]["type"] not in COMBINATIONAL:
            accepted = accept(name)
            memo[current] = frozenset([accepted]) if accepted is not None else frozenset()
            continue
        inputs = [source for source in net.combinational_inputs(name, driver[2], driver[3]) if isinstance(source, int)]
        if not expanded:
            memo[current] = None
            stack.append((current, True))
            stack.extend((source, False) for source in inputs if source not in memo)
            continue
        found = set()
        for source in inputs:
            if memo[source] is None:
                raise CheckError(f"combinational loop through {register_name(name)}")
            found |= memo[source]
        memo[current] = frozenset(found)
    return memo[bit]


def read_allow(path):
    allowed = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            raise CheckError(f"{path} line {number}: a register needs its reason")
        allowed[fields[0]] = fields[1]
    return allowed


def check(net, allowed):
    registers, _ = collect_registers(net)
    owners = {}
    for cell_name, cell in net.cells.items():
        if cell["type"] in FLOPS:
            owners[cell_name] = register_name(cell_name)
    clearing = {name: register.cleared for name, register in registers.items()}
    other = {}
    for clock in net.domains:
        other[clock] = [reset for domain, reset in net.domains.items() if domain != clock]

    # inventory
    print(f"netlist: {len(registers)} registers")
    for clock in net.domains:
        flops = [r for r in registers.values() if r.domain == clock and r.kind == "flop"]
        boxes = [r for r in registers.values() if r.domain == clock and r.kind != "flop"]
        print(f"  {clock}: {len(flops)} flip-flop registers, {sum(r.width for r in flops)} bits, "
              f"{len(boxes)} macro ports and clock gates")
    for reset in sorted(net.resets):
        cleared = [r for r in registers.values() if reset in r.cleared]
        print(f"  cleared by {reset}: {len(cleared)} registers, {sum(r.width for r in cleared)} bits")
        if not cleared:
            raise CheckError(f"no flip-flop is cleared by {reset}, so the reset trace found nothing")
    for clock in net.domains:
        if not any(r.domain == clock for r in registers.values()):
            raise CheckError(f"no register is clocked by {clock}")

    # dependences on the other domain's reset
    memos = {reset: {} for reset in net.resets}
    accepts = {reset: (lambda name, reset=reset: owners[name] if name in owners and reset in clearing[owners[name]]
                       else None) for reset in net.resets}
    flagged = []
    first_stages = []
    decisions = []
    for register in sorted(registers.values(), key=lambda r: (r.domain, r.name)):
        for reset in other[register.domain]:
            if reset in register.cleared:
                continue
            bits = 0
            sources = set()
            stage_bits = 0
            for inputs, first_stage, _ in register.bits:
                found = set()
                for bit in inputs:
                    found |= sources_through_logic(net, bit, accepts[reset], memos[reset])
                if not found:
                    continue
                if first_stage is not None and registers[owners[first_stage]].domain != register.domain:
                    stage_bits += 1
                    continue
                bits += 1
                sources |= found
            if stage_bits:
                first_stages.append((register, reset, stage_bits))
            if bits:
                entry = (register, reset, bits, sorted(sources))
                if register.name in allowed and register.kind == "flop" and register.width == 1:
                    decisions.append(entry)
                else:
                    flagged.append(entry)

    problems = []
    for name in sorted(allowed):
        register = registers.get(name)
        if register is None or register.kind != "flop":
            problems.append(f"FAIL allow entry {name} names no flip-flop register of the netlist")
        elif register.width != 1:
            problems.append(f"FAIL allow entry {name} is {register.width} bits wide, not a one-bit decision")
        elif not any(entry[0] is register for entry in decisions):
            problems.append(f"FAIL allow entry {name} loads from no flip-flop of the other domain's reset")

    print(f"synchronizer first stages: {len(first_stages)}")
    for register, reset, bits in first_stages:
        print(f"  {register.domain} {register.name} ({bits} of {register.width} bits, from a {reset} clear)")
    print(f"registered decisions in the allow file: {len(decisions)}")
    for register, reset, bits, sources in decisions:
        print(f"  {register.domain} {register.name}: {allowed[register.name]}")
    print(f"flagged registers: {len(flagged)}, {sum(entry[2] for entry in flagged)} bits")
    for clock in net.domains:
        group = [entry for entry in flagged if entry[0].domain == clock]
        if group:
            print(f"  {clock}: {count(len(group), 'register')}, {count(sum(entry[2] for entry in group), 'bit')}")
    variables = defaultdict(lambda: [0, 0])
    for register, reset, bits, sources in flagged:
        group = variables[(register.domain, register.variable(net))]
        group[0] += 1
        group[1] += bits
    for (clock, name), (number, bits) in sorted(variables.items()):
        print(f"  {clock} {name}: {count(bits, 'bit')}" + (f" in {number} registers" if number > 1 else ""))
    for register, reset, bits, sources in flagged:
        reset_text = "no reset" if not register.cleared else "cleared by " + ", ".join(sorted(register.cleared))
        width = count(register.width, "bit")
        print(f"FAIL {register.domain} {register.name} {bits} of {width} ({register.kind}, {reset_text}) "
              f"loads from {reset} clears: {', '.join(sources)}")
    for line in problems:
        print(line)

    # loads of the flagged registers, for the reader
    flagged_names = {entry[0].name for entry in flagged}
    loads = defaultdict(set)
    any_memo = {}
    for register in registers.values():
        if register.name in flagged_names:
            continue
        for inputs, _, _ in register.bits:
            for bit in inputs:
                for source in sources_through_logic(net, bit, owners.get, any_memo):
                    if source in flagged_names:
                        loads[register.name].add(source)
    if loads:
        print(f"loaded from flagged registers (listed, not judged): {len(loads)} registers")
        for name in sorted(loads):
            print(f"  {registers[name].domain} {name} from {', '.join(sorted(loads[name]))}")

    examined = len(flagged) + len(decisions) + len(first_stages)
    if examined == 0:
        raise CheckError("no register depends on a flip-flop of the other domain's reset, which a design with "
                         "handshakes between the domains must have")
    failed = len(flagged) + len(problems)
    if failed:
        print(f"RESET CROSSINGS FAIL: {len(flagged)} flagged registers ({sum(entry[2] for entry in flagged)} bits), "
              f"{len(problems)} allow file problems")
        return 1
    print(f"RESET CROSSINGS PASS: {len(decisions)} registered decisions, {len(first_stages)} synchronizer first "
          "stages, no other register loads from the other domain's reset")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Lists the registers that load, through logic, from flip-flops that the other clock "
                    "domain's reset clears asynchronously, and fails on each that is not allowed.",
        epilog=RULE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sources", nargs="+", help="SystemVerilog sources, package first")
    parser.add_argument("--top", default="seg")
    parser.add_argument("--domain", action="append", metavar="CLOCK=RESET",
                        help="clock port and the reset port of its domain (default clk_pix=rst_pix_n and "
                             "clk_reg=rst_reg_n)")
    parser.add_argument("--allow", required=True, help="registered decisions: one register and its reason a line")
    parser.add_argument("--work", required=True, type=Path, help="folder for the netlist and logs")
    arguments = parser.parse_args()
    pairs = arguments.domain or ["clk_pix=rst_pix_n", "clk_reg=rst_reg_n"]
    try:
        domains = dict(pair.split("=", 1) for pair in pairs)
        if len(domains) < 2:
            raise CheckError("the check needs at least two domains")
        allowed = read_allow(arguments.allow)
        module = read_netlist(arguments.sources, arguments.top, arguments.work)
        for port in list(domains) + list(domains.values()):
            if port not in module["ports"]:
                raise CheckError(f"{arguments.top} has no port {port}")
        net = Netlist(module, domains)
        return check(net, allowed)
    except CheckError as error:
        print(f"RESET CROSSINGS FAIL: the check could not run: {error}")
        return 2
    except (OSError, ValueError, KeyError) as error:
        print(f"RESET CROSSINGS FAIL: the check could not run: {type(error).__name__} {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
