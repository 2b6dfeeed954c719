#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

CONFIG = Path(__file__).with_name("spares.toml")
LEVELS = ("tile", "engine")
SPARE_NAME = re.compile(r"spare_(\d\d)_(\w+?)_(0|[1-9]\d*)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)|([+;])")
ROTATED = ("E", "W", "FE", "FW")
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP")
SHOWN = 10


class Unreadable(Exception):
    pass


class Cell:
    def __init__(self):
        self.width = self.height = 0.0
        self.kind = "core"
        self.inputs = []
        self.outputs = []


def bare(name):
    return name.replace("\\", "")


class Instance:
    def __init__(self, name, master, status, x, y, orient, cell):
        self.name = name
        self.bare = bare(name)
        self.master = master
        self.status = status
        self.x, self.y, self.orient = x, y, orient
        self.cell = cell
        self.group = self.role = self.index = None
        self.used = None

    def size(self):
        if self.cell is None:
            return 0.0, 0.0
        if self.orient in ROTATED:
            return self.cell.height, self.cell.width
        return self.cell.width, self.cell.height

    def centre(self):
        width, height = self.size()
        return self.x + width / 2, self.y + height / 2


class Fix:
    def __init__(self, path):
        self.path = path
        self.spares = {}
        self.lines = self.others = 0
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        listed = {}
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise Unreadable(f"{path}:{number}: not an instance, a pin and a net: {line.strip()[:80]}")
            instance, pin, net = bare(words[0]), words[1], bare(words[2])
            if listed.setdefault((instance, pin), net) != net:
                raise Unreadable(f"{path}:{number}: {instance} {pin} is listed on {listed[instance, pin]} and on {net}")
            self.lines += 1
            if instance.startswith("spare_"):
                self.spares.setdefault(instance, {})[pin] = net
            else:
                self.others += 1


def read_config(level, groups):
    config = tomllib.loads(CONFIG.read_text())
    rule = config[level]
    if groups is not None:
        rule["groups"] = groups
    return config, rule


def expected_count(role, group):
    chosen = role.get("groups", "all")
    if chosen == "even":
        return role["count"] if group % 2 == 0 else 0
    if chosen == "odd":
        return role["count"] if group % 2 == 1 else 0
    if chosen == "all":
        return role["count"]
    return role["count"] if group in chosen else 0


def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        cell = macro = pin = None
        direction = use = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, cell = words[1], Cell()
                cells[macro] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                classes = [word for word in words[1:] if word != ";"]
                if classes[0] in ("BLOCK", "PAD", "COVER", "RING"):
                    cell.kind = "macro"
                elif any(word in PHYSICAL for word in classes):
                    cell.kind = "physical"
            elif words[0] == "SIZE" and pin is None:
                cell.width, cell.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin, direction, use = words[1], "INPUT", "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    (cell.outputs if direction == "OUTPUT" else cell.inputs).append(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                cell = macro = None
    return cells


def component_statements(stream, path):
    lines = []
    for line in stream:
        if not lines:
            if line.startswith("END COMPONENTS"):
                return
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        lines.append(line)
        if ";" in line:
            yield "".join(lines), lines
            lines = []
    raise Unreadable(f"{path}: COMPONENTS has no END")


def net_statements(stream, path):
    # header_end is the line and column at which the connection list stops
    name = None
    for line in stream:
        if name is None:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END NETS"):
                return
            if not stripped.startswith("-"):
                raise Unreadable(f"{path}: unexpected line in NETS: {stripped[:80]}")
            start = line.index("-") + 1
            parts = line[start:].split(None, 1)
            if not parts:
                raise Unreadable(f"{path}: net without a name")
            name = parts[0]
            start = line.index(name, start) + len(name)
            connections, lines, header_end = [], [], None
        else:
            start = 0
        lines.append(line)
        if header_end is None:
            for match in CONNECTION.finditer(line, start):
                if match[3]:
                    header_end = (len(lines) - 1, match.start())
                    break
                connections.append((match[1], match[2]))
        if ";" in line:
            yield name, connections, lines, header_end
            name = None
    raise Unreadable(f"{path}: NETS has no END")


class Layout:
    def __init__(self, path, cells, config):
        self.path = path
        self.cells = cells
        self.register_prefixes = tuple(config["register_prefixes"])
        self.dbu = None
        self.declared = {}
        self.counts = Counter()
        self.cell_area = 0.0
        self.spares = []
        self.registers = []
        self.nets = {}
        self.pin_nets = {}
        self.masters = {}
        try:
            stream = open(path, encoding="latin-1")
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        with stream:
            self.read(stream)
        for section in ("COMPONENTS", "NETS"):
            if section not in self.declared:
                raise Unreadable(f"{path} has no {section} section")
        if self.counts["components"] != self.declared["COMPONENTS"]:
            raise Unreadable(f"{path} declares {self.declared['COMPONENTS']} components "
                             f"and lists {self.counts['components']}")
        if self.counts["nets"] != self.declared["NETS"]:
            raise Unreadable(f"{path} declares {self.declared['NETS']} nets and lists {self.counts['nets']}")

    def read(self, stream):
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                self.declared["COMPONENTS"] = int(line.split()[1])
                if self.dbu is None:
                    raise Unreadable(f"{self.path}: no UNITS before COMPONENTS")
                self.read_components(stream)
            elif line.startswith("NETS "):
                self.declared["NETS"] = int(line.split()[1])
                self.read_nets(stream)

    def read_components(self, stream):
        for statement, _ in component_statements(stream, self.path):
            self.component(statement)

    def component(self, statement):
        parts = statement.split(None, 3)
        if len(parts) < 3 or parts[0] != "-":
            raise Unreadable(f"{self.path}: cannot read component: {statement.strip()[:80]}")
        name, master = parts[1], parts[2]
        self.counts["components"] += 1
        cell = self.cells.get(master)
        if cell is None and self.cells:
            raise Unreadable(f"{self.path}: master {master} of {name} is in no LEF given")
        if cell is not None and cell.kind == "physical":
            self.counts["physical"] += 1
            return
        placement = PLACEMENT.search(statement)
        if not placement:
            raise Unreadable(f"{self.path}: component {name} has no placement status")
        status, x, y, orient = placement.groups()
        if x is not None:
            x, y = int(x) / self.dbu, int(y) / self.dbu
        instance = Instance(name, master, status, x, y, orient, cell)
        self.masters[name] = master
        if cell is not None and cell.kind == "macro":
            self.counts["macros"] += 1
            return
        self.counts["standard cells"] += 1
        if cell is not None:
            self.cell_area += cell.width * cell.height
        if "spare" in instance.bare.lower():
            self.spares.append(instance)
        elif master.startswith(self.register_prefixes):
            self.registers.append(instance)

    def read_nets(self, stream):
        spare_names = {instance.name for instance in self.spares}
        for name, connections, _, _ in net_statements(stream, self.path):
            self.counts["nets"] += 1
            if any(instance in spare_names for instance, _ in connections):
                self.nets[name] = connections
                for connection in connections:
                    self.pin_nets[connection] = name


class Faults:
    def __init__(self):
        self.found = defaultdict(list)

    def add(self, kind, text):
        self.found[kind].append(text)

    def report(self):
        for kind, texts in self.found.items():
            for text in texts[:SHOWN]:
                print(f"fault {kind}: {text}")
            if len(texts) > SHOWN:
                print(f"fault {kind}: and {len(texts) - SHOWN} more")

    def summary(self):
        return ", ".join(f"{kind} {len(texts)}" for kind, texts in self.found.items())

    def total(self):
        return sum(len(texts) for texts in self.found.values())


def split_master(master, suffixes):
    for suffix in suffixes:
        if master.endswith(suffix):
            return master[: -len(suffix)]
    return None


def sort_groups(layout, rule, faults):
    roles = rule["roles"]
    groups = defaultdict(list)
    for instance in layout.spares:
        match = SPARE_NAME.fullmatch(instance.bare)
        if not match or match[2] not in roles:
            faults.add("name outside convention", f"{instance.bare} ({instance.master})")
            continue
        group, role, index = int(match[1]), match[2], int(match[3])
        if index >= roles[role]["count"]:
            faults.add("name outside convention",
                       f"{instance.bare}: index {index} is beyond the {roles[role]['count']} cells of role {role}")
        instance.group, instance.role, instance.index = group, role, index
        groups[group].append(instance)
    return groups


def check_cells(groups, rule, config, faults):
    roles = rule["roles"]
    for group in sorted(set(range(rule["groups"])) | set(groups)):
        members = groups.get(group)
        if not members:
            faults.add("missing group", f"group {group:02d} has no spare cells")
            continue
        if group >= rule["groups"]:
            faults.add("extra group",
                       f"group {group:02d} is beyond the {rule['groups']} groups of the level (cells: {len(members)})")
        counts = Counter(instance.role for instance in members)
        for role_name, role in roles.items():
            expected = expected_count(role, group)
            if counts[role_name] != expected:
                faults.add("role count", f"group {group:02d} {role_name}: {counts[role_name]} of {expected} cells")
        for instance in members:
            cell = roles[instance.role]["cell"]
            if split_master(instance.master, config["suffixes"]) != cell:
                faults.add("wrong cell", f"{instance.bare} is {instance.master}, not {cell}")
            if instance.status != "FIXED":
                faults.add("not fixed", f"{instance.bare} is {instance.status}")


def mark_used(layout, fix, faults):
    if fix is None:
        return []
    spares = {instance.bare: instance for instance in layout.spares}
    used = []
    for name, pins in fix.spares.items():
        instance = spares.get(name)
        if instance is None:
            faults.add("used spare absent", f"{name} is in the fix list and not in the layout")
            continue
        instance.used = pins
        used.append(instance)
    return used


def tie_nets(layout, groups, config, faults):
    tie_role = config["tie_role"]
    found = {}
    for group, members in sorted(groups.items()):
        ties = [instance for instance in members if instance.role == tie_role]
        nets = {layout.pin_nets.get((tie.name, pin)) for tie in ties if tie.cell for pin in tie.cell.outputs}
        nets.discard(None)
        if len(nets) != 1:
            faults.add("no tie net",
                       f"group {group:02d}: {len(ties)} {tie_role} cells with {len(nets)} output nets, one expected")
        found[group] = next(iter(nets)) if len(nets) == 1 else None
    return found


def others_on(layout, instance, pin):
    net = layout.pin_nets.get((instance.name, pin))
    return net, [connection for connection in layout.nets.get(net, []) if connection != (instance.name, pin)]


def pin_list(connections, limit=3):
    shown = ", ".join(f"{bare(name)}/{pin}" for name, pin in connections[:limit])
    return shown + (f" and {len(connections) - limit} more" if len(connections) > limit else "")


def check_unused_pins(layout, instance, tie_net, faults, skipped=()):
    for pin in instance.cell.inputs:
        net = layout.pin_nets.get((instance.name, pin))
        if pin not in skipped and tie_net is not None and net != tie_net:
            where = f"on net {net}" if net else "unconnected"
            faults.add("input off tie net", f"{instance.bare} {pin} is {where}, not on {tie_net}")
    for pin in instance.cell.outputs:
        net, others = others_on(layout, instance, pin)
        if pin not in skipped and others:
            faults.add("loaded output", f"{instance.bare} {pin} drives net {net}, shared with {pin_list(others)}")


def check_used_pins(layout, instance, all_ties, faults):
    pins = instance.cell.inputs + instance.cell.outputs
    for pin, listed in instance.used.items():
        if pin not in pins:
            faults.add("used pin absent", f"{instance.bare} ({instance.master}) has no pin {pin}")
            continue
        net = layout.pin_nets.get((instance.name, pin))
        if net in all_ties:
            also = "" if bare(net) == listed else f", listed on {listed}"
            faults.add("used spare tied", f"{instance.bare} {pin} is on the tie net {net}{also}")
        elif net is None or bare(net) != listed:
            where = f"on net {net}" if net else "unconnected"
            faults.add("used pin off its net", f"{instance.bare} {pin} is {where}, listed on {listed}")


def check_connections(layout, groups, config, faults):
    tie_role = config["tie_role"]
    ties = tie_nets(layout, groups, config, faults)
    all_ties = {net for net in ties.values() if net is not None}
    for group, members in sorted(groups.items()):
        names = {instance.name: instance for instance in members}
        tie_net = ties[group]

        # a used spare keeps its unlisted inputs tied and its unlisted outputs open
        for instance in members:
            if instance.cell is None:
                continue
            if instance.used is not None:
                check_used_pins(layout, instance, all_ties, faults)
                check_unused_pins(layout, instance, tie_net, faults, skipped=instance.used)
            elif instance.role != tie_role:
                check_unused_pins(layout, instance, tie_net, faults)

        if tie_net is None:
            continue
        for name, pin in layout.nets[tie_net]:
            instance = names.get(name)
            if instance is None or instance.cell is None:
                foreign = True
            elif instance.role == tie_role:
                foreign = pin not in instance.cell.outputs
            else:
                foreign = pin not in instance.cell.inputs
            if foreign:
                owner = "port" if name == "PIN" else bare(name)
                faults.add("foreign pin on tie net", f"group {group:02d} net {tie_net} has {owner}/{pin}")


def listed_loads(layout, instance):
    loads = []
    for pin in instance.cell.outputs if instance.cell else []:
        if pin in instance.used:
            net, others = others_on(layout, instance, pin)
            loads.append((pin, net, others))
    return loads


def check_loads(layout, used, faults):
    # a used spare may drive another used spare, as an inverter on a select does, as long as
    # the chain ends at a pin of the design's own logic
    spares = {instance.name: instance for instance in layout.spares}
    listed_inputs = {(instance.name, pin) for instance in used for pin in instance.used
                     if instance.cell and pin in instance.cell.inputs}

    def functional(name, pin):
        if name == "PIN":
            return True
        if name in spares:
            return False
        cell = layout.cells.get(layout.masters.get(name))
        return cell is not None and pin in cell.inputs

    live = set()
    growing = True
    while growing:
        growing = False
        for instance in used:
            if instance.name in live:
                continue
            for _, _, others in listed_loads(layout, instance):
                if any(functional(name, pin) or (name in live and (name, pin) in listed_inputs)
                       for name, pin in others):
                    live.add(instance.name)
                    growing = True
                    break
    for instance in used:
        if instance.name in live or instance.cell is None:
            continue
        loads = listed_loads(layout, instance)
        if not loads:
            faults.add("used output unloaded", f"{instance.bare} has no output in the fix list")
        for pin, net, others in loads:
            where = f"drives net {net}" if net else "is unconnected"
            faults.add("used output unloaded",
                       f"{instance.bare} {pin} {where} and reaches no pin outside the spares")


def check_distances(layout, groups, config, faults):
    centres = {}
    for group, members in groups.items():
        points = [instance.centre() for instance in members if instance.x is not None and instance.used is None]
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    distances = []
    for register in layout.registers:
        if register.x is None:
            faults.add("register too far", f"{register.bare} is not placed")
            continue
        x, y = register.centre()
        nearest = min(((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items()), default=None)
        if nearest:
            distances.append((nearest[0], nearest[1], register))
    distances.sort(key=lambda item: -item[0])
    radius = config["radius_um"]
    far = [item for item in distances if item[0] > radius]
    for distance, group, register in far:
        faults.add("register too far",
                   f"{register.bare} ({register.master}) is {distance:.2f} um from group {group:02d}, the nearest")
    return distances[0] if distances else None, len(far)


def parse(args, config):
    fix = Fix(args.used) if args.used else None
    cells = read_lefs(args.lef)
    if (args.command == "check" or fix) and not cells:
        raise Unreadable("no LEF given")
    return Layout(args.def_file, cells, config), fix


def describe(layout, instance):
    parts, tied = [], []
    for pin in instance.cell.inputs + instance.cell.outputs if instance.cell else []:
        net, others = others_on(layout, instance, pin)
        if pin not in instance.used:
            if pin in instance.cell.inputs:
                tied.append(pin)
            continue
        text = f"{pin} on {net}" if net else f"{pin} unconnected"
        if net and pin in instance.cell.outputs:
            text += f" to {pin_list(others, 4) or 'nothing'}"
        parts.append(text)
    left = defaultdict(list)
    for pin in tied:
        left[layout.pin_nets.get((instance.name, pin)) or "no net"].append(pin)
    parts += [f"{' '.join(pins)} left on {net}" for net, pins in left.items()]
    return ", ".join(parts)


def check(args):
    config, rule = read_config(args.level, args.groups)
    print(f"spare check: {args.level} ({rule['design']}), {args.def_file}")
    try:
        layout, fix = parse(args, config)
    except Unreadable as error:
        print(f"SPARE CHECK FAIL: {args.level}: {error}")
        return 1
    counts = layout.counts
    print(f"components {counts['components']}, nets {counts['nets']}, standard cells {counts['standard cells']}, "
          f"fillers and taps {counts['physical']}, macros {counts['macros']}")
    print(f"registers {len(layout.registers)}, "
          f"standard-cell area {layout.cell_area:.3f} um2 without fillers, taps and macros")

    if not layout.registers or not layout.spares:
        missing = [what for what, found in (("registers", layout.registers), ("spares", layout.spares)) if not found]
        print(f"SPARE CHECK FAIL: {args.level}: no {' and no '.join(missing)} in {args.def_file}")
        return 1

    faults = Faults()
    used = mark_used(layout, fix, faults)
    groups = sort_groups(layout, rule, faults)
    check_cells(groups, rule, config, faults)
    check_connections(layout, groups, config, faults)
    check_loads(layout, used, faults)
    farthest, far = check_distances(layout, groups, config, faults)

    found = " ".join(f"{group:02d}" for group in sorted(groups))
    print(f"groups found: {len(groups)} of {rule['groups']}: {found or 'none'}")
    roles = Counter(instance.role for members in groups.values() for instance in members)
    expected = {name: sum(expected_count(role, group) for group in range(rule["groups"]))
                for name, role in rule["roles"].items()}
    print("cells per role: " + ", ".join(f"{name} {roles[name]}/{expected[name]}" for name in rule["roles"]))
    voltages = {group: {instance.master.rsplit("_", 1)[-1] for instance in members}
                for group, members in groups.items()}
    flavours = Counter(instance.master.rsplit("_", 1)[-1] for instance in layout.spares)
    mixed = " ".join(f"{group:02d}" for group, found in sorted(voltages.items()) if len(found) > 1)
    print("spare threshold voltages: " + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
          + f", groups of more than one: {mixed or 'none'}")
    spare_area = sum(instance.size()[0] * instance.size()[1] for instance in layout.spares)
    share = 100.0 * spare_area / layout.cell_area if layout.cell_area else 0.0
    print(f"spare cells {len(layout.spares)}, area {spare_area:.3f} um2, {share:.2f}% of the standard-cell area")
    if fix is None:
        print("used spares: none, no fix list given")
    else:
        print(f"fix list {fix.path}: {fix.lines} connections, {fix.lines - fix.others} of them on "
              f"{len(fix.spares)} spares, {fix.others} on other cells, which this check leaves alone")
        print(f"used spares {len(used)} of {len(layout.spares)}, group centres taken from the "
              f"{len(layout.spares) - len(used)} unused cells")
        for instance in used:
            role = f"{instance.role}, group {instance.group:02d}" if instance.role else "no role"
            print(f"used {instance.bare} ({role}, {instance.master}): {describe(layout, instance)}")
    if farthest:
        distance, group, register = farthest
        print(f"largest register-to-group distance {distance:.2f} um ({register.bare} to group {group:02d}), "
              f"limit {config['radius_um']:g} um, {far} registers over it")
    else:
        print("largest register-to-group distance: none measured")
        faults.add("register too far", "no group has a placed cell")
    faults.report()

    if faults.total():
        print(f"SPARE CHECK FAIL: {args.level}: faults {faults.summary()}")
        return 1
    print(f"SPARE CHECK PASS: {args.level}: {len(groups)} groups, {len(layout.spares)} cells, {len(used)} used, "
          f"farthest register {farthest[0]:.2f} um from a group")
    return 0


def table(args):
    config, rule = read_config(args.level, args.groups)
    try:
        layout, fix = parse(args, config)
    except Unreadable as error:
        print(f"spare table: {error}")
        return 1
    faults = Faults()
    used = mark_used(layout, fix, faults)
    if faults.total():
        faults.report()
        print(f"spare table: {args.def_file} lacks spares that the fix list uses")
        return 1
    groups = sort_groups(layout, rule, faults)
    if not groups:
        print(f"spare table: no spares in {args.def_file}")
        return 1
    order = list(rule["roles"])
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "group", "instance", "cell", "x_um", "y_um", "orientation",
                         "used", "output_net", "loads"])
        for group, members in sorted(groups.items()):
            for instance in sorted(members, key=lambda item: (order.index(item.role), item.index)):
                x = f"{instance.x:.3f}" if instance.x is not None else ""
                y = f"{instance.y:.3f}" if instance.y is not None else ""
                state, nets, loads = "no", [], []
                if instance.used is not None:
                    state = "yes"
                    for _, net, others in listed_loads(layout, instance):
                        nets.append(net or "")
                        loads += [f"{bare(name)}/{pin}" for name, pin in others]
                writer.writerow([rule["design"], f"{group:02d}", instance.bare, instance.master, x, y,
                                 instance.orient or "", state, " ".join(nets), " ".join(loads)])
    rows = sum(len(members) for members in groups.values())
    print(f"spare table: {args.out}, {rows} cells in {len(groups)} groups, {len(used)} of them used")
    if faults.total():
        print(f"spare table: {faults.total()} spares left out, outside the naming convention")
    return 0


def net_text(name, connections, lines, header_end):
    index, column = header_end
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    return [f"    - {name} {pins} {lines[index][column:]}"] + lines[index + 1:]


def connect(args):
    # copy a DEF with pins moved onto other nets, in the fix list's own INSTANCE PIN NET form,
    # as a fault for the check to find
    moves = []
    for line in args.line:
        words = line.split()
        if len(words) != 3:
            print(f"spare connect: not an instance, a pin and a net: {line}")
            return 1
        moves.append((bare(words[0]), words[1], bare(words[2])))
    components, nets = {}, set()
    with open(args.def_file, encoding="latin-1") as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                for statement, _ in component_statements(stream, args.def_file):
                    name = statement.split(None, 2)[1]
                    components[bare(name)] = name
            elif line.startswith("NETS "):
                nets = {bare(name) for name, _, _, _ in net_statements(stream, args.def_file)}
    missing = [instance for instance, _, _ in moves if instance not in components]
    if missing:
        print(f"spare connect: {', '.join(missing)} not in the components of {args.def_file}")
        return 1
    moved = {(instance, pin): net for instance, pin, net in moves}
    arriving = defaultdict(list)
    for instance, pin, net in moves:
        arriving[net].append((components[instance], pin))
    new = [net for net in arriving if net not in nets]

    emptied = 0
    with open(args.def_file, encoding="latin-1") as stream, open(args.out, "w", encoding="latin-1") as out:
        for line in stream:
            if not line.startswith("NETS "):
                out.write(line)
                continue
            statements = list(net_statements(stream, args.def_file))
            kept_nets = []
            for name, connections, lines, header_end in statements:
                kept = [connection for connection in connections if (bare(connection[0]), connection[1]) not in moved]
                kept += arriving.get(bare(name), [])
                if kept == connections:
                    kept_nets.append(lines)
                elif kept:
                    kept_nets.append(net_text(name, kept, lines, header_end))
                else:
                    emptied += 1
            out.write(f"NETS {int(line.split()[1]) - emptied + len(new)} ;\n")
            for lines in kept_nets:
                out.writelines(lines)
            for net in new:
                pins = " ".join(f"( {instance} {pin} )" for instance, pin in arriving[net])
                out.write(f"    - {net} {pins} + USE SIGNAL ;\n")
            out.write("END NETS\n")
    shown = ", ".join(f"{instance} {pin} to {net}" for instance, pin, net in moves)
    print(f"spare connect: {args.out} with {shown}, {len(new)} nets new and {emptied} left empty")
    return 0


def drop(args):
    # copy a DEF without one group's components and every connection to them
    prefix = f"spare_{args.group}_"
    dropped = set()
    emptied = 0
    with open(args.def_file, encoding="latin-1") as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                for statement, _ in component_statements(stream, args.def_file):
                    name = statement.split(None, 2)[1]
                    if bare(name).startswith(prefix):
                        dropped.add(name)
            elif line.startswith("NETS "):
                emptied = sum(1 for _, connections, _, _ in net_statements(stream, args.def_file)
                              if connections and all(name in dropped for name, _ in connections))
    if not dropped:
        print(f"spare drop: no components of group {args.group} in {args.def_file}")
        return 1

    with open(args.def_file, encoding="latin-1") as stream, open(args.out, "w", encoding="latin-1") as out:
        for line in stream:
            if line.startswith("COMPONENTS "):
                out.write(f"COMPONENTS {int(line.split()[1]) - len(dropped)} ;\n")
                for statement, lines in component_statements(stream, args.def_file):
                    if statement.split(None, 2)[1] not in dropped:
                        out.writelines(lines)
                out.write("END COMPONENTS\n")
            elif line.startswith("NETS "):
                out.write(f"NETS {int(line.split()[1]) - emptied} ;\n")
                for name, connections, lines, header_end in net_statements(stream, args.def_file):
                    kept = [connection for connection in connections if connection[0] not in dropped]
                    if len(kept) == len(connections):
                        out.writelines(lines)
                    elif kept:
                        out.writelines(net_text(name, kept, lines, header_end))
                out.write("END NETS\n")
            else:
                out.write(line)
    print(f"spare drop: {args.out} without {len(dropped)} components of group {args.group} "
          f"and {emptied} nets left empty")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of a level's final DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("check", "table"):
        command = commands.add_parser(name)
        command.add_argument("level", choices=LEVELS)
        command.add_argument("def_file")
        command.add_argument("--lef", action="append", default=[])
        command.add_argument("--groups", type=int, help="number of groups, in place of the table's")
        command.add_argument("--used", help="fix list of INSTANCE PIN NET lines, the spares by their spare_ lines")
        if name == "table":
            command.add_argument("--out", required=True)
    command = commands.add_parser("connect")
    command.add_argument("def_file")
    command.add_argument("--line", action="append", required=True, help="INSTANCE PIN NET")
    command.add_argument("--out", required=True)
    command = commands.add_parser("drop")
    command.add_argument("def_file")
    command.add_argument("--group", required=True, help="two-digit group index")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"check": check, "table": table, "connect": connect, "drop": drop}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
