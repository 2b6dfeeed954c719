#!/usr/bin/env python3
"""Which DRC windows of a die the sign-off runs have checked, from the clips that each run left."""

import argparse
import json
import re
import sys
from pathlib import Path

import klayout.db as kdb

from common import finish, sha256

WINDOW_UM = 10
TILE_MACRO = "mac_tile"
TILE_COUNT = 16
GATE_LAYER = (7, 0)
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
REGIONS = ("spine", "channel", "edge", "over_tile")


class Failure(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failure(f"{path} has no complete {name} section")
    return int(match[1]), match[2]


def oriented(orient, x0, y0, x1, y1):
    # a pin's shapes turn about its placed point
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [turn(x0, y0), turn(x1, y1)]
    xs = sorted(c[0] for c in corners)
    ys = sorted(c[1] for c in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_def(path, with_contents):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        raise Failure(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    layout = {"design": design[1], "units": int(units[1]), "die": tuple(int(v) for v in die.groups()),
              "components": [], "pins": []}
    if not with_contents:
        return layout

    # placed components
    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.S)
    declared, body = section(text, "COMPONENTS", path)
    for statement in body.split(";"):
        if not statement.strip():
            continue
        match = placed.search(statement)
        if not match:
            raise Failure(f"{path}: component not placed: {statement.split()[1]}")
        layout["components"].append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    if len(layout["components"]) != declared:
        raise Failure(f"{path} declares {declared} COMPONENTS and lists {len(layout['components'])}")

    # chain pins and their shapes
    for statement in section(text, "PINS", path)[1].split(";"):
        name = re.match(r"\s*-\s+(chain_\S+)", statement)
        if not name:
            continue
        rectangles = re.findall(r"\+\s*LAYER\s+\S+(?:\s+\+\s*\S+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        origin = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not (rectangles and origin):
            raise Failure(f"{path}: pin {name[1]} has no placed shape")
        x, y = int(origin[1]), int(origin[2])
        for rectangle in rectangles:
            x0, y0, x1, y1 = oriented(origin[3], *(int(v) for v in rectangle))
            layout["pins"].append((name[1], x + x0, y + y0, x + x1, y + y1))
    if not layout["pins"]:
        raise Failure(f"{path}: no chain_* pins")
    return layout


def read_wiring(path, names):
    """The boxes of the listed nets' wiring, each segment grown by a half-width on every side."""
    text = Path(path).read_text(errors="replace")
    half = 9
    boxes = {}
    for statement in section(text, "NETS", path)[1].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name or name[1] not in names:
            continue
        route = statement.find("+ ROUTED")
        if route < 0:
            raise Failure(f"{path}: net {name[1]} has no wiring")
        found = boxes.setdefault(name[1], [])
        for part in re.split(r"\bNEW\b", statement[route + len("+ ROUTED"):]):
            previous = None
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", part):
                if match[3] is not None:
                    x, y = previous
                    found.append((x + int(match[3]), y + int(match[4]), x + int(match[5]), y + int(match[6])))
                    continue
                x = previous[0] if match[1] == "*" else int(match[1])
                y = previous[1] if match[2] == "*" else int(match[2])
                start = previous or (x, y)
                found.append((min(start[0], x) - half, min(start[1], y) - half,
                              max(start[0], x) + half, max(start[1], y) + half))
                previous = (x, y)
    missing = sorted(set(names) - set(boxes))
    if missing:
        raise Failure(f"{path} has no net {', '.join(missing)}")
    return boxes


def read_sizes(paths, units):
    sizes = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (round(float(size[1]) * units), round(float(size[2]) * units))
    return sizes


class Grid:
    def __init__(self, die, units):
        self.x0, self.y0, x1, y1 = die
        self.width = x1 - self.x0
        self.height = y1 - self.y0
        step = WINDOW_UM * units
        self.columns = -(-self.width // step)
        self.rows = -(-self.height // step)
        self.units = units

    def count(self):
        return self.columns * self.rows

    def windows(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]

    def box(self, window):
        column, row = window
        return (self.x0 + column * self.width / self.columns, self.y0 + row * self.height / self.rows,
                self.x0 + (column + 1) * self.width / self.columns, self.y0 + (row + 1) * self.height / self.rows)

    def box_um(self, window):
        return tuple(value / self.units for value in self.box(window))

    def span(self, low, high, origin, size, count):
        first = (low - origin) * count // size
        last = -((origin - high) * count // size) - 1
        return range(max(first, 0), min(last, count - 1) + 1)

    def touched(self, x0, y0, x1, y1):
        # windows that share area with the rectangle; a shared edge alone does not count
        return [(column, row)
                for row in self.span(y0, y1, self.y0, self.height, self.rows)
                for column in self.span(x0, x1, self.x0, self.width, self.columns)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def clip_window(path, grid, top):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    cells = layout.top_cells()
    if len(cells) != 1 or cells[0].name != top:
        raise Failure(f"{path}: top cell is not {top}")
    layer = layout.find_layer(*GATE_LAYER)
    if layer is None:
        raise Failure(f"{path}: no gate layer {GATE_LAYER[0]}/{GATE_LAYER[1]}")

    # each gate votes for the window under its centre
    scale = layout.dbu * grid.units
    votes = {}
    iterator = cells[0].begin_shapes_rec(layer)
    while not iterator.at_end():
        centre = iterator.shape().bbox().transformed(iterator.trans()).center()
        column = int((centre.x * scale - grid.x0) * grid.columns // grid.width)
        row = int((centre.y * scale - grid.y0) * grid.rows // grid.height)
        key = (min(max(column, 0), grid.columns - 1), min(max(row, 0), grid.rows - 1))
        votes[key] = votes.get(key, 0) + 1
        iterator.next()
    if not votes:
        raise Failure(f"{path}: no gates to place the clip by")

    # the clip's margin holds far fewer gates than its window, so a close second means the
    # clip cannot be placed with confidence
    ranked = sorted(votes.items(), key=lambda item: -item[1])
    total = sum(votes.values())
    best, best_votes = ranked[0]
    second_votes = ranked[1][1] if len(ranked) > 1 else 0
    if best_votes * 2 <= total or second_votes * 3 >= best_votes:
        raise Failure(f"{path}: ambiguous window, {best_votes} of {total} gates in {best}, "
                      f"{second_votes} in {ranked[1][0]}")
    return best, best_votes / total


def read_run(folder, grid, def_path, def_sum, gds, top):
    folder = Path(folder)
    try:
        report = json.loads((folder / "report.json").read_text())
        drc = report["checks"]["drc"]
        status = drc["status"]
        notes = drc.get("notes", [])
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{folder}: report.json unreadable or without a drc check ({error!r})")
    if report.get("top") != top:
        raise Failure(f"{folder}: the run is of {report.get('top')}, not {top}")
    violations = report.get("figures", {}).get("drc_violations")
    if not isinstance(violations, int):
        raise Failure(f"{folder}: report.json has no drc_violations figure")

    # the layout the run judged
    # a run with a [frozen] section also lists its start DEF, which has another name
    defs = {name: value for name, value in inputs.items() if name.endswith(".def")}
    judged = [value for name, value in defs.items() if Path(name).name == Path(def_path).name]
    if judged != [def_sum]:
        raise Failure(f"{folder}: the run's DEF {defs} is not the given DEF ({def_sum[:12]})")
    if gds:
        sums = [value for name, value in inputs.items() if Path(name).name == Path(gds[0]).name]
        if sums != [gds[1]]:
            raise Failure(f"{folder}: the run's {Path(gds[0]).name} is not the given GDS ({gds[1][:12]})")
    # the start DEF of [frozen] is not drawn, so runs with and without it are alike
    layout = {name: value for name, value in inputs.items()
              if name.endswith(".gds") or Path(name).name == Path(def_path).name}

    # the number of windows the run says it checked
    counted = [NOTE.search(note) for note in notes]
    counted = [match for match in counted if match]
    if len(counted) != 1:
        raise Failure(f"{folder}: no note with the number of windows checked")
    ran, die_windows = int(counted[0][1]), int(counted[0][2])
    if die_windows != grid.count():
        raise Failure(f"{folder}: the run counts {die_windows} windows on the die, the grid has {grid.count()}")

    clips = sorted((folder / "drc").glob("window*.gds"))
    if not clips:
        raise Failure(f"{folder}: no window clips in drc/")
    windows = {}
    weakest = 1.0
    for clip in clips:
        if not clip.with_suffix(".lyrdb").is_file():
            raise Failure(f"{clip}: no marker database beside the clip")
        window, share = clip_window(clip, grid, top)
        if window in windows:
            raise Failure(f"{clip} and {windows[window]} both fall on window {window}")
        windows[window] = clip.name
        weakest = min(weakest, share)
    if len(windows) != ran:
        raise Failure(f"{folder}: {len(windows)} clips placed, the run says it checked {ran} windows")
    return {"folder": str(folder), "status": status, "violations": violations,
            "stock": report.get("figures", {}).get("drc_stock_markers"), "seconds": drc.get("seconds"),
            "windows": set(windows), "weakest": weakest, "layout": layout}


def classify(layout, grid, sizes):
    tiles = []
    cells = []
    for name, macro, x, y, orient in layout["components"]:
        if macro not in sizes:
            raise Failure(f"no LEF size for {macro} ({name})")
        width, height = sizes[macro]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if macro == TILE_MACRO:
            tiles.append(box)
        elif not macro.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(box)
    if len(tiles) != TILE_COUNT:
        raise Failure(f"the DEF places {len(tiles)} {TILE_MACRO} tiles, not {TILE_COUNT}")
    bottoms = sorted({box[1] for box in tiles})
    if len(bottoms) != 2:
        raise Failure(f"the tiles stand in {len(bottoms)} rows, not two")

    # spine between the rows, channels between the columns
    south = [box for box in tiles if box[1] == bottoms[0]]
    north = [box for box in tiles if box[1] == bottoms[1]]
    spine = (grid.x0, max(box[3] for box in south), grid.x0 + grid.width, min(box[1] for box in north))
    columns = sorted({(box[0], box[2]) for box in tiles})
    low = min(box[1] for box in tiles)
    high = max(box[3] for box in tiles)
    channels = [(left[1], low, right[0], high) for left, right in zip(columns, columns[1:]) if right[0] > left[1]]

    regions = {}
    for window in grid.windows():
        box = grid.box(window)
        column, row = window
        if overlaps(box, spine):
            regions[window] = "spine"
        elif any(overlaps(box, channel) for channel in channels):
            regions[window] = "channel"
        elif column in (0, grid.columns - 1) or row in (0, grid.rows - 1):
            regions[window] = "edge"
        elif any(inside(box, tile) for tile in tiles):
            regions[window] = "over_tile"
        else:
            raise Failure(f"window {window} fits no region")

    held = {}
    for box in cells:
        for window in grid.touched(*box):
            held.setdefault(window, [0, 0])[0] += 1
    for name, x0, y0, x1, y1 in layout["pins"]:
        for window in grid.touched(x0, y0, x1, y1):
            held.setdefault(window, [0, 0])[1] += 1
    return regions, held, spine, channels


def window_line(grid, window, extra=""):
    x0, y0, x1, y1 = grid.box_um(window)
    return f"  ({window[0]:2d}, {window[1]:2d})  x {x0:8.3f} to {x1:8.3f}  y {y0:8.3f} to {y1:8.3f}{extra}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("tile", "engine"))
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF the runs judged")
    parser.add_argument("--gds", help="the GDS the runs must have judged")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the placed cells")
    parser.add_argument("--out", help="report file (also printed)")
    parser.add_argument("--nets", help="file of net names whose every window must have been checked")
    parser.add_argument("runs", nargs="+", help="folders of signoff runs with --only drc")
    args = parser.parse_args()

    try:
        if args.level == "engine" and not args.lef:
            raise Failure("the engine needs --lef for the cell and tile sizes")
        layout = read_def(args.def_file, args.level == "engine")
        grid = Grid(layout["die"], layout["units"])
        def_sum = sha256(args.def_file)
        gds = (args.gds, sha256(args.gds)) if args.gds else None
        runs = [read_run(folder, grid, args.def_file, def_sum, gds, layout["design"]) for folder in args.runs]
        layouts = {tuple(sorted(run["layout"].items())) for run in runs}
        if len(layouts) != 1:
            raise Failure("the runs judged different layouts: " + "; ".join(str(dict(item)) for item in layouts))
        if args.level == "engine":
            regions, held, spine, channels = classify(layout, grid, read_sizes(args.lef, layout["units"]))
        wiring = {}
        if args.nets:
            try:
                names = Path(args.nets).read_text().split()
            except OSError as error:
                raise Failure(f"cannot read {args.nets}: {error.strerror}")
            if not names:
                raise Failure(f"{args.nets} names no net")
            wiring = read_wiring(args.def_file, names)
    except Failure as error:
        text = f"drc coverage: FAIL: {error}\n"
        print(text, end="", file=sys.stderr)
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(text)
        return 1

    # runs
    lines = []
    width_um, height_um = grid.width / grid.units, grid.height / grid.units
    lines.append(f"{layout['design']}: die {width_um:.3f} x {height_um:.3f} um, {grid.columns} columns by "
                 f"{grid.rows} rows of {width_um / grid.columns:.3f} x {height_um / grid.rows:.3f} um, "
                 f"{grid.count()} windows")
    lines.append("layout judged by every run:")
    for name, value in sorted(runs[0]["layout"].items()):
        lines.append(f"  {value}  {name}")
    lines.append("")
    lines.append(f"{'run':48s} {'drc':5s} {'markers':>7s} {'stock':>7s} {'minutes':>7s} {'windows':>7s} {'new':>5s}")
    covered = set()
    faults = []
    for run in runs:
        new = run["windows"] - covered
        covered |= run["windows"]
        minutes = f"{run['seconds'] / 60:.1f}" if isinstance(run["seconds"], (int, float)) else "-"
        lines.append(f"{run['folder']:48s} {run['status']:5s} {run['violations']:7d} {str(run['stock']):>7s} "
                     f"{minutes:>7s} {len(run['windows']):7d} {len(new):5d}")
        if run["status"] != "pass":
            faults.append(f"{run['folder']}: drc {run['status']}")
        if run["violations"]:
            faults.append(f"{run['folder']}: {run['violations']} markers")
    lines.append(f"covered {len(covered)} of {grid.count()} windows ({100 * len(covered) / grid.count():.1f}%)")
    weakest = min(run["weakest"] for run in runs)
    lines.append(f"each clip holds at least {100 * weakest:.0f}% of its gates in the window it is placed on")
    missing = [window for window in grid.windows() if window not in covered]

    if args.level == "tile":
        lines.append("")
        lines.append(f"windows not covered ({len(missing)}), as (column, row) from the south-west corner:")
        lines += [window_line(grid, window) for window in missing]
    else:
        lines.append("")
        lines.append(f"spine y {spine[1] / grid.units:.3f} to {spine[3] / grid.units:.3f} um; "
                     f"{len(channels)} channels between tile columns; precedence spine, channel, edge, over_tile")
        lines.append(f"{'region':10s} {'windows':>7s} {'covered':>7s} {'not covered':>11s}")
        for region in REGIONS:
            members = [window for window in grid.windows() if regions[window] == region]
            hit = sum(1 for window in members if window in covered)
            lines.append(f"{region:10s} {len(members):7d} {hit:7d} {len(members) - hit:11d}")
        lines.append(f"{'total':10s} {grid.count():7d} {len(covered):7d} {len(missing):11d}")
        lines.append("")
        marked = sorted(held, key=lambda window: (window[1], window[0]))
        marked_hit = sum(1 for window in marked if window in covered)
        with_pins = [window for window in marked if held[window][1]]
        lines.append(f"windows with a top-level cell (taps and fillers not counted) or a chain pin: "
                     f"{len(marked)}, covered {marked_hit}")
        lines.append(f"windows with a chain pin: {len(with_pins)}, covered "
                     f"{sum(1 for window in with_pins if window in covered)}")
        lines.append("")
        lines.append("coverage map, north at the top: X covered, o not covered with a top-level cell or "
                     "chain pin, . not covered")
        for row in reversed(range(grid.rows)):
            marks = "".join("X" if (column, row) in covered else "o" if (column, row) in held else "."
                            for column in range(grid.columns))
            lines.append(f"  {row:2d} {marks}")
        lines.append("")
        waiting = [window for window in marked if window not in covered]
        lines.append(f"uncovered windows with a top-level cell or chain pin ({len(waiting)}), "
                     f"as (column, row) from the south-west corner:")
        lines += [window_line(grid, window, f"  {regions[window]:9s} cells {held[window][0]:4d} pins {held[window][1]:3d}")
                  for window in waiting]
        lines.append("")
        lines.append("unchecked windows by region, as (column, row) from the south-west corner:")
        for region in REGIONS:
            left = [window for window in grid.windows() if regions[window] == region and window not in covered]
            lines.append(f"  {region} ({len(left)}): " + (" ".join(f"({column},{row})" for column, row in
                                                              sorted(left, key=lambda window: (window[1], window[0])))
                                                         or "none"))

    if wiring:
        lines.append("")
        net_windows = {}
        for name, boxes in sorted(wiring.items()):
            for box in boxes:
                for window in grid.touched(*box):
                    net_windows.setdefault(window, set()).add(name)
        hit = [window for window in net_windows if window in covered]
        lines.append(f"windows with wiring of the {len(wiring)} nets in {args.nets}: {len(net_windows)}, "
                     f"covered {len(hit)}")
        for window in sorted(net_windows, key=lambda window: (window[1], window[0])):
            state = "checked" if window in covered else "not checked"
            lines.append(window_line(grid, window, f"  {state:11s} {', '.join(sorted(net_windows[window]))}"))
            if window not in covered:
                faults.append(f"window {window} holds wiring of {', '.join(sorted(net_windows[window]))} and was not checked")

    return finish(lines, faults, "drc coverage",
                  f"every run clean, {len(covered)} of {grid.count()} windows checked", args.out)

if __name__ == "__main__":
    sys.exit(main())
