#!/usr/bin/env python3
"""Pins of a block's LEF view, and a copy with one pin moved (for the abutment check's fault)."""

import argparse
import sys
from dataclasses import dataclass, field

EDGES = ("west", "north", "east", "south")

# statements that a pin or a port may hold and that carry no geometry
PIN_STATEMENTS = ("TAPERRULE", "SHAPE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "ANTENNA")


class LefError(Exception):
    pass


@dataclass
class Shape:
    layer: str
    x1: int
    y1: int
    x2: int
    y2: int


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Macro:
    name: str
    units: int
    width: int = 0
    height: int = 0
    pins: dict = field(default_factory=dict)

    def microns(self, value):
        return value / self.units

    def edges(self, shape):
        """The edges of the outline that a shape touches."""
        touched = []
        if shape.x1 == 0:
            touched.append("west")
        if shape.y2 == self.height:
            touched.append("north")
        if shape.x2 == self.width:
            touched.append("east")
        if shape.y1 == 0:
            touched.append("south")
        return touched

    def edge(self, pin):
        """The one edge that every shape of a pin touches, or None."""
        common = None
        for shape in pin.shapes:
            touched = set(self.edges(shape))
            common = touched if common is None else common & touched
        if not common or len(common) != 1:
            return None
        return common.pop()


def statements(path):
    """(line number, words) of each statement, with comments removed and the semicolon dropped."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words:
            yield number, words


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise LefError(f"{path}:{line}: cannot read the number {text}") from None


def read_macro(path, name=None):
    """The first macro of the file, or the one named, with its outline and pin shapes in database units."""
    try:
        return parse_macro(path, name)
    except IndexError:
        raise LefError(f"{path}: a statement ends too early") from None


def parse_macro(path, name):
    units = 1000
    macro = None
    pin = None
    layer = None
    skipping = None
    done = False
    for line, words in statements(path):
        keyword = words[0]
        if done:
            break
        if skipping:
            if keyword == "END" and words[1:] == [skipping]:
                skipping = None
            elif keyword == "END" and skipping == "OBS" and len(words) == 1:
                skipping = None
            continue
        if macro is None:
            # property definitions name object types, MACRO among them
            if keyword == "PROPERTYDEFINITIONS":
                skipping = "PROPERTYDEFINITIONS"
            elif keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = int(number(words[2], path, line))
            elif keyword == "MACRO" and (name is None or words[1] == name):
                macro = Macro(words[1], units)
            elif keyword == "MACRO":
                skipping = words[1]
            continue

        scale = macro.units
        if pin is None:
            if keyword == "SIZE":
                macro.width = round(number(words[1], path, line) * scale)
                macro.height = round(number(words[3], path, line) * scale)
            elif keyword == "ORIGIN" and any(number(value, path, line) for value in words[1:3]):
                raise LefError(f"{path}:{line}: a macro origin other than 0 0 is not supported")
            elif keyword == "PIN":
                pin = Pin(words[1])
                layer = None
            elif keyword == "OBS":
                skipping = "OBS"
            elif keyword == "END" and words[1:] == [macro.name]:
                done = True
            continue

        if keyword == "DIRECTION":
            pin.direction = words[1].lower()
        elif keyword == "USE":
            pin.use = words[1]
        elif keyword == "PORT":
            layer = None
        elif keyword == "CLASS":
            continue
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            corners = words[3:] if words[1] == "MASK" else words[1:]
            values = [number(value, path, line) for value in corners]
            if len(values) != 4 or layer is None:
                raise LefError(f"{path}:{line}: cannot read the rectangle of pin {pin.name}")
            x1, y1, x2, y2 = (round(value * scale) for value in values)
            pin.shapes.append(Shape(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif keyword == "END" and len(words) == 1:
            layer = None
        elif keyword == "END" and words[1:] == [pin.name]:
            macro.pins[pin.name] = pin
            pin = None
        elif keyword.startswith(PIN_STATEMENTS):
            continue
        else:
            raise LefError(f"{path}:{line}: cannot read '{' '.join(words)}' in pin {pin.name}")

    if macro is None:
        raise LefError(f"{path}: no macro {name or ''}".rstrip())
    if not done:
        raise LefError(f"{path}: macro {macro.name} has no END")
    if not macro.width or not macro.height:
        raise LefError(f"{path}: macro {macro.name} has no SIZE")
    return macro


def layer_pitch(path, layer):
    """The routing pitch of a layer in the technology LEF, in microns."""
    inside = False
    for line, words in statements(path):
        if words[0] == "LAYER" and len(words) == 2:
            inside = words[1] == layer
        elif inside and words[0] == "PITCH":
            return number(words[1], path, line)
        elif inside and words[0] == "END":
            inside = False
    raise LefError(f"{path}: no pitch for layer {layer}")


def move_pin(source, target, pin_name, distance):
    """Copy a LEF with every rectangle of one pin moved along its edge by distance microns."""
    macro = read_macro(source)
    pin = macro.pins.get(pin_name)
    if pin is None:
        raise LefError(f"{source}: no pin {pin_name}")
    edge = macro.edge(pin)
    if edge is None:
        raise LefError(f"{source}: pin {pin_name} is not on one edge")
    along = (1, 3) if edge in ("west", "east") else (0, 2)

    moved = 0
    inside = False
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", pin_name]:
                inside = True
            elif words[:2] == ["END", pin_name]:
                inside = False
            elif inside and words[:1] == ["RECT"]:
                values = [float(value) for value in words[1:5]]
                for index in along:
                    values[index] += distance
                indent = line[:len(line) - len(line.lstrip())]
                line = indent + "RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) + " ;\n"
                moved += 1
            lines.append(line)
    with open(target, "w") as handle:
        handle.writelines(lines)
    return edge, moved


def shift_to_edge(source, target, pin_name, layer, distance):
    """Copy a LEF with the pin's shape nearest the east edge on one layer moved to end
    distance microns from that edge."""
    macro = read_macro(source)
    pin = macro.pins.get(pin_name)
    shapes = [shape for shape in pin.shapes if shape.layer == layer] if pin else []
    if not shapes:
        raise LefError(f"{source}: no shape of pin {pin_name} on {layer}")
    outer = max(shapes, key=lambda shape: shape.x2)
    shift = macro.microns(macro.width - outer.x2) - distance

    inside = False
    current = None
    moved = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:2] == ["PIN", pin_name]:
                inside = True
            elif words[:2] == ["END", pin_name]:
                inside = False
            elif inside and words[:1] == ["LAYER"]:
                current = words[1]
            elif inside and current == layer and words[:1] == ["RECT"] and \
                    round(float(words[3]) * macro.units) == outer.x2 and round(float(words[2]) * macro.units) == outer.y1:
                values = [float(value) for value in words[1:5]]
                values[0] += shift
                values[2] += shift
                indent = line[:len(line) - len(line.lstrip())]
                line = indent + "RECT " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in values) + " ;\n"
                moved += 1
            lines.append(line)
    if moved != 1:
        raise LefError(f"{source}: found {moved} rectangles to move for pin {pin_name}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    return shift


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    move = commands.add_parser("move", help="copy a LEF with one pin moved along its edge by whole tracks")
    move.add_argument("lef")
    move.add_argument("copy")
    move.add_argument("--pin", required=True)
    move.add_argument("--tracks", type=int, default=1)
    move.add_argument("--tech", required=True, help="technology LEF with the layer pitches")
    edge = commands.add_parser("edge", help="copy a LEF with a pin's outer shape on a layer moved near the east edge")
    edge.add_argument("lef")
    edge.add_argument("copy")
    edge.add_argument("--pin", required=True)
    edge.add_argument("--layer", required=True)
    edge.add_argument("--distance", type=float, required=True, help="microns from the east edge")
    arguments = parser.parse_args()

    if arguments.command == "edge":
        try:
            shift = shift_to_edge(arguments.lef, arguments.copy, arguments.pin, arguments.layer, arguments.distance)
        except LefError as error:
            print(f"lef pins: {error}")
            return 1
        print(f"moved the outer {arguments.layer} shape of {arguments.pin} by {shift:.3f} um, to "
              f"{arguments.distance:.3f} um from the east edge, into {arguments.copy}")
        return 0

    try:
        macro = read_macro(arguments.lef)
        pin = macro.pins.get(arguments.pin)
        if pin is None or not pin.shapes:
            raise LefError(f"{arguments.lef}: no pin {arguments.pin} with a shape")
        pitch = layer_pitch(arguments.tech, pin.shapes[0].layer)
        distance = arguments.tracks * pitch
        edge, moved = move_pin(arguments.lef, arguments.copy, arguments.pin, distance)
    except LefError as error:
        print(f"lef pins: {error}")
        return 1
    print(f"moved {arguments.pin} on the {edge} edge by {arguments.tracks} track of {pin.shapes[0].layer} "
          f"({distance:.3f} um), {moved} rectangle(s), into {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
