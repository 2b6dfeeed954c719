#!/usr/bin/env python3
"""Pin check of two engines abutted west to east, from the engine's LEF view."""

import argparse
import sys

from lef_pins import LefError, read_macro


def chain_pairs():
    """(east-edge pin, west-edge twin) of each chain net between two abutted engines."""
    for bit in range(72):
        yield f"chain_out_data[{bit}]", f"chain_in_data[{bit}]"
    yield "chain_hold_in", "chain_hold_out"


def edge_shapes(macro, pin, edge):
    """(layer, offset, width, depth) of each shape of the pin, or None where a shape is off the edge."""
    found = []
    for shape in pin.shapes:
        if edge not in macro.edges(shape):
            return None
        if edge in ("west", "east"):
            found.append((shape.layer, shape.y1 + shape.y2, shape.y2 - shape.y1, shape.x2 - shape.x1))
        else:
            found.append((shape.layer, shape.x1 + shape.x2, shape.x2 - shape.x1, shape.y2 - shape.y1))
    return sorted(found)


def differences(macro, east_name, west_name):
    east = macro.pins.get(east_name)
    west = macro.pins.get(west_name)
    missing = [name for name, pin in ((east_name, east), (west_name, west)) if pin is None or not pin.shapes]
    if missing:
        return [f"no pin shape for {' and '.join(missing)}"]

    found = []
    if {east.direction, west.direction} != {"input", "output"}:
        found.append(f"directions {east.direction} / {west.direction}")
    east_shapes = edge_shapes(macro, east, "east")
    west_shapes = edge_shapes(macro, west, "west")
    if east_shapes is None:
        found.append(f"{east_name} is not on the east edge")
    if west_shapes is None:
        found.append(f"{west_name} is not on the west edge")
    if east_shapes is None or west_shapes is None:
        return found
    if len(east_shapes) != len(west_shapes):
        return found + [f"{len(east_shapes)} / {len(west_shapes)} shapes"]

    um = macro.microns
    for (east_layer, east_offset, east_width, east_depth), (west_layer, west_offset, west_width, west_depth) \
            in zip(east_shapes, west_shapes):
        if east_layer != west_layer:
            found.append(f"layer {east_layer} / {west_layer}")
        if east_offset != west_offset:
            found.append(f"offset {um(east_offset / 2):.3f} / {um(west_offset / 2):.3f} um")
        if east_width != west_width:
            found.append(f"width {um(east_width):.3f} / {um(west_width):.3f} um")
        if east_depth != west_depth:
            found.append(f"depth {um(east_depth):.3f} / {um(west_depth):.3f} um")
    return found


# The kit's deck asks for up to 1.0 um between edges of wide metal (M9.S.8), so a shape that
# does not meet a twin of its own net at the opposite edge keeps half of that from the west
# and east edges, where the neighbor's shapes lie.
EDGE_CLEARANCE_UM = 0.5


def edge_faults(macro, skipped):
    """Pin shapes that come nearer the west or east edge than the clearance, or touch one
    without a twin of the same pin and layer at the same height on the other."""
    limit = round(EDGE_CLEARANCE_UM * macro.units)
    faults = []
    for pin in macro.pins.values():
        if pin.name in skipped:
            continue
        for shape in pin.shapes:
            for edge, gap in (("west", shape.x1), ("east", macro.width - shape.x2)):
                if gap == 0:
                    other = "east" if edge == "west" else "west"
                    if not any(twin.layer == shape.layer and (twin.y1, twin.y2) == (shape.y1, shape.y2)
                               and other in macro.edges(twin) for twin in pin.shapes):
                        faults.append(f"{pin.name} on {shape.layer} meets the {edge} edge with no twin "
                                      f"on the {other} edge")
                elif gap < limit:
                    faults.append(f"{pin.name} on {shape.layer} lies {macro.microns(gap):.3f} um from the "
                                  f"{edge} edge")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the engine's LEF view")
    parser.add_argument("--macro", default="dcn_engine")
    arguments = parser.parse_args()

    try:
        macro = read_macro(arguments.lef, arguments.macro)
    except LefError as error:
        print(f"abutment: {error}")
        print("FAIL abutment: the LEF view cannot be read")
        return 1

    # the east engine's origin is the west engine's width, so an east-edge pin meets the
    # twin that has the same shape at the same offset on the west edge
    print(f"{macro.name}: {macro.microns(macro.width):.3f} x {macro.microns(macro.height):.3f} um, "
          f"the engines meet at x = {macro.microns(macro.width):.3f} um")
    pairs = list(chain_pairs())
    mismatches = 0
    for east_name, west_name in pairs:
        found = differences(macro, east_name, west_name)
        if found:
            mismatches += 1
            print(f"mismatch {east_name} / {west_name}: {', '.join(found)}")
    print(f"pin mismatches: {mismatches} of {len(pairs)} pairs")

    faults = edge_faults(macro, {name for pair in pairs for name in pair})
    for fault in faults:
        print(f"edge clearance: {fault}")
    print(f"edge clearance faults: {len(faults)}")
    return 1 if mismatches or faults else 0


if __name__ == "__main__":
    sys.exit(main())
