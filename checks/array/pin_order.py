#!/usr/bin/env python3
"""Write the engine's pin order, as reStructuredText, from its LEF view."""

import argparse
import sys

from lef_pins import LefError, read_macro

EDGE_ORDER = ("west", "east", "north", "south")


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def edge_point(macro, pin, edge):
    """The centre of the pin's side on its edge, in database units."""
    low = min(shape.y1 if edge in ("west", "east") else shape.x1 for shape in pin.shapes)
    high = max(shape.y2 if edge in ("west", "east") else shape.x2 for shape in pin.shapes)
    middle = (low + high) / 2
    return {"west": (0, middle), "east": (macro.width, middle),
            "south": (middle, 0), "north": (middle, macro.height)}[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the engine's LEF view")
    parser.add_argument("--macro", default="dcn_engine")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"pin order: {error}")
        return 1

    um = macro.microns
    signals = []
    supplies = []
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            counts = {}
            for shape in pin.shapes:
                counts[shape.layer] = counts.get(shape.layer, 0) + 1
            for layer in sorted(counts, key=lambda name: (len(name), name)):
                supplies.append([f"``{pin.name}``", pin.use.lower(), layer, str(counts[layer])])
            continue
        edge = macro.edge(pin)
        if edge is None:
            print(f"pin order: pin {pin.name} does not lie on exactly one edge")
            return 1
        x, y = edge_point(macro, pin, edge)
        layers = ", ".join(sorted({shape.layer for shape in pin.shapes}))
        along = y if edge in ("west", "east") else x
        signals.append(((EDGE_ORDER.index(edge), along, pin.name),
                        [f"``{pin.name}``", pin.direction, edge, layers, f"{um(x):.3f}", f"{um(y):.3f}"]))
    signals.sort(key=lambda item: item[0])

    title = "Engine pin order"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "This file is generated from the engine's LEF view by ``checks/array/pin_order.py``, which",
        f"``make handoff`` runs. The engine ({macro.name}) is {um(macro.width):.3f} x {um(macro.height):.3f} um, "
        "and its origin is",
        "the south-west corner.",
        "", "Signal pins", "===========", "",
        "Each offset is the centre of the pin's side on its edge, in um from the origin. Rows are in",
        "edge order (west, east, north, south), and along each edge from south to north or from west",
        "to east.",
    ]
    lines += [""] + simple_table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"],
                                 [row for _, row in signals])
    lines += ["", "Supply pins", "===========", ""]
    lines += ["The supply pins have many shapes each, which are counted here by layer."]
    lines += [""] + simple_table(["Pin", "Use", "Layer", "Shapes"], supplies)

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    supply_pins = len({row[0] for row in supplies})
    print(f"pin order: {len(signals)} signal and {supply_pins} supply pins of {macro.name} into {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
