#!/usr/bin/env python3
import argparse
import re
import sys


def power_lines(path):
    lines = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"(sources\.(VDD|VSS)) = \[.*\]$", line.strip())
            if match:
                lines[match.group(1)] = line.strip()
    if sorted(lines) != ["sources.VDD", "sources.VSS"]:
        sys.exit(f"{path}: expected one sources.VDD and one sources.VSS line, found {sorted(lines)}")
    return lines


NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten", "eleven", "twelve"]


def except_lines(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^set eco_remove \{([^}]*)\}$", text, re.MULTILINE)
    if not match:
        match = re.search(r"^set eco_remove (\S+)$", text, re.MULTILINE)
    if not match:
        sys.exit(f"{path}: no eco_remove list")
    names = [name.strip("{}") for name in match.group(1).split()]
    if not names:
        sys.exit(f"{path}: the ECO removes no cell")
    count = NUMBERS[len(names)] if len(names) < len(NUMBERS) else str(len(names))
    note = f"# The {count} cells that formed the old class flop inputs, as the ECO's net search lists them."
    return note, "except = [" + ", ".join(f'"{name}"' for name in names) + "]"


# A note is the comment line that must stand right above its key's line.
def update(path, wanted, write, notes=None):
    notes = notes or {}
    with open(path) as source:
        old = source.read().split("\n")
    lines = []
    found = set()
    differences = []
    for line in old:
        for key, text in wanted.items():
            if line.startswith(key + " = "):
                found.add(key)
                if line != text:
                    differences.append(f"{path}: {key} differs from the build")
                    line = text
                if key in notes and (not lines or lines[-1] != notes[key]):
                    differences.append(f"{path}: the comment above {key} differs from the build")
                    if lines and lines[-1].startswith("#"):
                        lines.pop()
                    lines.append(notes[key])
        lines.append(line)
    for key in sorted(set(wanted) - found):
        differences.append(f"{path}: no {key} line")
    if write and len(found) == len(wanted):
        with open(path, "w") as target:
            target.write("\n".join(lines))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power sources written by the floorplan stage")
    parser.add_argument("--eco-delta", help="the ECO net search's cell changes")
    parser.add_argument("--base", required=True, help="the base revision's or a grade's configuration")
    parser.add_argument("--eco", help="the ECO revision's configuration")
    parser.add_argument("--write", action="store_true", help="rewrite the lines instead of comparing")
    arguments = parser.parse_args()

    power = power_lines(arguments.power)
    differences = update(arguments.base, power, arguments.write)
    if (arguments.eco is None) != (arguments.eco_delta is None):
        sys.exit("--eco and --eco-delta go together")
    if arguments.eco:
        note, line = except_lines(arguments.eco_delta)
        differences += update(arguments.eco, {**power, "except": line}, arguments.write, {"except": note})
    for difference in differences:
        print(difference)
    if arguments.write:
        missing = [text for text in differences if " no " in text]
        if missing:
            sys.exit(1)
        print("sign-off configurations written from the build")
    elif differences:
        print(f"SIGNOFF CONFIG FAIL: {len(differences)} lines differ from the build; run make signoff-config")
        sys.exit(1)
    else:
        print("sign-off configurations match the build")


if __name__ == "__main__":
    main()
