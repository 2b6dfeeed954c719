#!/usr/bin/env python3
"""Sums the sign-off command's power table of one level by unit.

Registers, clock gates and named cells carry their unit in their name. A cell of logic
belongs to a unit whose registers both feed it and are fed by it, such as an accumulator's
adder, which feeds its own totals and the result queue. Where no unit does both, it belongs
to the unit with most registers in its fan-out, else in its fan-in. Clock buffers,
spares, port buffers, the scan enable tree and the spine's repeaters form groups of
their own.
"""

import argparse
import collections
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
EMPTY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# named groups that stand apart from the units, first match wins
GROUPS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clknet|cts_)")),
    ("spares", re.compile(r"^spare_")),
    ("scan enable tree", re.compile(r"^scan_en_tree")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("spine repeaters", re.compile(r"^(operand|write)_(west|east)_chain")),
]


def fail(message):
    print(f"POWER UNITS FAIL: {message}")
    sys.exit(1)


def liberty_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*output", line):
                    outputs[cell].add(pin)
    if not outputs:
        fail("no output pins in the Liberty files")
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\").strip()
        connections = {}
        for pin, net in connection.findall(pins):
            net = net.strip().lstrip("\\").strip()
            if net:
                connections[pin] = net
        instances[name] = (cell, connections)
    if not instances:
        fail(f"no instances in {path}")
    return instances


def unit_of(name, level):
    if level == "tile":
        if name.startswith("u_"):
            return name.split(".")[0]
        if re.match(r"^(op_|wr_|reset_n_q)", name):
            return "input registers"
        return None
    match = re.match(r"^(u_\w+?)[./]", name + ".")
    if match and not name.startswith("u_tile_"):
        return match.group(1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "engine"])
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    netlist = read_netlist(args.netlist)

    power = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[0].split() == ["Internal", "Switching", "Leakage", "Total"]:
            # the timer's own table of instances, from the project's estimate
            for number, line in enumerate(handle, 2):
                fields = line.split()
                if number <= 3:
                    continue
                if len(fields) != 5:
                    fail(f"{args.instances} line {number} is not five fields")
                name = fields[4].replace("\\", "")
                if name not in netlist and all(float(value) == 0 for value in fields[:4]):
                    continue
                if name not in netlist:
                    fail(f"{args.instances} line {number} names {name}, which is not in the netlist")
                try:
                    power[name] = (netlist[name][0], [float(value) for value in fields[:4]])
                except ValueError:
                    fail(f"{args.instances} line {number} has a value that is not a number")
            header = None
        elif header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {args.instances}: {header}")
        for number, line in enumerate(handle if header else [], 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{args.instances} line {number} is not six fields")
            try:
                power[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
            except ValueError:
                fail(f"{args.instances} line {number} has a value that is not a number")

    missing = [name for name in power if name not in netlist and not EMPTY.match(power[name][0])]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the netlist, such as {missing[0]}")

    # drivers and readers of every net
    driver = {}
    readers = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                driver[net] = name
            else:
                readers[net].append(name)

    kind = {}
    for name, (cell, _) in netlist.items():
        if EMPTY.match(cell):
            kind[name] = "empty"
        elif cell in args.macro:
            kind[name] = "macro"
        elif cell not in outputs:
            fail(f"cell {cell} of {name} has no Liberty view")
        elif SEQUENTIAL.match(cell):
            kind[name] = "register"
        elif GATE.match(cell):
            kind[name] = "gate"
        else:
            kind[name] = "logic"

    group = {}
    for name in netlist:
        if kind[name] in ("empty", "macro"):
            continue
        for label, pattern in GROUPS:
            if pattern.match(name):
                group[name] = label
                break
        else:
            if kind[name] == "register":
                unit = unit_of(name, args.level)
                if unit is None:
                    fail(f"register {name} has no unit in its name")
                group[name] = unit
            elif kind[name] == "gate":
                # a gate that synthesis added belongs to the registers that it clocks
                unit = unit_of(name, args.level)
                if unit is not None:
                    group[name] = unit
            else:
                unit = unit_of(name, args.level)
                if unit is not None:
                    group[name] = unit

    # fan-out: registers reached through logic, counted by unit
    def sinks(name):
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                yield from readers.get(net, ())

    def sources(name):
        cell, pins = netlist[name]
        for pin, net in pins.items():
            if pin not in outputs.get(cell, ()) and net in driver:
                yield driver[net]

    def spread(step):
        # counts of the unit-carrying cells reached through unattributed logic, in one
        # depth-first pass; a loop through logic leaves partial counts, enough for a share
        reach = {}
        for start in netlist:
            if start in reach or kind[start] not in ("logic", "gate") or start in group:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    counts = collections.Counter()
                    for other in step(name):
                        if other in group:
                            counts[group[other]] += 1
                        elif kind[other] == "logic":
                            counts.update(reach.get(other) or {})
                    reach[name] = counts
                    continue
                if name in reach:
                    continue
                reach[name] = None
                stack.append((name, True))
                for other in step(name):
                    if kind[other] == "logic" and other not in group and other not in reach:
                        stack.append((other, False))
        return reach

    forward = spread(sinks)
    backward = spread(sources)
    for name in netlist:
        if kind[name] not in ("logic", "gate") or name in group:
            continue
        ahead = forward.get(name) or collections.Counter()
        behind = backward.get(name) or collections.Counter()
        both = [unit for unit in ahead if unit in behind]
        if both:
            group[name] = max(both, key=lambda unit: (ahead[unit] + behind[unit], unit))
        elif ahead or behind:
            group[name] = (ahead or behind).most_common(1)[0][0]
        else:
            group[name] = "unattributed"

    totals = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    classes = collections.defaultdict(float)
    for name, (cell, values) in power.items():
        if EMPTY.match(cell) or kind.get(name) == "macro":
            continue
        label = group[name]
        row = totals[label]
        row[0] += 1
        row[1] += kind[name] == "register"
        for index in range(4):
            row[2 + index] += values[index] * 1e3
        if label == "clock tree" or kind[name] == "gate":
            classes["clock"] += values[3] * 1e3
        elif kind[name] == "register":
            classes["sequential"] += values[3] * 1e3
        else:
            classes["combinational"] += values[3] * 1e3

    total = sum(row[5] for row in totals.values())
    lines = ["unit\tcells\tregisters\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare_pct"]
    for label, row in sorted(totals.items(), key=lambda item: -item[1][5]):
        lines.append(f"{label}\t{row[0]}\t{row[1]}\t{row[2]:.4f}\t{row[3]:.4f}\t{row[4]:.5f}\t{row[5]:.4f}\t"
                     f"{100 * row[5] / total:.1f}")
    lines.append(f"all\t{sum(r[0] for r in totals.values())}\t{sum(r[1] for r in totals.values())}\t"
                 f"{sum(r[2] for r in totals.values()):.4f}\t{sum(r[3] for r in totals.values()):.4f}\t"
                 f"{sum(r[4] for r in totals.values()):.5f}\t{total:.4f}\t100.0")
    for label in ("clock", "sequential", "combinational"):
        lines.append(f"class {label}\t\t\t\t\t\t{classes[label]:.4f}\t{100 * classes[label] / total:.1f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
