#!/usr/bin/env python3
"""The platform's DRC deck on the windows that no sign-off draw took.

The sign-off command checks a die of over 36 windows on a draw of them, and the draws are not
even: of 32 draws of the tile, each window of rows 0 to 6 was taken by 24 to 32, while the
four windows of its north-west rows, which hold 10 logic cells or none beside filler cells
and the supply grid, were first taken by the 18th to the 32nd. This check stands in for
windows that the draws have not taken, and no others. It reads the windows that the
coverage report (checks/drc/coverage.py) left unchecked, cuts each from the GDS with a
margin, runs the platform's KLayout deck on the cut, and keeps the markers that reach into
the window itself; a marker in the margin belongs to a cut shape or to a neighbouring window.

Rules that stock blocks break too are not judged, as in sign-off: a rule counts as stock when
a passing sign-off run of the same layout lists markers of it (its drc/violations.txt holds
only those, since it counted none other). Any marker of another rule fails the check, as does
a window whose deck run fails, leaves no report or gives one that cannot be read.
"""

import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as rdb

from common import finish, sha256

WINDOW_LINE = re.compile(r"^\s*\(\s*(\d+),\s*(\d+)\)\s+x\s+([\d.]+) to\s+([\d.]+)\s+y\s+([\d.]+) to\s+([\d.]+)")
SECTIONS = (re.compile(r"^windows not covered \((\d+)\)"),
            re.compile(r"^uncovered windows with a top-level cell or chain pin \((\d+)\)"))
RULE = re.compile(r"^([A-Z][A-Z0-9]*(?:\.[A-Z0-9-]+)+)")
# a thin wire on M3 in the middle of the first window listed: 10 nm wide against a width of 18 nm
FAULT_LAYER = (30, 0)


class Failure(Exception):
    pass


def read_windows(path):
    """The unchecked windows that a coverage report lists, as (column, row, box in um)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if not lines or not any(line.startswith("drc coverage: PASS") for line in lines):
        raise Failure(f"{path} is no passing coverage report")
    for index, line in enumerate(lines):
        for section in SECTIONS:
            found = section.match(line)
            if not found:
                continue
            count = int(found.group(1))
            windows = []
            for entry in lines[index + 1:]:
                match = WINDOW_LINE.match(entry)
                if not match:
                    break
                column, row = int(match.group(1)), int(match.group(2))
                box = tuple(float(value) for value in match.groups()[2:])
                windows.append((column, row, (box[0], box[2], box[1], box[3])))
            if len(windows) != count:
                raise Failure(f"{path}: the report counts {count} windows and lists {len(windows)}")
            return windows
    raise Failure(f"{path} has no list of unchecked windows")


def value_of(item, name):
    """An attribute that KLayout's versions give as a property or as a method."""
    value = getattr(item, name)
    return value() if callable(value) else value


def rule_name(category):
    """The rule of a marker database category: the category's name, or where that is blank the
    start of its description. Names and descriptions may differ: the deck's LIG.S.4-5 has a
    description that begins with LISD.S.4-5."""
    for text in (value_of(category, "name"), value_of(category, "description")):
        found = RULE.match(text.strip())
        if found:
            name = found.group(1)
            half = len(name) // 2
            # a category whose name repeats its rule, for want of a comma in the deck
            if len(name) % 2 == 0 and name[:half] == name[half:]:
                name = name[:half]
            return name
    raise Failure(f"no rule name in category {value_of(category, 'name')!r} "
                  f"({value_of(category, 'description')!r})")


def stock_rules(runs, gds_sum):
    """Rules with markers in passing sign-off runs of this GDS; these counted no other marker."""
    rules = set()
    for folder in runs:
        folder = Path(folder)
        try:
            report = json.loads((folder / "report.json").read_text())
            drc = report["checks"]["drc"]
            counted = report["figures"]["drc_violations"]
            inputs = report["inputs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise Failure(f"{folder}: report.json unreadable or without a drc check ({error!r})")
        if drc.get("status") != "pass" or counted != 0:
            raise Failure(f"{folder}: drc is {drc.get('status')} with {counted} markers counted")
        if gds_sum not in inputs.values():
            raise Failure(f"{folder}: the run judged another GDS")
        try:
            text = (folder / "drc" / "violations.txt").read_text()
        except OSError as error:
            raise Failure(f"{folder}: no drc/violations.txt ({error.strerror})")
        for number, line in enumerate(text.splitlines(), 1):
            fields = line.split()
            if len(fields) != 5 or not RULE.match(fields[0]):
                raise Failure(f"{folder}/drc/violations.txt:{number}: unreadable line {line!r}")
            rules.add(fields[0])
    if not rules:
        raise Failure("the runs list no stock rule")
    return rules


def cut(layout, top, box, margin, path, fault):
    """Writes the window with its margin as a flat layout of the top cell's name."""
    dbu = layout.dbu
    outer = kdb.DBox(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
    clip = layout.clip(top.cell_index(), outer.to_itype(dbu))
    cell = layout.cell(clip)
    cell.flatten(True)
    piece = kdb.Layout()
    piece.dbu = dbu
    target = piece.create_cell(top.name)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        target.shapes(piece.layer(info)).insert(shapes)
    if fault:
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        target.shapes(piece.layer(*FAULT_LAYER)).insert(kdb.DBox(x, y - 0.1, x + 0.01, y + 0.1))
    layout.delete_cell(clip)
    piece.write(str(path))


def markers(path, inner):
    """(rule, inside) for each marker of a deck report; inside when it reaches into the window."""
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    found = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        box = kdb.DBox()
        for value in item.each_value():
            for getter in ("box", "polygon", "edge_pair", "edge", "path"):
                if getattr(value, "is_" + getter)():
                    box += getattr(value, getter)().bbox()
                    break
        if box.empty():
            raise Failure(f"{path}: a {rule} marker has no shape")
        found.append((rule, box.overlaps(inner)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the coverage report with the unchecked windows")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the platform's KLayout deck")
    parser.add_argument("--work", required=True, help="folder for the cuts and the deck's reports")
    parser.add_argument("--margin", type=float, default=1.0, help="um around each window")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one window")
    parser.add_argument("--fault", action="store_true", help="add a thin M3 wire to the first window")
    parser.add_argument("--out", help="report file (also printed)")
    parser.add_argument("runs", nargs="+", help="passing sign-off runs with --only drc of this GDS")
    args = parser.parse_args()

    lines = []
    faults = []
    windows = []
    try:
        windows = read_windows(args.report)
        gds_sum = sha256(args.gds)
        stock = stock_rules(args.runs, gds_sum)
        layout = kdb.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Failure(f"{args.gds} has {len(tops)} top cells")
        top = tops[0]
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        # the deck takes its report's path as given, so the paths are made absolute
        work = work.resolve()
        lines.append(f"{top.name}: {len(windows)} windows that no draw took, from {args.report}")
        lines.append(f"  {gds_sum}  {args.gds}")
        lines.append(f"stock rules, from {len(args.runs)} passing runs: {' '.join(sorted(stock))}")
        lines.append(f"deck {args.deck}, margin {args.margin} um{', with the fault' if args.fault else ''}")
        lines.append("")
        lines.append(f"{'window':10s} {'x um':>17s} {'y um':>17s} {'markers':>8s} {'in margin':>9s} "
                     f"{'stock':>6s} {'judged':>6s} {'seconds':>7s}")
        for number, (column, row, box) in enumerate(windows):
            name = f"window_{column}_{row}"
            clip = work / f"{name}.gds"
            report = work / f"{name}.lyrdb"
            report.unlink(missing_ok=True)
            cut(layout, top, box, args.margin, clip, args.fault and number == 0)
            started = time.monotonic()
            command = ["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={clip}", "-rd", f"report_file={report}"]
            with open(work / f"{name}.log", "w") as log:
                try:
                    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
                except subprocess.TimeoutExpired:
                    raise Failure(f"{name}: the deck ran over {args.timeout} s")
            seconds = time.monotonic() - started
            if result.returncode != 0:
                raise Failure(f"{name}: the deck exited {result.returncode}, see {work / (name + '.log')}")
            if not report.is_file():
                raise Failure(f"{name}: the deck wrote no report")
            found = markers(report, kdb.DBox(*box))
            inside = [rule for rule, within in found if within]
            judged = [rule for rule in inside if rule not in stock]
            for rule in sorted(set(judged)):
                faults.append(f"{name}: {judged.count(rule)} markers of {rule}, which no passing run lists")
            lines.append(f"({column:2d}, {row:2d})   {box[0]:8.3f}-{box[2]:8.3f} {box[1]:8.3f}-{box[3]:8.3f} "
                         f"{len(found):8d} {len(found) - len(inside):9d} {len(inside) - len(judged):6d} "
                         f"{len(judged):6d} {seconds:7.0f}")
    except Failure as error:
        faults.append(str(error))
    except Exception as error:  # a crash fails the check, with its cause
        faults.append(f"{type(error).__name__}: {error}")

    return finish(lines, faults, "drc stand-in",
                  f"{len(windows)} windows, no marker of a rule outside the stock rules", args.out)

if __name__ == "__main__":
    sys.exit(main())
