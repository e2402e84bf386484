#!/usr/bin/env python3

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Broken copies of the LEF abstract, on which check_lef.py must fail.")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", default="clk_pix")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines(keepends=True)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # A signal pin moved 1 um along the edge.
    moved = list(lines)
    inside = False
    for index, line in enumerate(moved):
        words = line.split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            moved[index] = re.sub(r"RECT.*", f"RECT  {x0 + 1:g} {y0:g} {x1 + 1:g} {y1:g} ;", line)
            break
    (out / "moved_pin.lef").write_text("".join(moved))

    # The supply layer obstructed over the die, as the abstract comes from the router.
    size = next(line.split() for line in lines if line.split()[:1] == ["SIZE"])
    blocked = list(lines)
    end = max(index for index, line in enumerate(blocked) if line.strip() == "END" and index > next(
        i for i, text in enumerate(blocked) if text.strip() == "OBS"))
    blocked[end:end] = [f"    LAYER {args.layer} ;\n", f"     RECT  0 0 {size[1]} {size[3]} ;\n"]
    (out / "obstructed_supply.lef").write_text("".join(blocked))

    # One full-width strap of the net stopping 10 um short of the east edge.
    short = list(lines)
    inside = False
    width = float(size[1])
    for index, line in enumerate(short):
        words = line.split()
        if words[:2] == ["PIN", args.net]:
            inside = True
        elif inside and words[:1] == ["RECT"] and float(words[1]) == 0 and float(words[3]) == width:
            short[index] = re.sub(r"RECT.*", f"RECT  0 {words[2]} {width - 10:g} {words[4]} ;", line)
            break
    (out / "short_strap.lef").write_text("".join(short))


if __name__ == "__main__":
    main()
