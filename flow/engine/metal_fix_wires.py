#!/usr/bin/env python3
"""Moves the wiring of the metal fix's nets out of the routing session's DEF, and compares
the final DEF with the base layout."""
import argparse
import re
import sys


def section(text, name):
    start = text.index(f"\n{name} ")
    return text[start:text.index(f"\nEND {name}", start)]


def entries(text, name):
    """Maps each item of a DEF section to its whole entry, from '- NAME' to its semicolon."""
    body = section(text, name).split("\n", 2)[-1]
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", body, re.S | re.M)}


def wiring(entry, name):
    """Yields the encoder's steps for one net: path, point, via and rect lines."""
    start = entry.find("+ ROUTED")
    if start < 0:
        sys.exit(f"net {name} has no wiring")
    text = entry[start + len("+ ROUTED"):].rstrip().rstrip(";")
    tokens = re.findall(r"\(|\)|[^\s()]+", text)
    position = 0
    previous = None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def bracket():
        values = []
        if take() != "(":
            sys.exit(f"net {name}: expected ( at token {position}")
        while (token := take()) != ")":
            values.append(token)
        return values

    while position < len(tokens):
        token = take()
        if token == "NEW":
            continue
        yield f"path {token}"
        previous = None
        while position < len(tokens) and tokens[position] != "NEW":
            token = tokens[position]
            if token == "(":
                values = bracket()
                if len(values) not in (2, 3):
                    sys.exit(f"net {name}: a point of {len(values)} values")
                x = previous[0] if values[0] == "*" else values[0]
                y = previous[1] if values[1] == "*" else values[1]
                previous = (x, y)
                yield " ".join(["point", x, y] + values[2:])
            elif token == "RECT":
                take()
                yield " ".join(["rect"] + bracket())
            elif re.fullmatch(r"[A-Za-z]\w*", token) and token not in ("MASK", "TAPER", "STYLE", "VIRTUAL"):
                take()
                yield f"via {token}"
            else:
                sys.exit(f"net {name}: the wiring statement {token} is not read here")


def components(text):
    """Maps each instance to its cell and placement."""
    found = {}
    for name, entry in entries(text, "COMPONENTS").items():
        cell = entry.split()[2]
        placement = re.search(r"\+ (PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        found[name] = (cell, placement.groups() if placement else None)
    return found


def compare(original, changed):
    """Counts the cells added, removed, resized and moved, and the nets whose entry differs."""
    before = components(original)
    after = components(changed)
    kept = set(before) & set(after)
    figures = {
        "cells_added": len(set(after) - set(before)),
        "cells_removed": len(set(before) - set(after)),
        "cells_resized": sum(1 for name in kept if before[name][0] != after[name][0]),
        "cells_moved": sum(1 for name in kept if before[name][1] != after[name][1]),
    }
    old_nets = entries(original, "NETS")
    new_nets = entries(changed, "NETS")
    figures["nets_rerouted"] = sum(1 for name in new_nets if old_nets.get(name) != new_nets[name])
    for name in ("PINS", "SPECIALNETS"):
        figures[f"{name.lower()}_changed"] = int(section(original, name) != section(changed, name))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wires = commands.add_parser("wires", help="the listed nets' wiring as encoder steps")
    wires.add_argument("routed")
    wires.add_argument("nets")
    wires.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="what the fix changed against the base layout")
    check.add_argument("original")
    check.add_argument("changed")
    args = parser.parse_args()

    if args.command == "wires":
        names = open(args.nets).read().split()
        if not names:
            sys.exit(f"{args.nets}: no nets")
        routed = entries(open(args.routed).read(), "NETS")
        lines = []
        for name in names:
            if name not in routed:
                sys.exit(f"net {name} is missing from {args.routed}")
            lines.append(f"net {name}")
            lines.extend(wiring(routed[name], name))
        open(args.out, "w").write("\n".join(lines) + "\n")
        print(f"wiring of {len(names)} nets, {len(lines) - len(names)} steps, in {args.out}")
        return

    figures = compare(open(args.original).read(), open(args.changed).read())
    print(", ".join(f"{key} {value}" for key, value in figures.items()))
    held = {key: value for key, value in figures.items() if key != "nets_rerouted" and value}
    if held:
        sys.exit(f"the fix changed what it must keep: {held}")


if __name__ == "__main__":
    main()
