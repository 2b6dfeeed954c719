#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF, against the specification's bound.

With --macro, every placed instance of that macro adds the cells of its own DEF, so a hierarchy
is counted as its flat netlist would be."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"), ("other", "other"))


class Unreadable(Exception):
    pass


def components(def_file):
    try:
        text = Path(def_file).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read {def_file}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{def_file} has no complete COMPONENTS section")
    masters = re.findall(r"^\s*- \S+ (\S+)", section[2], re.M)
    if len(masters) != int(section[1]):
        raise Unreadable(f"{def_file} declares {section[1]} COMPONENTS and lists {len(masters)}")
    return Counter(masters)


def cell_counts(masters, macros):
    counts = Counter()
    for master, number in masters.items():
        if master in macros:
            for kind, cells in macros[master].items():
                counts[kind] += number * cells
        elif LEFT_OUT.match(master):
            continue
        else:
            match = FLAVOUR.search(master)
            counts[match[1] if match else "other"] += number
    return counts


def line(name, counts):
    figures = ", ".join(f"{label} {counts[kind]}" for kind, label in KINDS)
    return f"{name}: {figures}, total {sum(counts.values())}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--macro", nargs=3, action="append", default=[], metavar=("MASTER", "DEF", "COUNT"),
                        help="a macro, its own DEF and the number of its instances that def_file must place")
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        macros = {}
        for master, macro_def, _ in args.macro:
            macros[master] = cell_counts(components(macro_def), {})
            print(line(f"{master} ({macro_def})", macros[master]))
        masters = components(args.def_file)
    except Unreadable as error:
        print(f"VT SHARE FAIL: {error}")
        return 1

    for master, _, expected in args.macro:
        if masters[master] != int(expected):
            print(f"VT SHARE FAIL: {args.def_file} places {masters[master]} instances of {master}, not {expected}")
            return 1
    counts = cell_counts(masters, macros)
    if macros:
        top = Counter({master: number for master, number in masters.items() if master not in macros})
        print(line(f"top ({args.def_file})", cell_counts(top, {})))
        print(line("flat", counts))
    else:
        print(line(args.def_file, counts))
    total = sum(counts.values())
    if total == 0:
        print(f"VT SHARE FAIL: no cells in {args.def_file}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"SLVT share {share:.1f}% of {total} cells, at most {args.max_pct:g}%")
    if share > args.max_pct:
        print(f"VT SHARE FAIL: {args.def_file}, SLVT share {share:.1f}% is over {args.max_pct:g}%")
        return 1
    print(f"VT SHARE PASS: {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
