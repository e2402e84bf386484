#!/usr/bin/env python3

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The reset value of one register becomes its own value, so the register keeps whatever it
# held at power-up and the rest of the design is unchanged.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", type=Path)
    parser.add_argument("--file", default="rtl/seg_tag_out.sv")
    parser.add_argument("--register", default="level")
    args = parser.parse_args()

    if args.target.exists():
        shutil.rmtree(args.target)
    shutil.copytree(ROOT / "rtl", args.target / "rtl")
    path = args.target / args.file
    text = path.read_text()
    reset = re.compile(rf"^(\s*){re.escape(args.register)} <= ('0|\d+'[bdh][0-9a-fA-F_]+);$", re.M)
    found = reset.findall(text)
    if len(found) != 1:
        sys.exit(f"{args.file}: {len(found)} constant assignments to {args.register}, not one")
    path.write_text(reset.sub(rf"\1{args.register} <= {args.register};", text))
    print(f"{path}: reset of {args.register} removed")


if __name__ == "__main__":
    main()
