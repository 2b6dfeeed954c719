#!/usr/bin/env python3
"""Moves the wiring of the metal fix's nets out of the routing session's DEF, keeps their
wiring on the frozen layers, and compares the final DEF with the base layout."""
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


def metal(layer):
    """The metal level of a routing layer name, M1 to M9."""
    match = re.fullmatch(r"M(\d)", layer)
    if not match:
        sys.exit(f"layer {layer} is not a metal layer")
    return int(match.group(1))


def via_layers(name, vias):
    """Bottom and top metal of a via, from its name or the DEF's VIAS section."""
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return int(match.group(1)), int(match.group(2))
    if name in vias:
        return vias[name]
    sys.exit(f"via {name} is neither a technology via nor one of the DEF's")


def def_vias(text):
    found = {}
    if "\nVIAS " not in text:
        return found
    for name, entry in entries(text, "VIAS").items():
        layers = re.search(r"\+ LAYERS (M\d) \S+ (M\d)", entry)
        if layers:
            found[name] = (metal(layers.group(1)), metal(layers.group(2)))
    return found


def primitives(entry, name, vias):
    """The wiring of a net as wires (layer, two points), vias (bottom, top, point, name) and
    patches (layer, point), each with the steps that replay it."""
    found = []
    layer = None
    last = None
    for step in wiring(entry, name):
        words = step.split()
        if words[0] == "path":
            layer = metal(words[1])
            last = None
        elif words[0] == "point":
            point = (int(words[1]), int(words[2]))
            if last is not None:
                found.append(("wire", layer, (last, point), [f"path M{layer}", f"point {' '.join(last_words)}",
                                                             " ".join(words)]))
            last, last_words = point, words[1:]
        elif words[0] == "via":
            bottom, top = via_layers(words[1], vias)
            if layer not in (bottom, top) or last is None:
                sys.exit(f"net {name}: via {words[1]} off its path")
            found.append(("via", (bottom, top), last, [f"path M{layer}", f"point {' '.join(last_words)}", step]))
            layer = top if layer == bottom else bottom
        elif words[0] == "rect":
            found.append(("rect", layer, last, [f"path M{layer}", f"point {' '.join(last_words)}", step]))
    return found


def on_wire(point, wire):
    (x1, y1), (x2, y2) = wire
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def touches(one, other):
    """Two primitives share metal: a common layer and a common point."""
    def layers(item):
        return set(item[1]) if item[0] == "via" else {item[1]}

    def points(item):
        return list(item[2]) if item[0] == "wire" else [item[2]]

    if not layers(one) & layers(other):
        return False
    for first, second in ((one, other), (other, one)):
        for point in points(first):
            if second[0] == "wire" and on_wire(point, second[2]) or point in points(second):
                return True
    return False


def groups(items):
    """Items joined by shared metal, as lists."""
    found = []
    left = list(items)
    while left:
        group = [left.pop()]
        grown = True
        while grown:
            grown = False
            for item in list(left):
                if any(touches(item, member) for member in group):
                    group.append(item)
                    left.remove(item)
                    grown = True
        found.append(group)
    return found


def read_lef_pins(paths):
    """{cell: (width, height, {pin: [(layer, rect)]})} in database units of 1000 a micron."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                shapes = []
                layer = None
                for line in pin.group(2).split("\n"):
                    found = re.match(r"\s*LAYER\s+(\S+)", line)
                    if found:
                        layer = found.group(1)
                    found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
                    if found and layer:
                        shapes.append((layer, [round(float(value) * 1000) for value in found.groups()]))
                pins[pin.group(1)] = shapes
            cells[macro.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000), pins)
    return cells


def placed(rect, origin, orient, width, height):
    x1, y1, x2, y2 = rect
    ox, oy = origin
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    else:
        sys.exit(f"orientation {orient} is not read here")
    return box[0] + ox, box[1] + oy, box[2] + ox, box[3] + oy


def stacks(base_text, fixed_text, names, cells, frozen):
    """The wiring of each touched net on the frozen layers (wires from M{frozen} up, vias from
    the cut above M{frozen - 1}) in connected stacks, with the points where each lands on
    M{frozen - 1}. A stack that reaches a macro pin follows the pin to its net after the fix,
    and any other stays with its own net."""
    vias = def_vias(base_text)
    nets = entries(base_text, "NETS")
    placed_cells = components(base_text)
    fixed_nets = entries(fixed_text, "NETS")
    pin_net = {}
    for net, entry in fixed_nets.items():
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]):
            pin_net[(instance, pin)] = net
    lines = []
    for name in names:
        if name not in nets or "+ ROUTED" not in nets[name]:
            continue
        items = primitives(nets[name], name, vias)
        kept = [item for item in items if (item[0] == "via" and item[1][0] >= frozen - 1)
                or (item[0] != "via" and item[1] >= frozen)]
        if not kept:
            continue
        pins = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", nets[name].split("+")[0]):
            cell, place = placed_cells.get(instance, (None, None))
            if cell in cells:
                width, height, shapes = cells[cell]
                origin = (int(place[1]), int(place[2]))
                pins.append((instance, pin, [(metal(layer), placed(rect, origin, place[3], width, height))
                                             for layer, rect in shapes[pin]]))
        for group in groups(kept):
            landings = [item for item in group if item[0] == "via" and item[1][0] == frozen - 1]
            owners = []
            for instance, pin, shapes in pins:
                for layer, (x1, y1, x2, y2) in shapes:
                    for item in group:
                        points = list(item[2]) if item[0] == "wire" else [item[2]]
                        layers = set(item[1]) if item[0] == "via" else {item[1]}
                        if layer in layers and any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points):
                            owners.append((instance, pin))
            owners = sorted(set(owners))
            if not landings or len(owners) > 1:
                sys.exit(f"net {name}: wiring on the frozen layers with {len(landings)} landings and "
                         f"{len(owners)} macro pins, which no single pin or net can keep")
            if owners:
                instance, pin = owners[0]
                if (instance, pin) not in pin_net:
                    sys.exit(f"{instance}/{pin} is on no net after the fix")
                lines.append(f"stack {pin_net[(instance, pin)]} {instance} {pin}")
            else:
                if name not in fixed_nets:
                    sys.exit(f"net {name} keeps wiring on the frozen layers but is gone after the fix")
                lines.append(f"stack {name} - -")
            for landing in landings:
                (x, y), via = landing[2], landing[3][-1].split()[1]
                lines.append(f"landing {x} {y} M{frozen - 1} {via}")
            for item in group:
                lines.extend(item[3])
            lines.append("end")
    return lines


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
    wires.add_argument("--stacks", help="stacks to add to the wiring of the nets that own them")
    stack = commands.add_parser("stacks", help="the touched nets' wiring on the frozen layers, by the pin it serves")
    stack.add_argument("base")
    stack.add_argument("fixed", help="the DEF with the fix's connections")
    stack.add_argument("nets")
    stack.add_argument("--lef", action="append", required=True, help="LEF of the macros whose pins the stacks reach")
    stack.add_argument("--frozen", type=int, default=4, help="the lowest metal that the fix must keep")
    stack.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="what the fix changed against the base layout")
    check.add_argument("original")
    check.add_argument("changed")
    args = parser.parse_args()

    if args.command == "stacks":
        names = open(args.nets).read().split()
        lines = stacks(open(args.base).read(), open(args.fixed).read(), names, read_lef_pins(args.lef), args.frozen)
        open(args.out, "w").write("\n".join(lines) + "\n" if lines else "")
        print(f"{sum(1 for line in lines if line.startswith('stack '))} stacks on the frozen layers, in {args.out}")
        return

    if args.command == "wires":
        names = open(args.nets).read().split()
        if not names:
            sys.exit(f"{args.nets}: no nets")
        routed = entries(open(args.routed).read(), "NETS")
        kept = {}
        if args.stacks:
            owner = None
            for line in open(args.stacks).read().splitlines():
                if line.startswith("stack "):
                    owner = line.split()[1]
                    kept.setdefault(owner, [])
                elif line == "end":
                    owner = None
                elif line.startswith("landing "):
                    continue
                elif owner is None:
                    sys.exit(f"{args.stacks}: a step outside a stack: {line}")
                else:
                    kept[owner].append(line)
        lines = []
        for name in names:
            if name not in routed:
                sys.exit(f"net {name} is missing from {args.routed}")
            lines.append(f"net {name}")
            lines.extend(wiring(routed[name], name))
            lines.extend(kept.pop(name, []))
        if kept:
            sys.exit(f"stacks of nets that the fix did not route: {sorted(kept)}")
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
