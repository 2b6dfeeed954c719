#!/usr/bin/env python3
"""Fault for the floorplan check: move the one cell on a pin's net by a distance in y."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("pin")
    parser.add_argument("--um", type=float, default=50.0)
    args = parser.parse_args()
    text = Path(args.def_in).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    cell = None
    for block in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        terms = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        if ("PIN", args.pin) in terms:
            cells = [owner for owner, _ in terms if owner != "PIN"]
            cell = cells[0] if cells else None
            break
    if cell is None:
        print(f"no cell on the net of pin {args.pin}")
        return 1
    pattern = re.compile(rf"^(\s*- {re.escape(cell)} \S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) )(-?\d+)( \))", re.M)
    moved, count = pattern.subn(lambda m: f"{m[1]}{int(m[3]) + round(args.um * units)}{m[4]}", text, count=1)
    if not count:
        print(f"cell {cell} has no placement to move")
        return 1
    Path(args.def_out).write_text(moved)
    print(f"moved {cell} on pin {args.pin} by {args.um} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
