#!/usr/bin/env python3
"""Hold a placed tile or engine, and the flow's settings, to the floorplan and scan targets."""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

TARGETS = Path(__file__).with_name("floorplan_targets.toml")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "ROWS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match[1] if match else None
    return found


class Design:
    def __init__(self, path, sizes):
        text = Path(path).read_text(errors="replace")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units[1])
        self.die = [int(value) / self.dbu for value in die.groups()]
        parts = sections(text)
        for name in ("COMPONENTS", "PINS", "NETS"):
            if parts[name] is None:
                raise ValueError(f"{path}: no {name} section")
        self.rows = [
            (float(x) / self.dbu, float(y) / self.dbu, int(count))
            for x, y, count in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1", text, re.M)
        ]
        self.components = {}
        for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\( (-?\d+) (-?\d+) \) (\S+))?",
            parts["COMPONENTS"],
            re.M,
        ):
            if master not in sizes:
                raise ValueError(f"{path}: master {master} of {name} is in no LEF given")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = {
                "master": master,
                "status": status,
                "x": int(x) / self.dbu if x else None,
                "y": int(y) / self.dbu if y else None,
                "orient": orient,
                "width": width,
                "height": height,
            }
        self.pins = {}
        for block in re.split(r"^\s*- ", parts["PINS"], flags=re.M)[1:]:
            name = block.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
            special = "+ SPECIAL" in block or "USE POWER" in block or "USE GROUND" in block
            direction = re.search(r"\+ DIRECTION (\S+)", block)
            self.pins[name] = {
                "direction": direction[1] if direction else None,
                "layer": layer[1] if layer else None,
                "x": int(place[1]) / self.dbu if place else None,
                "y": int(place[2]) / self.dbu if place else None,
                "supply": special,
            }
        self.nets = {}
        for block in re.split(r"^\s*- ", parts["NETS"], flags=re.M)[1:]:
            head = block.split("+")[0]
            name = head.split()[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)


def side(design, pin, tolerance=1.0):
    x0, y0, x1, y1 = design.die
    x, y = pin["x"], pin["y"]
    if x is None:
        return None
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    best = min(distances, key=distances.get)
    return best if distances[best] <= tolerance else None


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match[1]) if match else None


def trace_chains(design, chains, flop_pattern, pass_cells):
    """Follow each scan_in[k] through flops and buffer trees to scan_out[k]; return {k: flops} and faults."""
    by_pin = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net

    def next_stops(net, chain):
        # every scan input or chain end reached from this net through buffers and inverters
        stops, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    if pin == f"scan_out[{chain}]":
                        stops.append(("end", None))
                    continue
                master = design.components.get(instance, {}).get("master", "")
                if re.match(flop_pattern, master) and pin == "SI":
                    stops.append(("flop", instance))
                elif re.match(pass_cells, master) and pin == "A" and by_pin.get((instance, "Y")):
                    queue.append(by_pin[(instance, "Y")])
        return stops

    faults, lengths = [], {}
    for chain in range(chains):
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            faults.append(f"scan_in[{chain}] drives no net")
            continue
        flops, visited = 0, set()
        while True:
            stops = next_stops(net, chain)
            if len(stops) != 1:
                faults.append(f"chain {chain} has {len(stops)} next stops at net {net} after {flops} flops")
                break
            kind, instance = stops[0]
            if kind == "end":
                lengths[chain] = flops
                break
            if instance in visited:
                faults.append(f"chain {chain} loops at {instance}")
                break
            visited.add(instance)
            flops += 1
            net = by_pin.get((instance, "QN")) or by_pin.get((instance, "Q"))
            if net is None:
                faults.append(f"chain {chain} stops at {instance}, whose output drives nothing")
                break
    return lengths, faults


def check_settings(paths, most):
    faults = []
    for path in paths:
        text = Path(path).read_text(errors="replace")
        found = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)(?:\s+-clock\s+M(\d+)-M(\d+))?", text)
        if not found:
            faults.append(f"{path}: no set_routing_layers")
        for low, high, clock_low, clock_high in found:
            for top in (high, clock_high):
                if top and int(top) > most:
                    faults.append(f"{path}: routing reaches M{top}, above M{most}")
    return faults


def port_buffers(design, macros, clock_ports, cell_pattern):
    """Distance in um from each signal pin but the clock's to the one cell on its net, with the
    cell's name; the inputs that nothing reads; and the pins whose net holds more than one
    cell, or one that is no buffer or tie cell. Pins of hardened blocks (macros) do not count."""
    distances, unread, faults = [], [], []
    pin_nets = {}
    for net, terms in design.nets.items():
        for owner, pin in terms:
            if owner == "PIN":
                pin_nets[pin] = net
    for name, pin in design.pins.items():
        if pin["supply"] or name in clock_ports:
            continue
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        net = pin_nets.get(name)
        cells = [owner for owner, _ in design.nets.get(net, []) if owner != "PIN"
                 and design.components.get(owner, {}).get("master") not in macros]
        if not cells and pin["direction"] == "INPUT":
            unread.append(name)
            continue
        if len(cells) != 1:
            faults.append(f"pin {name} meets {len(cells)} cells, not one buffer")
            continue
        cell = design.components[cells[0]]
        if not re.match(cell_pattern, cell["master"]):
            faults.append(f"pin {name} meets {cells[0]}, a {cell['master']}, not a buffer")
            continue
        centre_x = cell["x"] + cell["width"] / 2
        centre_y = cell["y"] + cell["height"] / 2
        distances.append((abs(centre_x - pin["x"]) + abs(centre_y - pin["y"]), name, cells[0]))
    return sorted(distances, reverse=True), unread, faults


def check_port_buffers(design, macros, level, targets, figures):
    """The farthest port buffer from its pin, held to the level's limit."""
    spec = targets[level]
    distances, unread, faults = port_buffers(design, macros, targets["clock_ports"], targets["port_cell_pattern"])
    if not distances:
        return faults + ["no port buffer found"]
    far, name, cell = distances[0]
    figures["farthest_port_buffer"] = f"{far:.1f} um, {cell} at pin {name}"
    figures["port_buffers"] = len(distances)
    figures["unread_inputs"] = len(unread)
    limit = spec["port_buffer_max_um"]
    # ports whose buffers are not yet at their pins: held to the bound that they keep now, and
    # reported as open on every run
    opened = spec.get("port_buffer_open")
    held = distances
    if opened:
        pattern = re.compile(opened["pattern"])
        open_ports = [entry for entry in distances if pattern.match(entry[1])]
        held = [entry for entry in distances if not pattern.match(entry[1])]
        if not open_ports:
            faults.append(f"no port matches the open pattern {opened['pattern']}")
        else:
            open_far, open_name, open_cell = open_ports[0]
            over = [entry for entry in open_ports if entry[0] > opened["max_um"]]
            if over:
                faults.append(f"{len(over)} port buffers of the open ports farther than {opened['max_um']} um, "
                              f"the farthest {open_cell} at {open_far:.1f} um from {open_name}")
            beyond = sum(1 for entry in open_ports if entry[0] > limit)
            figures["open_port_buffers"] = (f"{beyond} of {len(open_ports)} beyond {limit} um, the farthest "
                                            f"{open_far:.1f} um at {open_name}: open, {opened['reason']}")
    over = [entry for entry in held if entry[0] > limit]
    if over:
        faults.append(f"{len(over)} port buffers farther than {limit} um from their pins, "
                      f"the farthest {over[0][2]} at {over[0][0]:.1f} um from {over[0][1]}")
    if held:
        figures["farthest_held_port_buffer"] = f"{held[0][0]:.1f} um, {held[0][2]} at pin {held[0][1]}"
    return faults


def check_tile(design, targets, args):
    faults, figures = [], {}
    x0, y0, x1, y1 = design.die
    core = sum(count * 0.054 for _, _, count in design.rows) * 0.27 if design.rows else None
    if not core:
        faults.append("no rows: core area unknown")
        return faults, figures
    cell_area = sum(c["width"] * c["height"] for c in design.components.values()
                    if not re.match(targets["filler_pattern"], c["master"]))
    figures["utilization_pct"] = round(100 * cell_area / core, 2)
    if figures["utilization_pct"] > targets["tile"]["utilization_max_pct"]:
        faults.append(f"utilization {figures['utilization_pct']}% over {targets['tile']['utilization_max_pct']}%")
    unplaced = [n for n, c in design.components.items() if c["status"] not in ("PLACED", "FIXED")]
    if unplaced:
        faults.append(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        if side(design, pin) != targets["tile"]["pin_side"]:
            faults.append(f"pin {name} is not on the {targets['tile']['pin_side']} edge")
        number = layer_number(pin["layer"])
        if number is None or number > targets["tile"]["top_layer"]:
            faults.append(f"pin {name} on layer {pin['layer']}")
    plain = [n for n, c in design.components.items() if re.match(targets["plain_flop_pattern"], c["master"])]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    flops = [n for n, c in design.components.items() if re.match(targets["scan_flop_pattern"], c["master"])]
    lengths, chain_faults = trace_chains(design, targets["tile"]["chains"], targets["scan_flop_pattern"], targets["pass_pattern"])
    faults += chain_faults
    figures["flops"] = len(flops)
    figures["chain_lengths"] = [lengths.get(k) for k in range(targets["tile"]["chains"])]
    for chain, length in lengths.items():
        if length > targets["chain_max_flops"]:
            faults.append(f"chain {chain} holds {length} flops, over {targets['chain_max_flops']}")
    if not chain_faults and sum(lengths.values()) != len(flops):
        faults.append(f"chains hold {sum(lengths.values())} of {len(flops)} scan flops")
    faults += check_port_buffers(design, [], "tile", targets, figures)
    faults += check_settings(args.settings, targets["tile"]["top_layer"])
    return faults, figures


def check_engine(design, targets, args):
    faults, figures = [], {}
    spec = targets["engine"]
    x0, y0, x1, y1 = design.die
    figures["aspect"] = round((x1 - x0) / (y1 - y0), 3)
    if not spec["aspect_min"] <= figures["aspect"] <= spec["aspect_max"]:
        faults.append(f"outline {x1 - x0:.2f} x {y1 - y0:.2f} um is {figures['aspect']}:1")
    tiles = {n: c for n, c in design.components.items() if c["master"] == spec["tile_master"]}
    figures["tiles"] = len(tiles)
    if len(tiles) != spec["tiles"]:
        faults.append(f"{len(tiles)} tiles, not {spec['tiles']}")
        return faults, figures
    middle = (y0 + y1) / 2
    north = sorted((c for c in tiles.values() if c["y"] > middle), key=lambda c: c["x"])
    south = sorted((c for c in tiles.values() if c["y"] <= middle), key=lambda c: c["x"])
    for row, orient in ((north, spec["north_orient"]), (south, spec["south_orient"])):
        for tile in row:
            if tile["orient"] != orient or tile["status"] != "FIXED":
                faults.append(f"tile at x {tile['x']} is {tile['status']} {tile['orient']}, not FIXED {orient}")
    if len(north) != len(south):
        faults.append("rows hold different numbers of tiles")
        return faults, figures
    spine = min(n["y"] for n in north) - max(s["y"] + s["height"] for s in south)
    figures["spine_um"] = round(spine, 3)
    if spine > spec["spine_max_um"] or spine <= 0:
        faults.append(f"spine is {spine:.3f} um high")
    channels = []
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            channels.append(round(right["x"] - (left["x"] + left["width"]), 3))
    figures["channel_max_um"] = max(channels)
    if max(channels) > spec["channel_max_um"] or min(channels) < 0:
        faults.append(f"channels from {min(channels)} to {max(channels)} um")
    # keep-outs: only buffers and inverters between tile columns
    boxes = [(t["x"], t["y"], t["x"] + t["width"], t["y"] + t["height"]) for t in tiles.values()]
    low = min(b[1] for b in boxes)
    high = max(b[3] for b in boxes)
    stray = []
    for name, cell in design.components.items():
        if cell["master"] == spec["tile_master"] or cell["x"] is None:
            continue
        if re.match(targets["filler_pattern"], cell["master"]) or re.match(spec["channel_pattern"], cell["master"]):
            continue
        cx, cy = cell["x"] + cell["width"] / 2, cell["y"] + cell["height"] / 2
        in_spine = max(s["y"] + s["height"] for s in south) <= cy <= min(n["y"] for n in north)
        if low <= cy <= high and not in_spine:
            stray.append(name)
    figures["cells_outside_spine"] = len(stray)
    if stray:
        faults.append(f"{len(stray)} logic cells outside the spine, such as {stray[0]}")
    # pins
    for name, pin in design.pins.items():
        if pin["supply"]:
            continue
        base = name.split("[")[0]
        wanted = "south"
        for pattern, edge in spec["pin_sides"].items():
            if re.fullmatch(pattern, base):
                wanted = edge
                break
        if side(design, pin) != wanted:
            faults.append(f"pin {name} is not on the {wanted} edge")
        number = layer_number(pin["layer"])
        if number is None or number > spec["top_layer"]:
            faults.append(f"pin {name} on layer {pin['layer']}")
    for west, east in spec["mirrored_pins"].items():
        for name, pin in design.pins.items():
            if not name.startswith(west):
                continue
            partner = design.pins.get(east + name[len(west):])
            if partner is None:
                faults.append(f"{name} has no east partner")
            elif partner["layer"] != pin["layer"] or abs(partner["y"] - pin["y"]) > 0.0005:
                faults.append(f"{name} and its east partner differ in layer or offset")
    faults += check_port_buffers(design, [spec["tile_master"]], "engine", targets, figures)
    faults += check_settings(args.settings, spec["top_layer"])
    return faults, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "engine"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--ports-only", action="store_true",
                        help="hold only the port buffers to their pins, as on a routed layout")
    args = parser.parse_args()
    targets = tomllib.loads(TARGETS.read_text())
    try:
        design = Design(args.def_file, read_lef_sizes(args.lef))
        if args.ports_only:
            figures = {}
            macros = [] if args.level == "tile" else [targets["engine"]["tile_master"]]
            faults = check_port_buffers(design, macros, args.level, targets, figures)
        else:
            faults, figures = (check_tile if args.level == "tile" else check_engine)(design, targets, args)
    except (OSError, ValueError, KeyError) as error:
        print(f"FLOORPLAN FAIL: cannot check: {error}")
        return 1
    for key, value in figures.items():
        print(f"{args.level} {key} {value}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"FLOORPLAN {'FAIL' if faults else 'PASS'}: {args.level} {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
