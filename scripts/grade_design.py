#!/usr/bin/env python3
"""Writes a speed grade's design file from the base revision's design.json.

The grade builds the base RTL, bench, cases, model and macros; only its pixel clock runs at
PERIOD ns, which sign-off's bench passes to every run. Usage:
    grade_design.py design.json PERIOD > build/GRADE/design.json
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade_design.py design.json PERIOD")
    base_path, period = sys.argv[1], float(sys.argv[2])
    with open(base_path) as handle:
        design = json.load(handle)
    pixel = [clock for clock in design["clocks"] if clock["port"] == "clk_pix"]
    if len(pixel) != 1 or design["clocks"][0] is not pixel[0]:
        sys.exit("grade_design.py: clk_pix must be the first clock, whose period the bench is given")
    pixel[0]["period_ns"] = period
    pixel[0]["target_ns"] = period
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
