#!/usr/bin/env python3
"""Write a DEF that is BASE with the NETS entries of the listed nets taken from ROUTED."""
import argparse
import re
import sys


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[:start], text[start:end], text[end:]


def entries(nets_section):
    """Maps each net to its whole entry, from '- NAME' to the closing semicolon."""
    found = {}
    body = nets_section.split("\n", 2)[2] if nets_section.count("\n") > 1 else ""
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def components(text):
    """Maps each instance to its cell and placement."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);\s*$", text[start:end], re.S | re.M):
        placement = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        found[match.group(1)] = (match.group(2), placement.groups() if placement else None)
    return found


def special_nets(text):
    start = text.index("\nSPECIALNETS ")
    return text[start:text.index("\nEND SPECIALNETS", start)]


def compare(original, changed):
    """Counts the cells added, removed, resized and moved, and the nets whose entry differs."""
    before = components(original)
    after = components(changed)
    figures = {
        "cells_added": len(set(after) - set(before)),
        "cells_removed": len(set(before) - set(after)),
        "cells_resized": sum(1 for name in set(before) & set(after) if before[name][0] != after[name][0]),
        "cells_moved": sum(1 for name in set(before) & set(after) if before[name][1] != after[name][1]),
    }
    old_nets = entries(sections(original)[1])
    new_nets = entries(sections(changed)[1])
    figures["nets_rerouted"] = sum(1 for name in new_nets if old_nets.get(name) != new_nets[name])
    figures["special_nets_changed"] = int(special_nets(original) != special_nets(changed))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--original", help="the layout before the fix, whose cells and supply wiring must stay")
    args = parser.parse_args()

    base = open(args.base).read()
    routed = open(args.routed).read()
    names = open(args.nets).read().split()
    if not names:
        sys.exit(f"{args.nets}: no nets")

    head, nets, tail = sections(base)
    base_entries = entries(nets)
    routed_entries = entries(sections(routed)[1])
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"net {name} is missing from {args.base if name not in base_entries else args.routed}")
        if "+ ROUTED" not in routed_entries[name]:
            sys.exit(f"net {name} has no wiring in {args.routed}")
        if "+ ROUTED" in base_entries[name]:
            sys.exit(f"net {name} is already routed in {args.base}")
        nets = nets.replace(base_entries[name], routed_entries[name].rstrip("\n"), 1)
    spliced = head + nets + tail
    open(args.out, "w").write(spliced)
    print(f"spliced {len(names)} nets into {args.out}")
    if args.original:
        figures = compare(open(args.original).read(), spliced)
        print(", ".join(f"{key} {value}" for key, value in figures.items()))
        held = {key: value for key, value in figures.items() if key != "nets_rerouted" and value}
        if held:
            sys.exit(f"the fix changed what it must keep: {held}")


if __name__ == "__main__":
    main()
