#!/usr/bin/env python3
import argparse
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
CLASS_FLOPS = {"class0": "u_classifier.rec_header[9]", "class1": "u_classifier.rec_header[10]",
               "override": "u_classifier.rec_header[17]"}
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "HI", "LO", "COUT", "SUM", "GCLK")


# LIBERTY FUNCTIONS
def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("+", "|").replace("*", "&")
    if re.search(r"[^\w\s&|^~()]", text):
        raise ValueError(f"unexpected Liberty function {function!r}")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)


# NETLIST
SPELLING = {}


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            SPELLING[net.strip().lstrip("\\")] = net.strip()
            pins[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def is_flop(master):
    return re.search(r"__s?df\w*_\d+$", master) is not None


def flop_named(instances, register):
    for name, (master, pins) in instances.items():
        if name.split("$")[0] == register and is_flop(master):
            return name, pins
    raise SystemExit(f"FAIL no flip-flop for {register} in the netlist")


# CONE AND SIMULATION
def cone(roots, instances, drivers):
    """Cells in the fan-in of the roots, up to flip-flops and tie cells, in evaluation order."""
    order = []
    state = {}
    stack = [(net, False) for net in roots]
    while stack:
        net, done = stack.pop()
        if net not in drivers:
            raise SystemExit(f"FAIL net {net} has no driver in the netlist")
        name, _ = drivers[net]
        master, pins = instances[name]
        if is_flop(master) or "conb" in master:
            continue
        if done:
            if state.get(name) != "done":
                state[name] = "done"
                order.append(name)
            continue
        if state.get(name):
            continue
        state[name] = "open"
        stack.append((net, True))
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS and input_net:
                stack.append((input_net, False))
    return order


def flop_bit(name):
    match = re.match(r"(.*)\[(\d+)\]$", name.split("$")[0])
    if match:
        return match.group(1), int(match.group(2))
    return name.split("$")[0], 0


def simulate(order, instances, drivers, functions, register_values):
    values = {}

    def value(net):
        if net in values:
            return values[net]
        name, pin = drivers[net]
        master, _ = instances[name]
        if "conb" in master:
            return MASK if pin == "HI" else 0
        if is_flop(master):
            register, bit = flop_bit(name)
            if register not in register_values:
                raise SystemExit(f"FAIL flip-flop {name} feeds the class flops but is not modelled")
            return register_values[register][bit]
        raise SystemExit(f"FAIL net {net} read before it was computed")

    for name in order:
        master, pins = instances[name]
        inputs = {pin: value(net) for pin, net in pins.items() if pin not in OUTPUT_PINS and net}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                function = functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f"FAIL no function for {master}/{pin}")
                values[net] = eval(python_expression(function), {}, {"v": inputs}) & MASK
    return values, value


# RTL TERMS
def rtl_terms(registers):
    """The decision terms of the base RTL for every pattern, as bit vectors."""
    def field(name, low, width):
        return [sum(((registers[name][low + bit] >> k) & 1) << bit for bit in range(width))
                for k in range(PATTERNS)]

    x_min, x_max = field("u_stats.close_record", 0, 12), field("u_stats.close_record", 12, 12)
    y_min, y_max = field("u_stats.close_record", 24, 12), field("u_stats.close_record", 36, 12)
    cells, halftone = field("u_stats.close_record", 52, 14), field("u_stats.close_record", 66, 14)
    edges = field("u_stats.close_record", 80, 16)
    height, width = field("u_classifier.text_max_height", 0, 12), field("u_classifier.text_max_width", 0, 12)
    text_edge, share = field("u_classifier.text_edge", 0, 8), field("u_classifier.halftone_share", 0, 8)
    terms = {"text_shape": 0, "halftone_like": 0, "tall": 0}
    for k in range(PATTERNS):
        text_shape = (y_max[k] + 1 <= y_min[k] + height[k] and x_max[k] + 1 <= x_min[k] + width[k]
                      and 64 * edges[k] >= text_edge[k] * cells[k])
        halftone_like = 256 * halftone[k] >= share[k] * cells[k]
        tall = y_max[k] >= y_min[k] + 64
        terms["text_shape"] |= int(text_shape) << k
        terms["halftone_like"] |= int(halftone_like) << k
        terms["tall"] |= int(tall) << k
    load = registers["u_stats.close_valid"][0] & registers["u_classifier.close_ready"][0]
    terms["load"] = load
    return terms


def random_registers(rng, widths):
    registers = {}
    for name, width in widths.items():
        registers[name] = [rng.getrandbits(PATTERNS) for _ in range(width)]
    # Boxes with y_max at or above y_min, and heights on both sides of 64 and of the height limit.
    for k in range(PATTERNS):
        y_min = rng.randrange(4096)
        y_max = min(4095, y_min + rng.choice([0, 1, 40, 62, 63, 64, 65, 100, rng.randrange(4096)]))
        limit = max(0, min(4095, y_max - y_min + rng.choice([-1, 0, 1, 2, 500])))
        for bit in range(12):
            for name, low, value in (("u_stats.close_record", 24, y_min), ("u_stats.close_record", 36, y_max),
                                     ("u_classifier.text_max_height", 0, limit)):
                vector = registers[name][low + bit]
                registers[name][low + bit] = (vector & ~(1 << k)) | (((value >> bit) & 1) << k)
    return registers


# DERIVED TERMS
# Synthesis can fold a term into the gate that uses it, so that no net carries it alone. The
# term is then made from two nets of the fan-in by one gate.
GATES = (
    ("and2_1", "X", ("A", "B"), lambda a, b: a & b),
    ("or2_1", "X", ("A", "B"), lambda a, b: a | b),
    ("nand2_1", "Y", ("A", "B"), lambda a, b: ~(a & b)),
    ("nor2_1", "Y", ("A", "B"), lambda a, b: ~(a | b)),
    ("xor2_1", "X", ("A", "B"), lambda a, b: a ^ b),
    ("xnor2_1", "Y", ("A", "B"), lambda a, b: ~(a ^ b)),
    ("and2b_1", "X", ("A_N", "B"), lambda a, b: ~a & b),
    ("or2b_1", "X", ("B_N", "A"), lambda a, b: ~a | b),
)


USED_INVERTED = {"halftone_like"}


def derive_term(vector, values, depth):
    nets = sorted((level, net) for net, level in depth.items() if net in values)
    best = None
    for index, (level_a, net_a) in enumerate(nets):
        if best is not None and 2 * level_a >= best[0]:
            break
        for level_b, net_b in nets[index + 1:]:
            if best is not None and level_a + level_b >= best[0]:
                break
            for first, second in ((net_a, net_b), (net_b, net_a)):
                for master, port, pins, function in GATES:
                    if (best is None or level_a + level_b < best[0]) and \
                            function(values[first], values[second]) & MASK == vector:
                        best = (level_a + level_b, master, port, dict(zip(pins, (first, second))))
    if best is None:
        raise SystemExit("FAIL no net or pair of nets of the class flops' fan-in carries the term")
    return best[1:]


# DELTA
class Delta:
    def __init__(self):
        self.cells = []
        self.nets = []
        self.group = "height"

    def net(self, name):
        self.nets.append(name)
        return name

    def cell(self, master, name, **pins):
        self.cells.append((f"sky130_fd_sc_hd__{master}", name, self.group, pins))


def build_delta(y_min, y_max, matched, derived, flops):
    """The height test and the new class and override inputs of the three class flops."""
    delta = Delta()

    def term(name):
        net, inverted = matched[name]
        if not inverted:
            return net
        out = delta.net(f"eco_{name}")
        delta.cell("inv_1", f"eco_{name}_inv", A=net, Y=out)
        return out

    # HEIGHT TEST
    # y_max >= y_min + 64 as the carry out of y_max - (y_min + 64). The six high bits of y_min + 64
    # come from an incrementer beside the carry chain, and the carry ripples through inverting
    # stages, so odd carries are true and even carries inverted.
    def cell_net(master, name, **pins):
        out = delta.net(name)
        port = "Y" if master.startswith(("a21oi", "o21ai", "nor", "nand", "inv")) else "X"
        delta.cell(master, f"{name}_cell", **pins, **{port: out})
        return out

    subtrahend = list(y_min[:6])
    subtrahend.append(cell_net("inv_1", "eco_bound6", A=y_min[6]))
    prefix = y_min[6]
    for bit in range(7, 12):
        subtrahend.append(cell_net("xor2_1", f"eco_bound{bit}", A=y_min[bit], B=prefix))
        prefix = cell_net("and2_1", f"eco_bound_all{bit}", A=prefix, B=y_min[bit])
    beyond = prefix

    carry = cell_net("or2b_1", "eco_carry1", A=y_max[0], B_N=subtrahend[0])
    for bit in range(1, 12):
        if bit % 2:
            propagate = cell_net("or2b_1", f"eco_prop{bit}", A=y_max[bit], B_N=subtrahend[bit])
            generate = cell_net("and2b_1", f"eco_gen{bit}", A_N=subtrahend[bit], B=y_max[bit])
            carry = cell_net("a21oi_1", f"eco_carry{bit + 1}_n", A1=propagate, A2=carry, B1=generate)
        else:
            propagate = cell_net("and2b_1", f"eco_prop{bit}_n", A_N=y_max[bit], B=subtrahend[bit])
            generate = cell_net("or2b_1", f"eco_gen{bit}_n", A=subtrahend[bit], B_N=y_max[bit])
            carry = cell_net("o21ai_1", f"eco_carry{bit + 1}", A1=propagate, A2=carry, B1=generate)
    # the carry out is inverted here, and a bound past 4095 is never reached
    tall = cell_net("nor2_2", "eco_tall", A=carry, B=beyond)

    # CLASS AND OVERRIDE
    delta.group = "class"
    # The text shape and halftone share tests come last out of the multipliers, so each reaches
    # its flop input through one gate: d10 is a21oi, d9 a221o and d17 a21o on that input.
    def term(name, inverted):
        net, net_inverted = matched[name]
        if net_inverted == inverted:
            return net
        return cell_net("inv_1", f"eco_{name}{'_n' if inverted else ''}", A=net)

    for name, (master, port, pins) in sorted(derived.items()):
        out = matched[name][0]
        delta.cell(master, f"{out}_cell", **pins, **{port: delta.net(out)})
    text_shape = term("text_shape", False)
    halftone_low = term("halftone_like", True)
    load = term("load", False)
    q = {key: flops[key][1]["Q"] for key in flops}
    short = cell_net("and2b_1", "eco_load_short", A_N=tall, B=load)
    tall_load = cell_net("and2_1", "eco_load_tall", A=load, B=tall)
    hold0 = cell_net("and2b_1", "eco_class0_hold", A_N=load, B=q["class0"])
    hold1 = cell_net("nor2_1", "eco_class1_hold_n", A=load, B=q["class1"])
    hold_override = cell_net("and2b_1", "eco_override_hold", A_N=load, B=q["override"])
    cell_net("a221o_1", "eco_class0_d", A1=load, A2=halftone_low, B1=short, B2=text_shape, C1=hold0)
    cell_net("a21oi_1", "eco_class1_d", A1=short, A2=text_shape, B1=hold1)
    cell_net("a21o_1", "eco_override_d", A1=tall_load, A2=text_shape, B1=hold_override)
    return delta


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write_tcl(path, delta, removed, rewired, matched, anchors):
    with open(path, "w") as out:
        out.write("# Written by flow/seg/eco_nets.py from the base netlist; regenerated by make.\n")
        for key, (net, inverted) in sorted(matched.items()):
            out.write(f"set eco_match({key}) {{{net} {int(inverted)}}}\n")
        for group, names in sorted(anchors.items()):
            out.write(f"set eco_anchor({group}) {tcl_list('{' + name + '}' for name in names)}\n")
        out.write(f"set eco_remove {tcl_list(sorted(removed))}\n")
        out.write(f"set eco_nets {tcl_list(delta.nets)}\n")
        out.write("set eco_cells {\n")
        for master, name, group, pins in delta.cells:
            pairs = " ".join(f"{pin} {{{net}}}" for pin, net in pins.items())
            out.write(f"  {{{master} {name} {group} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set eco_rewire {\n")
        for inst, pin, net in rewired:
            out.write(f"  {{{{{inst}}} {pin} {net}}}\n")
        out.write("}\n")


def spelled(net):
    if net in SPELLING:
        return SPELLING[net] + (" " if SPELLING[net].startswith("\\") else "")
    return net


def apply_to_netlist(source, target, delta, removed, rewired):
    """Writes a copy of the netlist with the same change, as the reference for the layout."""
    text = open(source).read()
    dropped = set()
    for name in removed:
        pattern = re.compile(r"^\s*sky130_fd_sc_hd__\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);\n", re.S | re.M)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"FAIL cell {name} not found in {source}")
        dropped |= {net.strip() for _, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}
        text = text[:match.start()] + text[match.end():]
    for inst, pin, net in rewired:
        pattern = re.compile(r"(^\s*sky130_fd_sc_hd__\w+\s+\\?" + re.escape(inst) + r"\s*\(.*?\." + pin + r"\()([^()]*)(\))",
                             re.S | re.M)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"FAIL pin {inst}/{pin} not found in {source}")
        dropped.add(match.group(2).strip())
        text = text[:match.start(2)] + net + text[match.end(2):]
    # declarations of nets that nothing uses any more
    for net in dropped:
        uses = len(re.findall(r"\(" + re.escape(net) + r"\s*\)", text))
        if uses == 0:
            text = re.sub(r"^\s*wire\s+" + re.escape(net) + r"\s*;\n", "", text, count=1, flags=re.M)
    # the new nets are declared ahead of the first cell, which a rewired flop may precede
    first = re.search(r"^\s*sky130_\w+\s", text, re.M).start()
    text = text[:first] + "".join(f"  wire {net};\n" for net in delta.nets) + text[first:]
    lines = []
    for master, name, _, pins in delta.cells:
        connections = ",\n".join(f"    .{pin}({spelled(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {name} (\n{connections}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--apply", help="also write the changed netlist here")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances, drivers, loads = read_netlist(arguments.netlist)
    flops = {key: flop_named(instances, register) for key, register in CLASS_FLOPS.items()}
    roots = [pins["D"] for _, pins in flops.values()]
    order = cone(roots, instances, drivers)

    # every flip-flop in the cone must be a modelled register
    widths = {"u_stats.close_record": 96, "u_classifier.text_max_height": 12, "u_classifier.text_max_width": 12,
              "u_classifier.text_edge": 8, "u_classifier.halftone_share": 8, "u_stats.close_valid": 1,
              "u_classifier.close_ready": 1, "u_classifier.rec_header": 18}
    rng = random.Random(arguments.seed)
    registers = random_registers(rng, widths)
    values, value = simulate(order, instances, drivers, functions, registers)
    terms = rtl_terms(registers)

    # the base netlist must compute the base RTL's class flop inputs
    load = terms["load"]
    hold = {key: registers["u_classifier.rec_header"][flop_bit(CLASS_FLOPS[key])[1]] for key in CLASS_FLOPS}
    text = terms["text_shape"]
    expected = {"class0": (text | (~terms["halftone_like"] & MASK)), "class1": (~text & MASK), "override": 0}
    for key, (name, pins) in flops.items():
        want = (load & expected[key]) | (~load & MASK & hold[key])
        if value(pins["D"]) != want:
            raise SystemExit(f"FAIL the base netlist's input of {name} differs from the base RTL; "
                             "the register model does not fit this netlist")
    print(f"class flop inputs match the base RTL over {PATTERNS} patterns ({len(order)} cells in their fan-in)")

    # nearest net for each term, either polarity
    depth = {}
    frontier = list(roots)
    level = 0
    while frontier:
        following = []
        for net in frontier:
            if net in depth or net not in drivers:
                continue
            depth[net] = level
            name, _ = drivers[net]
            master, pins = instances[name]
            if is_flop(master) or "conb" in master:
                continue
            following += [n for p, n in pins.items() if p not in OUTPUT_PINS and n]
        frontier = following
        level += 1
    # The new class and override inputs use the shape and share tests only together with the load,
    # so a net needs to carry them only in the patterns that load; a net that carries a term in every
    # pattern is taken first. Release 1.3's base netlist folds the load into the only net that
    # carries the halftone share test.
    matched = {}
    derived = {}
    for term in ("text_shape", "halftone_like", "load"):
        care = MASK if term == "load" else terms["load"]
        candidates = []
        for net, vector in values.items():
            if (vector ^ terms[term]) & care == 0:
                candidates.append((vector != terms[term], depth.get(net, 99), 0, net))
            elif (vector ^ ~terms[term]) & care == 0:
                candidates.append((vector != (~terms[term] & MASK), depth.get(net, 99), 1, net))
        if not candidates:
            inverted = term in USED_INVERTED
            derived[term] = derive_term(~terms[term] & MASK if inverted else terms[term], values, depth)
            matched[term] = (f"eco_{term}{'_n' if inverted else ''}", inverted)
            master, _, pins = derived[term]
            print(f"{term}: no net, {master} of {' and '.join(pins.values())}")
            continue
        candidates.sort()
        _, _, inverted, net = candidates[0]
        matched[term] = (net, bool(inverted))
        print(f"{term}: net {net}{' inverted' if inverted else ''}, {len(candidates)} candidates")

    # cells that feed only the old class flop inputs
    kept = {net for net, _ in matched.values()}
    kept |= {net for _, _, pins in derived.values() for net in pins.values()}
    removed = set()
    changed = True
    while changed:
        changed = False
        for name in order:
            if name in removed:
                continue
            master, pins = instances[name]
            outputs = [n for p, n in pins.items() if p in OUTPUT_PINS and n]
            if any(net in kept for net in outputs):
                continue
            if all(all(load_name in removed or (load_name, pin) in
                       [(flop_name, "D") for flop_name, _ in flops.values()]
                       for load_name, pin in loads.get(net, [])) for net in outputs):
                removed.add(name)
                changed = True

    y_flops = [flop_named(instances, f"u_stats.close_record[{24 + bit}]") for bit in range(24)]
    y_min = [pins["Q"] for _, pins in y_flops[:12]]
    y_max = [pins["Q"] for _, pins in y_flops[12:]]
    anchors = {"height": [name for name, _ in y_flops], "class": [name for name, _ in flops.values()]}
    delta = build_delta(y_min, y_max, matched, derived, flops)
    rewired = [(name, "D", f"eco_{key}_d") for key, (name, _) in flops.items()]

    # the changed netlist must compute the ECO's flop inputs
    for master, name, _, pins in delta.cells:
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    order = cone([f"eco_{key}_d" for key in CLASS_FLOPS], instances, drivers)
    values, value = simulate(order, instances, drivers, functions, registers)
    text = terms["text_shape"] & ~terms["tall"] & MASK
    expected = {"class0": text | (~terms["halftone_like"] & MASK), "class1": ~text & MASK,
                "override": terms["text_shape"] & terms["tall"]}
    for key in CLASS_FLOPS:
        want = (load & expected[key]) | (~load & MASK & hold[key])
        if value(f"eco_{key}_d") != want:
            raise SystemExit(f"FAIL the changed input of {CLASS_FLOPS[key]} differs from the ECO's rule")
    print(f"changed flop inputs match the ECO's rule over {PATTERNS} patterns")
    write_tcl(arguments.output, delta, removed, rewired, matched, anchors)
    if arguments.apply:
        apply_to_netlist(arguments.netlist, arguments.apply, delta, removed, rewired)
    print(f"delta: {len(delta.cells)} cells added, {len(removed)} cells removed, 3 flop inputs rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
