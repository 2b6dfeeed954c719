#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan output back to its scan input and
compared with the chain list that the stitching step wrote."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
IDENTIFIER = re.compile(r"[A-Za-z_\\]")
CONSTANT = re.compile(r"\d*'")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")
DIRECTIONS = ("input", "output", "inout")


class Broken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_models(files):
    models = {}
    for file in files:
        text = Path(file).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            body = re.sub(r"//[^\n]*", "", match[3].split("specify")[0])
            outputs = set()
            inputs = set()
            for direction, names in re.findall(r"\b(input|output)\s+([^;]+);", body):
                (outputs if direction == "output" else inputs).update(name.strip() for name in names.split(","))
            gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", body, re.M)
            kind = None
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                terminals = [terminal.strip() for terminal in gates[0][1].split(",")]
                if terminals == [*outputs, *inputs]:
                    kind = gates[0][0]
            models[match[1]] = (outputs, inputs, kind)
    return models


class Parser:
    def __init__(self, file):
        text = Path(file).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.file = file
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Broken(f"{self.file}: expected {expected or 'more text'} at token {self.position}, found {token}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(plain(self.take()))
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token == "wire":
                bits = self.range()
                while True:
                    name = plain(self.take())
                    if token in DIRECTIONS:
                        module.ports[name] = token
                    if bits:
                        module.ranges[name] = bits
                    if self.take() == ";":
                        break
            elif token == "assign":
                raise Broken(f"{self.file}: {module.name} has an assign statement, which the tracer does not follow")
            else:
                module.instances.append(self.instance(token))

    def instance(self, cell):
        instance = Instance(cell, plain(self.take()))
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return instance

    # bits of a connection, most significant first; a plain name stands for its whole range
    def expression(self):
        token = self.take()
        if token == "{":
            bits = self.expression()
            while self.take() == ",":
                bits += self.expression()
            return bits
        if CONSTANT.match(token):
            return [f"constant {token}"]
        if not IDENTIFIER.match(token):
            raise Broken(f"{self.file}: unexpected {token} in a connection")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        return [("range", token)]


class Design:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models

    def bits(self, module, name):
        if name not in module.ranges:
            return [name]
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def pin_bits(self, instance, pin):
        if instance.cell in self.modules:
            return self.bits(self.modules[instance.cell], pin)
        return [pin]

    def connections(self, module, instance):
        connected = {}
        for pin, bits in instance.pins.items():
            nets = []
            for bit in bits:
                nets += self.bits(module, bit[1]) if isinstance(bit, tuple) else [bit]
            pins = self.pin_bits(instance, pin)
            if len(nets) != len(pins):
                raise Broken(f"{module.name}: {instance.name} pin {pin} has {len(pins)} bits and {len(nets)} nets")
            connected.update(zip(pins, nets))
        return connected

    def outputs(self, instance):
        if instance.cell in self.modules:
            block = self.modules[instance.cell]
            return {bit for port, direction in block.ports.items() if direction == "output"
                    for bit in self.bits(block, port)}
        if instance.cell not in self.models:
            raise Broken(f"no cell model for {instance.cell} ({instance.name})")
        return self.models[instance.cell][0]


class Tracer:
    def __init__(self, design, name, block=None):
        self.design = design
        self.module = design.modules.get(name)
        if self.module is None:
            raise Broken(f"no module {name} in the netlists")
        self.block = block
        self.pins = {}
        self.drivers = {}
        for port, direction in self.module.ports.items():
            if direction != "output":
                for bit in design.bits(self.module, port):
                    self.drivers.setdefault(bit, []).append((None, bit))
        for instance in self.module.instances:
            self.pins[instance.name] = self.design.connections(self.module, instance)
            for pin in self.design.outputs(instance):
                net = self.pins[instance.name].get(pin)
                if net is not None:
                    self.drivers.setdefault(net, []).append((instance, pin))
        self.scan_flops = {instance.name for instance in self.module.instances
                           if SCAN_FLOP.match(instance.cell) and not SPARE.match(instance.name)}
        self.sources = {}

    # walks from scan_out[bit] back to a scan input; gives the stages in shift order and
    # the number of inversions on the way
    def trace(self, bit):
        label = f"{self.module.name} scan_out[{bit}]"
        net = f"scan_out[{bit}]"
        stages = []
        buffers = 0
        inversions = 0
        seen = set()
        while True:
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise Broken(f"{label}: net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance is None:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if not match:
                    raise Broken(f"{label}: reaches input port {pin}")
                stages.reverse()
                return int(match[1]), stages, buffers, inversions
            if instance.name in seen:
                raise Broken(f"{label}: loops through {instance.name}")
            seen.add(instance.name)
            pins = self.pins[instance.name]
            if instance.cell == self.block:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise Broken(f"{label}: reaches {instance.name} pin {pin}")
                stages.append(("block", instance.name, int(match[1])))
                net = pins.get(f"scan_in[{match[1]}]")
            elif SCAN_FLOP.match(instance.cell):
                if pin != "QN":
                    raise Broken(f"{label}: reaches {instance.name} pin {pin}, not QN")
                stages.append(("flop", instance.name))
                inversions += 1
                net = pins.get("SI")
            else:
                outputs, inputs, kind = self.design.models.get(instance.cell, (None, None, None))
                if kind is None:
                    raise Broken(f"{label}: reaches {instance.name} ({instance.cell}), neither a buffer nor an inverter")
                buffers += 1
                inversions += kind == "not"
                net = pins.get(next(iter(inputs)))
            if net is None:
                raise Broken(f"{label}: {instance.name} has an open scan input")
            if net.startswith("constant"):
                raise Broken(f"{label}: {instance.name} has its scan input tied ({net.split()[1]})")


    # walks from a net back through buffers and inverters to an input port
    def source(self, net, label):
        inversions = 0
        path = []
        while True:
            if net in self.sources:
                port, more = self.sources[net]
                inversions += more
                break
            if net.startswith("constant"):
                raise Broken(f"{label}: tied ({net.split()[1]})")
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise Broken(f"{label}: net {net} has {len(drivers)} drivers")
            instance, pin = drivers[0]
            if instance is None:
                port = pin
                break
            outputs, inputs, kind = self.design.models.get(instance.cell, (None, None, None))
            if kind is None or len(path) > len(self.drivers):
                raise Broken(f"{label}: driven by {instance.name} ({instance.cell}), neither a buffer nor an inverter")
            path.append((net, kind == "not"))
            inversions += kind == "not"
            net = self.pins[instance.name].get(next(iter(inputs)))
            if net is None:
                raise Broken(f"{label}: {instance.name} has an open input")
        for net, inverted in path:
            self.sources[net] = (port, inversions)
            inversions -= inverted
        return self.sources[path[0][0]] if path else (port, inversions)

    # every scan flop and clock gate, and every block instance, must take the scan enable
    # port unchanged; spare cells keep their inputs tied
    def check_enable(self):
        pins = []
        for instance in self.module.instances:
            if instance.cell == self.block:
                pins.append((instance.name, "scan_en"))
            elif "SE" in self.design.models.get(instance.cell, ((), ()))[1] and not SPARE.match(instance.name):
                pins.append((instance.name, "SE"))
        for name, pin in pins:
            label = f"{self.module.name}: {name} pin {pin}"
            net = self.pins[name].get(pin)
            if net is None:
                raise Broken(f"{label}: open")
            port, inversions = self.source(net, label)
            if port != "scan_en" or inversions % 2:
                raise Broken(f"{label}: reaches {'an inverted ' if inversions % 2 else ''}{port}, not scan_en")
        return len(pins)


def chain_list(file):
    chains = {}
    for line in Path(file).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "chain" or len(fields) < 3:
            raise Broken(f"{file}: unparsed line: {line[:60]}")
        chains[int(fields[1])] = [name.replace("\\", "") for name in fields[3:]]
    if not chains:
        raise Broken(f"{file}: no chains")
    return chains


# a chain of flops of the module itself, compared with its listed order
def own_chain(tracer, bit, listed, name):
    start, stages, buffers, inversions = tracer.trace(bit)
    if start != bit:
        raise Broken(f"{name}: scan_out[{bit}] starts at scan_in[{start}]")
    flops = [stage[1] for stage in stages if stage[0] == "flop"]
    if len(flops) != len(stages):
        raise Broken(f"{name}: chain on scan_in[{bit}] passes through {len(stages) - len(flops)} blocks")
    if flops != listed:
        index = next((position for position, (found, expected) in enumerate(zip(flops, listed)) if found != expected),
                     min(len(flops), len(listed)))
        found = flops[index] if index < len(flops) else "the chain's end"
        expected = listed[index] if index < len(listed) else "the chain's end"
        raise Broken(f"{name}: chain on scan_in[{bit}] has {len(flops)} flops against {len(listed)} listed, "
                     f"and {found} at position {index} where the list has {expected}")
    if inversions % 2 != len(flops) % 2:
        raise Broken(f"{name}: chain on scan_in[{bit}] inverts {inversions} times over {len(flops)} flops")
    return flops, buffers


def check_module(tracer, chains, first_port, name):
    covered = []
    buffers = 0
    for chain, listed in sorted(chains.items()):
        flops, added = own_chain(tracer, first_port + chain, listed, f"{name} chain {chain}")
        covered += flops
        buffers += added
    if len(covered) != len(set(covered)):
        raise Broken(f"{name}: a flop sits on two chains")
    missing = tracer.scan_flops - set(covered)
    if missing:
        raise Broken(f"{name}: {len(missing)} scan flops on no chain, {sorted(missing)[0]} among them")
    enables = tracer.check_enable()
    lengths = [len(listed) for listed in chains.values()]
    print(f"netlist chains: {name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops as listed, "
          f"{buffers} buffers and inverters between flops, scan_en on {enables} enable pins")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the top's own flops")
    parser.add_argument("--first-port", type=int, default=0, help="scan_in bit of the top's chain 0")
    parser.add_argument("--block", help="module of the blocks whose chains the top passes through")
    parser.add_argument("--block-chains", help="chain list of the block")
    parser.add_argument("--blocks", type=int, default=0, help="number of block instances")
    arguments = parser.parse_args()

    try:
        modules = {}
        for file in arguments.netlist:
            modules.update(Parser(file).modules())
        design = Design(modules, cell_models(arguments.models))

        top = Tracer(design, arguments.top, arguments.block)
        check_module(top, chain_list(arguments.chains), arguments.first_port, arguments.top)
        if not arguments.block:
            return 0

        block_chains = chain_list(arguments.block_chains)
        check_module(Tracer(design, arguments.block), block_chains, 0, arguments.block)
        instances = sorted(instance.name for instance in top.module.instances if instance.cell == arguments.block)
        if len(instances) != arguments.blocks:
            raise Broken(f"{arguments.top}: {len(instances)} instances of {arguments.block}, expected {arguments.blocks}")
        buffers = 0
        for index, instance in enumerate(instances):
            for chain in sorted(block_chains):
                bit = index * len(block_chains) + chain
                start, stages, added, inversions = top.trace(bit)
                if start != bit or stages != [("block", instance, chain)] or inversions % 2:
                    raise Broken(f"{arguments.top}: scan_out[{bit}] is not {instance} chain {chain} alone from scan_in[{bit}]")
                buffers += added
        print(f"netlist chains: {arguments.top}: {len(instances) * len(block_chains)} chains through "
              f"{len(instances)} {arguments.block} instances in name order, {buffers} buffers and inverters at the ports")
    except (Broken, OSError, ValueError) as error:
        print(f"netlist chains: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
