#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIB_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib")
MACRO_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/lib")
MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
MACRO_CLOCK_PINS = "*u_macro/clk*"
CORNERS = {"tt": "tt_025C_1v80", "ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "seg.limits.toml")
OCV = 0.05             # the flat derate every other cell carries
SLEW_BOUND = 0.75      # ns, the design's max_transition
PREFIX = "sky130_fd_sc_hd__"

# ARCS
# cell, pin, related pin, timing type (None for combinational)
DELAY_ARCS = [
    ("inv_2", "Y", "A", None),
    ("nand2_2", "Y", "A", None),
    ("buf_4", "X", "A", None),
    ("clkbuf_4", "X", "A", None),
    ("dfxtp_1", "Q", "CLK", "rising_edge"),
    ("dlxtn_1", "Q", "GATE_N", "falling_edge"),
]
SETUP_ARC = ("dfxtp_1", "D", "CLK", "setup_rising")
HOLD_ARC = ("dfxtp_1", "D", "CLK", "hold_rising")


class LibertyError(Exception):
    pass


class OutsideTable(LibertyError):
    pass


# LIBERTY READING
TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.S | re.X)


def tokenize(text, path, base_line):
    tokens = []
    pos = 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            line = base_line + text.count("\n", 0, pos)
            raise LibertyError(f"{path}:{line}: cannot read {text[pos:pos + 20]!r}")
        kind = match.lastgroup
        if kind == "string":
            tokens.append(("value", match.group()[1:-1]))
        elif kind == "word":
            tokens.append(("value", match.group()))
        elif kind == "punct":
            tokens.append((match.group(), match.group()))
        pos = match.end()
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_group_body(tokens, index, group, where):
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "}":
            return index + 1
        if kind != "value":
            raise LibertyError(f"{where}: unexpected {value!r}")
        name = value
        index += 1
        if index >= len(tokens):
            break
        kind, value = tokens[index]
        if kind == ":":
            parts = []
            index += 1
            while index < len(tokens) and tokens[index][0] == "value":
                parts.append(tokens[index][1])
                index += 1
            if not parts or index >= len(tokens) or tokens[index][0] != ";":
                raise LibertyError(f"{where}: attribute {name} is not closed by ';'")
            group.attrs[name] = " ".join(parts)
            index += 1
        elif kind == "(":
            # A bus range such as din0[31:0] comes as three tokens and is joined again.
            args = []
            joining = False
            index += 1
            while index < len(tokens) and tokens[index][0] != ")":
                kind, value = tokens[index]
                if kind == "value" and joining and args:
                    args[-1] += value
                elif kind == "value":
                    args.append(value)
                elif kind == ":" and args:
                    args[-1] += value
                elif kind != ",":
                    raise LibertyError(f"{where}: unexpected {value!r} in {name}(...)")
                joining = kind == ":"
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == "{":
                child = Group(name, args)
                index = parse_group_body(tokens, index + 1, child, where)
                group.groups.append(child)
            else:
                group.attrs.setdefault(name, args)
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
        else:
            raise LibertyError(f"{where}: unexpected {value!r} after {name}")
    raise LibertyError(f"{where}: group {group.kind}({', '.join(group.args)}) is not closed")


def group_end(text, start):
    depth = 0
    scanner = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}]', re.S)
    for match in scanner.finditer(text, start):
        token = match.group()
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise LibertyError(f"group opened at offset {start} is not closed")


class Library:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8") as handle:
                self.text = handle.read()
        except OSError as error:
            raise LibertyError(f"{path}: {error.strerror}") from None
        header = self.text[:self.text.find("cell (") if "cell (" in self.text else len(self.text)]
        if not re.match(r'\s*library\s*\(', self.text):
            raise LibertyError(f"{path}: not a Liberty library")
        unit = re.search(r'time_unit\s*:\s*"?([^";\s]+)"?\s*;', header)
        cap = re.search(r'capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)', header)
        if not unit or unit.group(1) != "1ns":
            raise LibertyError(f"{path}: time unit is not 1ns")
        if not cap or float(cap.group(1)) != 1.0 or cap.group(2).lower() != "pf":
            raise LibertyError(f"{path}: capacitance unit is not 1pf")
        self.cells = {}

    def cell(self, name):
        if name in self.cells:
            return self.cells[name]
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), self.text)
        if not match:
            raise LibertyError(f"{self.path}: cell {name} is missing")
        start = match.start()
        end = group_end(self.text, start)
        line = self.text.count("\n", 0, start) + 1
        where = f"{self.path}:{line} ({name})"
        tokens = tokenize(self.text[start:end], self.path, line)
        root = Group("root", [])
        if parse_group_body(tokens + [("}", "}")], 0, root, where) != len(tokens) + 1:
            raise LibertyError(f"{where}: text after the cell group")
        if len(root.groups) != 1 or root.groups[0].kind != "cell":
            raise LibertyError(f"{where}: cell group not read")
        self.cells[name] = root.groups[0]
        return root.groups[0]


def numbers(args, what):
    try:
        return [float(item) for arg in args for item in arg.split(",") if item.strip()]
    except ValueError:
        raise LibertyError(f"{what}: values are not numbers") from None


class Table:
    def __init__(self, group, what):
        self.what = what
        if "index_1" not in group.attrs or "index_2" not in group.attrs or "values" not in group.attrs:
            raise LibertyError(f"{what}: table without its own index_1, index_2 and values")
        self.index_1 = numbers(group.attrs["index_1"], what)
        self.index_2 = numbers(group.attrs["index_2"], what)
        rows = [numbers([row], what) for row in group.attrs["values"]]
        if len(rows) != len(self.index_1) or any(len(row) != len(self.index_2) for row in rows):
            raise LibertyError(f"{what}: values do not match the table's indices")
        self.rows = rows

    def at(self, x, y):
        return interpolate(self.index_1, self.index_2, self.rows, x, y, self.what)


def bracket(index, value, what):
    tolerance = 1e-9 * max(1.0, abs(value))
    if value < index[0] - tolerance or value > index[-1] + tolerance:
        raise OutsideTable(f"{what}: {value:g} lies outside the table ({index[0]:g} to {index[-1]:g})")
    for position in range(len(index) - 1):
        if value <= index[position + 1] + tolerance:
            span = index[position + 1] - index[position]
            return position, min(1.0, max(0.0, (value - index[position]) / span))
    return len(index) - 2, 1.0


def interpolate(index_1, index_2, rows, x, y, what):
    i, u = bracket(index_1, x, what)
    j, v = bracket(index_2, y, what)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


def arc_timing(library, arc):
    cell_name, pin_name, related, timing_type = arc
    cell = library.cell(PREFIX + cell_name)
    pins = [pin for pin in cell.children("pin") if pin.args == [pin_name]]
    if len(pins) != 1:
        raise LibertyError(f"{library.path}: {cell_name} has no single pin {pin_name}")
    found = []
    for timing in pins[0].children("timing"):
        if timing.attrs.get("related_pin") != related:
            continue
        if timing.attrs.get("timing_type", "combinational") != (timing_type or "combinational"):
            continue
        found.append(timing)
    if len(found) != 1:
        raise LibertyError(f"{library.path}: {cell_name} {related}->{pin_name} "
                           f"{timing_type or 'combinational'}: {len(found)} timing groups, expected one")
    return found[0]


def arc_tables(library, arc, kinds):
    timing = arc_timing(library, arc)
    label = f"{library.path}: {arc[0]} {arc[2]}->{arc[1]}"
    tables = {}
    for kind in kinds:
        groups = timing.children(kind)
        if len(groups) != 1:
            raise LibertyError(f"{label} has no {kind} table")
        tables[kind] = Table(groups[0], f"{label} {kind}")
    return tables


# STAGE DELAYS
# A macro's read path is a chain of gates, so each arc is timed as one stage of a chain of its
# own kind: at a given load, the input slew is the slew that such a stage gives in the same
# library. A clocked arc takes its clock edge from a clkbuf_4 stage at the same load.
DELAY_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CLOCK_ARC = ("clkbuf_4", "X", "A", None)


def stage_slews(tables, inverting, load):
    rise = fall = 0.05
    for _ in range(200):
        if inverting:
            new = (tables["rise_transition"].at(fall, load), tables["fall_transition"].at(rise, load))
        else:
            new = (tables["rise_transition"].at(rise, load), tables["fall_transition"].at(fall, load))
        if abs(new[0] - rise) < 1e-7 and abs(new[1] - fall) < 1e-7:
            return new
        rise, fall = new
    raise LibertyError(f"{tables['cell_rise'].what}: stage slew does not settle at {load:g} pF")


def stage_delays(library, arc, load):
    tables = arc_tables(library, arc, DELAY_KINDS)
    timing_type = arc[3]
    if timing_type in ("rising_edge", "falling_edge"):
        clock = stage_slews(arc_tables(library, CLOCK_ARC, DELAY_KINDS), False, load)
        slew = clock[0] if timing_type == "rising_edge" else clock[1]
        slews = (slew, slew)
    else:
        sense = arc_timing(library, arc).attrs.get("timing_sense")
        if sense not in ("positive_unate", "negative_unate"):
            raise LibertyError(f"{tables['cell_rise'].what}: timing_sense {sense} is not unate")
        # An inverting stage rises on the falling edge before it, so its input slews swap.
        if sense == "negative_unate":
            slews = stage_slews(tables, True, load)[::-1]
        else:
            slews = stage_slews(tables, False, load)
    return (tables["cell_rise"].at(slews[0], load), tables["cell_fall"].at(slews[1], load)), max(slews)


def delay_ratios(libraries, arc):
    loads = arc_tables(libraries["tt"], arc, ("cell_rise",))["cell_rise"].index_2
    ratios = {"ss": [], "ff": []}
    for load in loads:
        try:
            delays = {corner: stage_delays(library, arc, load) for corner, library in libraries.items()}
        except OutsideTable:
            continue
        if delays["tt"][1] > SLEW_BOUND:
            continue
        for corner in ("ss", "ff"):
            for edge, base, value in zip(("rise", "fall"), delays["tt"][0], delays[corner][0]):
                if base <= 0:
                    raise LibertyError(f"{arc[0]}: typical {edge} delay {base:g} at {load:g} pF")
                ratios[corner].append((value / base, edge, load))
    if not ratios["ss"]:
        raise LibertyError(f"{arc[0]} {arc[2]}->{arc[1]}: no load point gives a stage inside every table")
    return ratios


# Checks cross zero inside their tables, so they are compared at the sharpest edges only,
# where all three libraries share the index and the macro's constant checks belong.
def check_ratios(libraries, arc, corner):
    tables = {name: arc_tables(libraries[name], arc, ("rise_constraint", "fall_constraint"))
              for name in ("tt", corner)}
    ratios = []
    for kind in ("rise_constraint", "fall_constraint"):
        typical = tables["tt"][kind]
        other = tables[corner][kind]
        if typical.index_1[0] != other.index_1[0] or typical.index_2[0] != other.index_2[0]:
            raise LibertyError(f"{other.what}: first index point differs from the typical library's")
        base = typical.rows[0][0]
        value = other.rows[0][0]
        if abs(base) < 1e-4:
            raise LibertyError(f"{typical.what}: {base:g} ns is too small for a ratio")
        ratios.append((value / base, kind, base, value))
    return ratios


# The macros' views give constant checks, so every value of their hold tables counts.
def macro_holds(library, name):
    cell = library.cell(name)
    values = []
    pending = [cell]
    while pending:
        group = pending.pop()
        pending.extend(group.groups)
        if group.kind == "timing" and group.attrs.get("timing_type") == "hold_rising":
            for table in group.children("rise_constraint") + group.children("fall_constraint"):
                values.extend(numbers(table.attrs.get("values", []), f"{library.path}: {name} hold"))
    if not values:
        raise LibertyError(f"{library.path}: {name} has no hold_rising values")
    return values


def ceil2(value):
    return math.ceil(value * 100 - 1e-9) / 100


def floor2(value):
    return math.floor(value * 100 + 1e-9) / 100


def main():
    parser = argparse.ArgumentParser(description="Derates for the SRAM macros from the kit's hd libraries.")
    for corner, name in CORNERS.items():
        parser.add_argument(f"--{corner}", default=os.path.join(LIB_DIR, f"{PREFIX}{name}.lib"),
                            help=f"{name} library")
    parser.add_argument("--macro", nargs="+", default=[os.path.join(MACRO_DIR, f"{name}_TT_1p8V_25C.lib")
                                                         for name in MACROS], help="the macros' typical views")
    parser.add_argument("--limits", default=LIMITS, help="limits file with typical_view_derate_percent")
    options = parser.parse_args()

    try:
        with open(options.limits, "rb") as handle:
            limits = tomllib.load(handle)
        floor = limits["limits"]["typical_view_derate_percent"] / 100.0
        hold_uncertainty = max(clock["uncertainty_ns"][0] for clock in limits["timing"]["clock"])
    except (OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {options.limits}: no derate floor or clock uncertainty ({error!r})", file=sys.stderr)
        return 1

    try:
        libraries = {corner: Library(getattr(options, corner)) for corner in CORNERS}

        # DELAY ARCS
        print(f"{'stage':<22} {'loads':>5} {'ss/tt min':>9} {'ss/tt max':>9} {'ff/tt min':>9} {'ff/tt max':>9}")
        late_delay = (0.0, None)
        early_delay = (math.inf, None)
        for arc in DELAY_ARCS:
            ratios = delay_ratios(libraries, arc)
            label = f"{arc[0]} {arc[2]}->{arc[1]}"
            slow = [item[0] for item in ratios["ss"]]
            fast = [item[0] for item in ratios["ff"]]
            print(f"{label:<22} {len(slow) // 2:5d} {min(slow):9.3f} {max(slow):9.3f} {min(fast):9.3f} {max(fast):9.3f}")
            worst_slow = max(ratios["ss"])
            worst_fast = min(ratios["ff"])
            if worst_slow[0] > late_delay[0]:
                late_delay = (worst_slow[0], (label,) + worst_slow[1:])
            if worst_fast[0] < early_delay[0]:
                early_delay = (worst_fast[0], (label,) + worst_fast[1:])

        # CHECK ARCS
        setup = check_ratios(libraries, SETUP_ARC, "ss")
        hold = check_ratios(libraries, HOLD_ARC, "ff")
        print()
        print(f"{'check, sharpest edges':<22} {'kind':<16} {'tt (ns)':>9} {'corner':>9} {'ratio':>9}")
        for name, ratios, corner in (("dfxtp_1 setup", setup, "ss"), ("dfxtp_1 hold", hold, "ff")):
            for ratio, kind, base, value in ratios:
                print(f"{name:<22} {kind:<16} {base:9.4f} {value:9.4f} {ratio:9.3f}  {corner}/tt")
        # A smaller factor is the harsher one only while the hold value is negative.
        if any(base >= 0 or value >= 0 for _, _, base, value in hold):
            raise LibertyError("dfxtp_1 hold is not negative at the sharpest edges in both libraries")
        late_check = max(setup)
        early_check = min(hold)

        # MACRO HOLD
        macro_hold = -math.inf
        for path in options.macro:
            library = Library(path)
            names = re.findall(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', library.text)
            if len(names) != 1:
                raise LibertyError(f"{path}: {len(names)} cells, expected one macro")
            holds = macro_holds(library, names[0])
            print(f"{names[0]:<34} hold {min(holds):.3f} to {max(holds):.3f} ns")
            macro_hold = max(macro_hold, max(holds))
        if macro_hold >= 0:
            raise LibertyError(f"a macro hold of {macro_hold:g} ns is not negative")
    except LibertyError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1

    # DERATES
    # An early check factor under 1 counts as a relaxation in the constraints, so the hold shift
    # that it gives is carried as extra hold uncertainty at the macros' clock pins instead.
    results = [
        ("late", "cell_delay", late_delay[0], ceil2(late_delay[0] * (1 + OCV)), max, 1 + floor),
        ("early", "cell_delay", early_delay[0], floor2(early_delay[0] * (1 - OCV)), min, 1 - floor),
        ("late", "cell_check", late_check[0], ceil2(late_check[0] * (1 + OCV)), max, 1 + floor),
        ("early", "cell_check", early_check[0], floor2(early_check[0] * (1 - OCV)), min, 1 - floor),
    ]
    hold_factor = min(results[3][3], results[3][5])
    hold_shift = ceil2(-macro_hold * (1 - hold_factor))
    print()
    for name, (ratio, (label, edge, load)) in (("late", late_delay), ("early", early_delay)):
        print(f"{name} delay set by {label}, {edge}, at {load * 1000:.1f} fF: {ratio:.3f}")
    print()
    print(f"{'derate':<20} {'ratio':>7} {'with OCV':>9} {'floor':>7} {'chosen':>7}")
    for side, kind, ratio, derived, pick, bound in results:
        chosen = round(pick(derived, bound), 2)
        print(f"{side + ' ' + kind:<20} {ratio:7.3f} {derived:9.2f} {bound:7.2f} {chosen:7.2f}")
    print(f"macro hold {macro_hold:.3f} ns at {hold_factor:.2f} is {macro_hold * hold_factor:.3f} ns, "
          f"later by {hold_shift:.2f} ns")
    print()
    for side, kind, ratio, derived, pick, bound in results[:3]:
        chosen = round(pick(derived, bound), 2)
        print(f"set_timing_derate -{side} -{kind} {chosen:.2f} [get_lib_cells */sky130_sram_*]")
    print(f"set_clock_uncertainty -hold {hold_uncertainty + hold_shift:.2f} [get_pins {MACRO_CLOCK_PINS}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
