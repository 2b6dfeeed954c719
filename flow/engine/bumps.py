#!/usr/bin/env python3
# Supply feed points for sign-off's static drop: a 40 um array of 16 um bumps
# centred on the die, VDD and VSS alternating along rows and columns, with four
# points along each M9 strap of the bump's supply that lies under it.
import argparse
import re
import sys

BUMP_PITCH = 40.0
BUMP_SIZE = 16.0
POINTS_PER_BUMP = 4
BEGIN = "# supply feed points, written by flow/engine/bumps.py from the layout; do not edit by hand"
END = "# end of supply feed points"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for width, x1, y1, x2, y2 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            straps.setdefault(net, set()).add((int(x1) / units, int(width) / units,
                                               min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return die, straps


def feed_points(die, straps):
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    reach_x = int((die[2] - die[0] - BUMP_SIZE) / 2 // BUMP_PITCH)
    reach_y = int((die[3] - die[1] - BUMP_SIZE) / 2 // BUMP_PITCH)
    step = BUMP_SIZE / POINTS_PER_BUMP
    offsets = [(index + 0.5) * step - BUMP_SIZE / 2 for index in range(POINTS_PER_BUMP)]
    nets = sorted(straps)
    points = {}
    for row in range(-reach_y, reach_y + 1):
        y = centre_y + row * BUMP_PITCH
        for column in range(-reach_x, reach_x + 1):
            x = centre_x + column * BUMP_PITCH
            net = nets[(row + column) % len(nets)]
            for strap_x, width, bottom, top in sorted(straps[net]):
                if abs(strap_x - x) > BUMP_SIZE / 2:
                    continue
                for offset in offsets:
                    if bottom <= y + offset <= top:
                        points.setdefault(net, []).append((round(strap_x, 3), round(y + offset, 3)))
    return points


def table(points, source):
    lines = [BEGIN, f"# source: {source}"]
    for net in sorted(points):
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    die, straps = read_def(args.def_file)
    missing = [net for net in args.nets if not straps.get(net)]
    if missing:
        sys.exit(f"no M9 straps on {', '.join(missing)} in {args.def_file}")
    points = feed_points(die, {net: straps[net] for net in args.nets})

    config = open(args.config).read()
    block = table(points, args.def_file)
    if BEGIN in config:
        config = re.sub(re.escape(BEGIN) + r".*?" + re.escape(END), lambda match: block, config, flags=re.S)
    elif re.search(r"^\[power\]\n", config, flags=re.M):
        config = re.sub(r"^(\[power\]\n(?:[^\[\n][^\n]*\n)*)", lambda match: match.group(1) + block + "\n", config,
                        count=1, flags=re.M)
    else:
        sys.exit(f"no [power] table in {args.config}")
    open(args.config, "w").write(config)
    for net in sorted(points):
        print(f"{net}: {len(points[net])} feed points")


if __name__ == "__main__":
    main()
