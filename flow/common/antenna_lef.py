#!/usr/bin/env python3
"""Write a copy of a macro's abstract LEF in which every signal pin carries the gate and
diffusion area that its net reaches inside the routed level."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db

AREA_KEYWORDS = ("ANTENNAGATEAREA", "ANTENNADIFFAREA")
SUPPLY_USES = ("POWER", "GROUND")
NETLIST_SCALE = {"n": 1e-3, "u": 1.0}


class ViewError(Exception):
    pass


def netlist_length(text):
    match = re.fullmatch(r"([0-9.]+(?:e-?[0-9]+)?)([nu])", text)
    if not match:
        raise ViewError(f"unreadable device size {text}")
    return float(match.group(1)) * NETLIST_SCALE[match.group(2)]


def read_netlists(paths):
    """{cell: {"ports": [...], "gate": {pin: um2}, "source_drain": {pin, ...}}}"""
    cells = {}
    for path in paths:
        name = None
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                words = line.split()
                if not words or words[0].startswith("*"):
                    continue
                if words[0].upper() == ".SUBCKT":
                    name = words[1]
                    cells[name] = {"ports": words[2:], "gate": defaultdict(float), "source_drain": set()}
                elif words[0].upper() == ".ENDS":
                    name = None
                elif name and words[0][0] in "Mm":
                    if len(words) < 7:
                        raise ViewError(f"{path}:{number}: unparsed device")
                    drain, gate, source = words[1:4]
                    sizes = dict(word.split("=", 1) for word in words[6:] if "=" in word)
                    if "w" not in sizes or "l" not in sizes:
                        raise ViewError(f"{path}:{number}: device without w or l")
                    cells[name]["gate"][gate] += netlist_length(sizes["w"]) * netlist_length(sizes["l"])
                    cells[name]["source_drain"].update((drain, source))
                elif name:
                    raise ViewError(f"{path}:{number}: unparsed line in {name}")
    return cells


def read_macro_pins(paths):
    """{macro: {pin: {"DIRECTION": ..., "USE": ..., keyword: area}}} from cell or block LEFs."""
    macros = {}
    for path in paths:
        macro = pin = None
        definitions = False
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                # a property's definition names its object type, MACRO among them
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif definitions:
                    continue
                elif words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif macro and words[0] == "PIN" and pin is None:
                    pin = words[1]
                    macros[macro][pin] = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin and words[0] in ("DIRECTION", "USE"):
                    macros[macro][pin][words[0]] = words[1]
                elif pin and words[0] in AREA_KEYWORDS:
                    macros[macro][pin][words[0]] = macros[macro][pin].get(words[0], 0.0) + float(words[1])
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return macros


def measure_diffusion(paths, wanted):
    """{cell: {pin: um2}}: the diffusion that each labelled pin of the cell's layout reaches.

    Diffusion is the active area outside gate and dummy poly. A piece of it belongs to a pin
    when the source-drain local interconnect on it leads through V0, M1, V1 and M2 to the pin's
    label, so shared diffusion between two fingers is counted once, as drawn."""
    found = {}
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        for cell in layout.each_cell():
            if cell.name not in wanted or cell.name in found:
                continue
            extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))

            def drawn(layer, datatype):
                return extraction.make_layer(layout.layer(layer, datatype))

            diffusion = drawn(11, 0) - drawn(7, 0) - drawn(8, 0)
            extraction.register(diffusion, "diffusion")
            chain = [diffusion, drawn(17, 0), drawn(18, 0), drawn(19, 0), drawn(21, 0), drawn(20, 0)]
            for lower, upper in zip(chain, chain[1:]):
                extraction.connect(lower)
                extraction.connect(lower, upper)
            extraction.connect(chain[-1])
            extraction.connect(chain[3], extraction.make_text_layer(layout.layer(19, 251), "m1_label"))
            extraction.connect(chain[5], extraction.make_text_layer(layout.layer(20, 251), "m2_label"))
            extraction.extract_netlist()
            circuit = extraction.netlist().circuit_by_name(cell.name)
            areas = {}
            for net in circuit.each_net():
                if net.name:
                    region = extraction.shapes_of_net(net, diffusion, True)
                    areas[net.name] = region.area() * layout.dbu * layout.dbu
            found[cell.name] = areas
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise ViewError(f"no layout for {', '.join(missing)}")
    return found


def read_def(path):
    """(components {instance: master}, nets {pin: (net, [(instance, pin), ...])})"""
    components = {}
    pin_nets = {}
    section = None
    parsing = inside = False
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = {"name": words[1], "connections": []}
                    words = words[2:]
                    parsing = True
                    inside = False
                if not parsing:
                    continue
                for index, word in enumerate(words):
                    if word == "(":
                        inside = True
                        net["connections"].append((words[index + 1], words[index + 2]))
                    elif word == ")":
                        inside = False
                    elif not inside and (word.startswith("+") or word == ";"):
                        parsing = False
                        pins = [pin for owner, pin in net["connections"] if owner == "PIN"]
                        cells = [item for item in net["connections"] if item[0] != "PIN"]
                        for pin in pins:
                            pin_nets[pin.replace("\\", "")] = (net["name"], cells)
                        break
    if section is not None:
        raise ViewError(f"{path}: section {section} does not end")
    return components, pin_nets


def number(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def annotate(lef_lines, areas):
    """The LEF's lines with each pin's area statements added before its first PORT.

    A zero area is left out, not written as 0. No ANTENNAMODEL or per-layer area is written,
    because the kit's technology LEF has no antenna rules to refer to."""
    written = []
    pin = None
    placed = set()
    for line in lef_lines:
        words = line.split()
        if words[:1] == ["PIN"] and pin is None:
            pin = words[1]
        elif pin and words[:1] == ["PORT"] and pin not in placed:
            indent = re.match(r"\s*", written[-1]).group(0)
            for keyword in AREA_KEYWORDS:
                if areas.get(pin, {}).get(keyword):
                    written.append(f"{indent}{keyword} {number(areas[pin][keyword])} ;\n")
            placed.add(pin)
        elif pin and words[:1] and words[0] in AREA_KEYWORDS:
            raise ViewError(f"pin {pin} already has {words[0]}")
        elif pin and words[:2] == ["END", pin]:
            pin = None
        written.append(line)
    missing = sorted(set(areas) - placed)
    if missing:
        raise ViewError(f"no PORT found for pins {', '.join(missing[:5])}")
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout_def", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", required=True, help="abstract LEF of the level")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="transistor netlists of the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--block-lef", nargs="*", default=[], help="annotated LEFs of the blocks placed in the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        netlists = read_netlists(arguments.netlist)
        cells = read_macro_pins(arguments.cell_lef)
        blocks = read_macro_pins(arguments.block_lef)
        level = read_macro_pins([arguments.lef])
        if len(level) != 1:
            raise ViewError(f"{arguments.lef} holds {len(level)} macros")
        macro, level_pins = next(iter(level.items()))
        components, pin_nets = read_def(arguments.layout_def)

        # masters on the pin nets
        signal_pins = [pin for pin, data in level_pins.items() if data["USE"] not in SUPPLY_USES]
        missing = [pin for pin in signal_pins if pin not in pin_nets]
        if missing:
            raise ViewError(f"{arguments.layout_def}: no net for pins {', '.join(missing[:5])}")
        masters = set()
        for pin in signal_pins:
            for instance, _ in pin_nets[pin][1]:
                if instance not in components:
                    raise ViewError(f"net {pin_nets[pin][0]}: unknown instance {instance}")
                masters.add(components[instance])
        unknown = sorted(master for master in masters if master not in cells and master not in blocks)
        if unknown:
            raise ViewError(f"no LEF for {', '.join(unknown)}")
        standard = sorted(master for master in masters if master in cells)
        no_netlist = [master for master in standard if master not in netlists]
        if no_netlist:
            raise ViewError(f"no transistor netlist for {', '.join(no_netlist)}")
        diffusion = measure_diffusion(arguments.gds, standard)

        # layout and netlist must agree on which pins reach a drain or source
        for master in standard:
            for pin in netlists[master]["ports"]:
                if cells[master].get(pin, {}).get("USE") in SUPPLY_USES:
                    continue
                if pin not in diffusion[master]:
                    raise ViewError(f"{master}: no label {pin} in the layout")
                if (diffusion[master][pin] > 0) != (pin in netlists[master]["source_drain"]):
                    raise ViewError(f"{master} {pin}: layout and netlist disagree on its diffusion")

        areas = {}
        report = []
        for pin in signal_pins:
            net, connections = pin_nets[pin]
            total = dict.fromkeys(AREA_KEYWORDS, 0.0)
            lines = []
            for instance, terminal in connections:
                master = components[instance]
                if master in blocks:
                    if terminal not in blocks[master]:
                        raise ViewError(f"{master} has no pin {terminal}")
                    data = blocks[master][terminal]
                    gate = data.get("ANTENNAGATEAREA", 0.0)
                    diff = data.get("ANTENNADIFFAREA", 0.0)
                else:
                    if terminal not in cells[master] or terminal not in netlists[master]["ports"]:
                        raise ViewError(f"{master} has no pin {terminal}")
                    data = cells[master][terminal]
                    if data["USE"] in SUPPLY_USES:
                        raise ViewError(f"net {net} reaches supply pin {terminal} of {instance}")
                    gate = netlists[master]["gate"].get(terminal, 0.0)
                    diff = diffusion[master][terminal]
                total["ANTENNAGATEAREA"] += gate
                total["ANTENNADIFFAREA"] += diff
                lines.append(f"    {instance} {master} {terminal} {data['DIRECTION'].lower()} "
                             f"gate {number(gate)} diffusion {number(diff)}")
            areas[pin] = total
            report.append(f"{pin} net {net} gate {number(total['ANTENNAGATEAREA'])} "
                          f"diffusion {number(total['ANTENNADIFFAREA'])}")
            report.extend(lines)

        with open(arguments.lef) as channel:
            annotated = annotate(channel.readlines(), areas)
    except (OSError, ValueError, IndexError, KeyError, ViewError) as error:
        print(f"antenna view of {arguments.lef} failed: {error}", file=sys.stderr)
        return 1

    with open(arguments.out, "w") as channel:
        channel.writelines(annotated)
    summary = [f"{macro}: {len(signal_pins)} signal pins, supply pins left without antenna data"]
    for keyword in AREA_KEYWORDS:
        values = [area[keyword] for area in areas.values() if area[keyword] > 0]
        span = f" from {number(min(values))} to {number(max(values))} um2" if values else ""
        summary.append(f"{keyword} on {len(values)} pins{span}")
    bare = sorted(pin for pin, area in areas.items() if not any(area.values()))
    summary.append(f"pins with neither: {len(bare)}" + (f" ({' '.join(bare)})" if bare else ""))
    with open(arguments.report, "w") as channel:
        channel.write("\n".join(summary + [""] + report) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
