#!/usr/bin/env python3
"""Clears the abstract's obstruction over the tile's pins on the pin layer.

The abstract writer merges the pins and the wires that leave them into one obstruction over
each row of pins, and the engine's router then finds no access to them. Within a row the
pins stand one track apart, so the only metal of the pin layer there, up to the band's
height, is the pins and the wires of their own nets. The script proves that on the routed
DEF, then cuts each pin's span out of every obstruction of that layer below the band's top.
The gaps between the pins stay obstructed, so that no wire of the engine runs in them.
"""

import argparse
import re
import sys


def fail(message):
    print(f"PIN BAND FAIL: {message}")
    sys.exit(1)


def pin_rows(lef, layer, gap):
    """Spans (x0, x1) of pins on the layer that stand no more than gap apart, in um."""
    shapes = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.S | re.M):
        body = match.group(2)
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        for port_layer, x0, y0, x1, y1 in re.findall(
                r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body):
            if port_layer == layer:
                shapes.append((float(x0), float(x1), match.group(1)))
    if not shapes:
        fail(f"no signal pins on {layer}")
    shapes.sort()
    rows = [[shapes[0][0], shapes[0][1], [shapes[0][2]]]]
    for x0, x1, name in shapes[1:]:
        if x0 - rows[-1][1] <= gap:
            rows[-1][1] = max(rows[-1][1], x1)
            rows[-1][2].append(name)
        else:
            rows.append([x0, x1, [name]])
    return rows


def pin_spans(lef, layer):
    """(x0, x1) of each signal pin's shape on the layer, in um."""
    spans = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", lef, re.S | re.M):
        body = match.group(2)
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        for port_layer, x0, _, x1, _ in re.findall(
                r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body):
            if port_layer == layer:
                spans.append((float(x0), float(x1)))
    return spans


def band_wires(def_text, layer, top_dbu):
    """(net, x0, x1) of every routed segment of the layer that reaches below top_dbu."""
    nets = def_text[def_text.index("\nNETS "):def_text.index("\nEND NETS")]
    wires = []
    for block in nets.split("\n    - ")[1:]:
        net = block.split()[0]
        for segment in re.finditer(rf"(?:ROUTED|NEW) {layer} (?:\d+ )?(?:\+ \S+ )*((?:\( [^)]* \) ?)+)", block):
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment.group(1))
            xs, ys = [], []
            last = None
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                xs.append(x)
                ys.append(y)
                last = (x, y)
            if ys and min(ys) < top_dbu:
                wires.append((net, min(xs), max(xs)))
    return wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--band", type=float, default=0.2, help="band height in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = open(args.lef).read()
    design = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", design)
    if not units or "\nNETS " not in design:
        fail(f"{args.def_file} has no units or no nets")
    dbu = int(units.group(1))
    rows = pin_rows(lef, args.layer, 0.1)
    pins = pin_spans(lef, args.layer)

    # every wire of the layer in the band within a row belongs to one of the row's pins
    port_nets = set()
    for block in design[design.index("\nPINS "):design.index("\nEND PINS")].split("\n    - ")[1:]:
        fields = block.split()
        net = fields[fields.index("NET") + 1] if "NET" in fields else fields[0]
        port_nets.add(net)
    others = []
    for net, x0, x1 in band_wires(design, args.layer, round(args.band * dbu)):
        for row_x0, row_x1, _ in rows:
            if x1 >= row_x0 * dbu and x0 <= row_x1 * dbu and net not in port_nets:
                others.append(net)
    if others:
        fail(f"{len(others)} wires of other nets lie in the pin band on {args.layer}, such as {others[0]}")

    # cut the rows' spans out of the layer's obstructions below the band's top
    start = lef.index("  OBS")
    end = lef.index("  END", start)
    lines = []
    layer = None
    cut = 0
    for line in lef[start:end].split("\n"):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"(\s*)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if not rect or layer != args.layer or float(rect.group(3)) >= args.band:
            lines.append(line)
            continue
        indent = rect.group(1)
        x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
        pieces = [(x0, x1)]
        for pin_x0, pin_x1 in pins:
            pieces = [part for left, right in pieces for part in
                      ((left, min(right, pin_x0)), (max(left, pin_x1), right)) if part[1] > part[0]]
        for left, right in pieces:
            lines.append(f"{indent}RECT  {left:g} {y0:g} {right:g} {y1:g} ;")
        if y1 > args.band:
            lines.append(f"{indent}RECT  {x0:g} {args.band:g} {x1:g} {y1:g} ;")
        cut += 1
    open(args.out, "w").write(lef[:start] + "\n".join(lines) + lef[end:])
    print(f"pin band: {len(pins)} pins in {len(rows)} rows on {args.layer}, {cut} obstructions cut below {args.band} um")


if __name__ == "__main__":
    main()
