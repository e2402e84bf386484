#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# LAYOUT

class Layout:
    def __init__(self, path):
        self.scale = 1000.0
        self.die = None
        self.pins = {}
        self.supply_wires = defaultdict(list)
        self.wired = defaultdict(lambda: [float("inf"), float("inf"), float("-inf"), float("-inf")])
        section = None
        entry = []
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) / self.scale for word in words if re.match(r"-?\d", word)]
                    self.die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    entry.extend(words)
                    if words[-1] == ";":
                        self.take(section, entry)
                        entry = []
        if self.die is None or not self.pins:
            raise ValueError(f"{path} has no die area or no pins")

    def take(self, section, words):
        if section == "PINS":
            self.take_pin(words)
        else:
            self.take_wiring(section, words)

    def take_pin(self, words):
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "special": "SPECIAL" in words, "shapes": set()}
        shapes = []
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                shapes = []
            elif word == "LAYER":
                numbers = coordinates(words, index + 2, 4)
                shapes.append((words[index + 1], numbers))
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = coordinates(words, index + 1, 2)
                turn = ORIENTATIONS[words[index + 5]]
                for layer, (x0, y0, x1, y1) in shapes:
                    ax, ay = turn(x0, y0)
                    bx, by = turn(x1, y1)
                    pin["shapes"].add((layer, self.box(x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        self.pins[name] = pin

    def take_wiring(self, section, words):
        net = words[1]
        layer = None
        width = 0.0
        points = []
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                self.finish(section, net, layer, width, points)
                layer = words[index + 1]
                width = float(words[index + 2]) if section == "SPECIALNETS" and re.match(r"\d", words[index + 2]) else 0.0
                points = []
            elif word in ("RECT", "VIRTUAL"):
                index = words.index(")", index) + 1
                continue
            elif word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                last = points[-1] if points else (0.0, 0.0)
                points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
                index += 3
            elif word == "+" and index + 1 < len(words) and words[index + 1] in ("USE", "SHAPE", "SOURCE", "WEIGHT"):
                index += 1
            index += 1
        self.finish(section, net, layer, width, points)

    def finish(self, section, net, layer, width, points):
        if not layer or not points:
            return
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        half = width / 2
        if section == "SPECIALNETS" and len(points) == 2:
            horizontal = ys[0] == ys[1]
            box = (min(xs) - (0 if horizontal else half), min(ys) - (half if horizontal else 0),
                   max(xs) + (0 if horizontal else half), max(ys) + (half if horizontal else 0))
            self.supply_wires[(net, layer)].append(self.box(*box))
        bounds = self.wired[layer]
        bounds[0] = min(bounds[0], (min(xs) - half) / self.scale)
        bounds[1] = min(bounds[1], (min(ys) - half) / self.scale)
        bounds[2] = max(bounds[2], (max(xs) + half) / self.scale)
        bounds[3] = max(bounds[3], (max(ys) + half) / self.scale)

    def box(self, x0, y0, x1, y1):
        return tuple(round(value / self.scale, 3) for value in (x0, y0, x1, y1))


def coordinates(words, start, count):
    found = []
    index = start
    while len(found) < count:
        if re.match(r"-?\d", words[index]):
            found.append(float(words[index]))
        index += 1
    return found


# ABSTRACT

class Abstract:
    def __init__(self, path, design):
        self.size = None
        self.pins = {}
        self.obstructions = defaultdict(list)
        macro = None
        pin = None
        layer = None
        in_obs = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != design:
                continue
            elif words[0] == "SIZE":
                self.size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                self.pins[words[1]] = pin
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "END" and len(words) == 1:
                in_obs = False
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in self.pins:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(round(float(value), 3) for value in words[1:5])
                if in_obs:
                    self.obstructions[layer].append(box)
                elif pin is not None:
                    pin["shapes"].add((layer, box))
        if self.size is None:
            raise ValueError(f"{path} has no macro {design}")


# CHECK

def covers(boxes, bounds, slack=0.01):
    if not boxes:
        return False
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return x0 <= bounds[0] + slack and y0 <= bounds[1] + slack and x1 >= bounds[2] - slack and y1 >= bounds[3] - slack


def main():
    parser = argparse.ArgumentParser(description="The LEF abstract against the routed layout's DEF.")
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--design", default="seg")
    parser.add_argument("--pin-layers", nargs="+", default=["met2", "met3"])
    parser.add_argument("--supply-layer", default="met5")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    layout = Layout(args.def_file)
    abstract = Abstract(args.lef, args.design)
    failures = []
    x0, y0, x1, y1 = layout.die

    if x0 != 0 or y0 != 0 or abs(abstract.size[0] - x1) > 0.001 or abs(abstract.size[1] - y1) > 0.001:
        failures.append(f"size {abstract.size[0]} x {abstract.size[1]} differs from the die {x1 - x0} x {y1 - y0}")

    # SIGNAL PINS
    signals = sorted(name for name, pin in layout.pins.items() if not pin["special"])
    for name in signals:
        pin = layout.pins[name]
        if name not in abstract.pins:
            failures.append(f"pin {name} is missing")
            continue
        shown = abstract.pins[name]
        if shown["direction"] != pin["direction"]:
            failures.append(f"pin {name} is {shown['direction']}, the layout has {pin['direction']}")
        if shown["shapes"] != pin["shapes"]:
            failures.append(f"pin {name} has {sorted(shown['shapes'])}, the layout has {sorted(pin['shapes'])}")
        stray = sorted({layer for layer, _ in pin["shapes"]} - set(args.pin_layers))
        if stray:
            failures.append(f"pin {name} is on {', '.join(stray)}, not on {' or '.join(args.pin_layers)}")
    extra = sorted(set(abstract.pins) - set(layout.pins))
    if extra:
        failures.append(f"pins that the layout lacks: {', '.join(extra)}")

    # SUPPLY PINS
    for net in args.supplies:
        if net not in abstract.pins:
            failures.append(f"supply pin {net} is missing")
            continue
        shown = abstract.pins[net]
        if shown["use"] not in ("POWER", "GROUND"):
            failures.append(f"supply pin {net} has USE {shown['use']}")
        layers = {layer for layer, _ in shown["shapes"]}
        if layers != {args.supply_layer}:
            failures.append(f"supply pin {net} is on {', '.join(sorted(layers)) or 'no layer'}, not on {args.supply_layer} alone")
        if net in layout.pins and shown["shapes"] != layout.pins[net]["shapes"]:
            failures.append(f"supply pin {net} differs from the layout's pin in "
                            f"{len(shown['shapes'] ^ layout.pins[net]['shapes'])} shapes")
        straps = [box for box in layout.supply_wires[(net, args.supply_layer)] if box[0] <= x0 and box[2] >= x1]
        if not straps:
            failures.append(f"the layout has no {args.supply_layer} strap of {net} across the die")
        boxes = [box for layer, box in shown["shapes"] if layer == args.supply_layer]
        for strap in straps:
            if strap not in boxes:
                failures.append(f"the {net} strap at y {strap[1]:.2f} to {strap[3]:.2f} is no pin from edge to edge")
        west = sum(1 for box in boxes if box[0] <= x0 and box[2] - box[0] > 0)
        east = sum(1 for box in boxes if box[2] >= x1)
        if west < len(straps) or east < len(straps):
            failures.append(f"{net} reaches the west edge {west} times and the east edge {east} times, "
                            f"for {len(straps)} straps")

    # OBSTRUCTIONS
    below = [layer for layer in layout.wired if layer != args.supply_layer]
    for layer in sorted(below):
        if not covers(abstract.obstructions.get(layer, []), layout.wired[layer]):
            failures.append(f"no obstruction on {layer} covers the layout's wiring there")
    if abstract.obstructions.get(args.supply_layer):
        failures.append(f"an obstruction on {args.supply_layer} covers the supply pins, which the chip grid "
                        f"joins at the edges")
    unknown = sorted(set(abstract.obstructions) - set(layout.wired) - {"nwell", "pwell", "li1"})
    if unknown:
        failures.append(f"obstructions on layers that the layout does not use: {', '.join(unknown)}")

    for failure in failures:
        print(f"FAIL {failure}")
    obs = ", ".join(layer for layer in abstract.obstructions)
    if failures:
        print(f"LEF FAIL: {len(failures)} faults in {args.lef}")
        return 1
    print(f"LEF PASS: {len(signals)} signal pins on {' and '.join(args.pin_layers)} at their places, "
          f"{' and '.join(args.supplies)} on {args.supply_layer} from edge to edge, obstructions on {obs}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"LEF FAIL: {error}")
        sys.exit(1)
