#!/usr/bin/env python3
"""Verdict of the array check from its pin check and its timing sessions."""

import argparse
import re
import sys

CHECKS = ("setup", "hold")
CHAIN_NETS = [f"chain_data[{bit}]" for bit in range(72)] + ["chain_hold"]
SCAN_NETS = [f"scan_link[{bit}]" for bit in range(138)]


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}") from None


def read_registers(path):
    """The register behind or in front of each chain port of the engine."""
    registers = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        registers[words[0]] = words[1]
    return registers


def read_session(path):
    """{(net, check): (slack, from pin, to pin)}, with None where no path was timed."""
    found = {}
    for number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) == 3 and words[2] == "none":
            value = None
        elif len(words) == 6 and re.fullmatch(r"-?\d+(\.\d+)?", words[2]):
            value = (float(words[2]), words[4], words[5])
        else:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        key = (words[0], words[1])
        if key in found or words[0] not in CHAIN_NETS + SCAN_NETS or words[1] not in CHECKS:
            raise ReportError(f"{path}:{number}: unexpected or repeated '{line}'")
        found[key] = value
    return found


def read_wires(path):
    """The wire assumption and {net: (length, buffers, east slew)}."""
    assumption = None
    links = {}
    for number, line in enumerate(read_lines(path), 1):
        word, _, rest = line.partition(" ")
        if word == "assumption" and assumption is None and rest:
            assumption = rest
            continue
        words = line.split()
        try:
            if len(words) != 7 or words[0] not in SCAN_NETS or words[0] in links:
                raise ValueError
            links[words[0]] = (float(words[1]), int(words[2]), float(words[6]))
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read '{line}'") from None
    if assumption is None:
        raise ReportError(f"{path}: no wire assumption")
    if len(links) != len(SCAN_NETS):
        raise ReportError(f"{path}: {len(links)} of {len(SCAN_NETS)} scan links")
    return assumption, links


def read_mismatches(path):
    for line in read_lines(path):
        match = re.fullmatch(r"pin mismatches: (\d+) of (\d+) pairs", line)
        if match:
            return int(match.group(1)), int(match.group(2))
    raise ReportError(f"{path}: no line with the number of pin mismatches")


def read_edge_faults(path):
    for line in read_lines(path):
        match = re.fullmatch(r"edge clearance faults: (\d+)", line)
        if match:
            return int(match.group(1))
    raise ReportError(f"{path}: no line with the number of edge clearance faults")


def described(path, check, registers):
    """The arc pair of a path and, for a chain net, the registers at its two ends."""
    _, source, sink = path
    source_engine, source_port = source.split("/", 1)
    sink_engine, sink_port = sink.split("/", 1)
    text = f"    arcs: {source_engine} clk -> {source_port}, {sink_engine} {sink_port} {check}"
    if source_port.startswith("scan_out"):
        return text
    return (f"{text}\n    registers: {source_engine} {registers.get(source_port, '?')} -> "
            f"{sink_engine} {registers.get(sink_port, '?')}")


def worst_of(found, nets, check):
    paths = [(found[(net, check)], net) for net in nets if found.get((net, check))]
    return min(paths, key=lambda item: item[0][0]) if paths else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abutment", required=True, help="output of the pin check")
    parser.add_argument("--registers", required=True, help="chain port registers of the engine")
    parser.add_argument("sessions", nargs="+", metavar="NAME=RESULT", help="result of each timing session")
    arguments = parser.parse_args()

    failures = []
    try:
        registers = read_registers(arguments.registers)
    except ReportError as error:
        failures.append(str(error))
        registers = {}

    print("The two engines are timed with the engine's functional Liberty models in func, and with "
          "its shift models and the 10 ns shift clock in shift. The shift sessions also time each "
          "west scan chain into the same east one, through a link that the NPU is assumed to add.")
    print()
    print(f"{'session':10} {'nets':>6} {'timed':>11} {'setup (ps)':>11} {'hold (ps)':>10}")
    worst_paths = []
    assumptions = set()
    link_lines = []
    for session in arguments.sessions:
        name, _, path = session.partition("=")
        shift = name.startswith("shift")
        try:
            found = read_session(path)
            assumption, links = read_wires(re.sub(r"\.result$", ".wires", path))
        except ReportError as error:
            failures.append(str(error))
            print(f"{name:10} {'unread':>18}")
            continue
        assumptions.add(assumption)
        groups = [("chain", CHAIN_NETS)] + ([("scan", SCAN_NETS)] if shift else [])
        if not shift and any(net in SCAN_NETS for net, _ in found):
            failures.append(f"{name}: scan links timed in a functional session")
        for group, nets in groups:
            timed = [net for net in nets if all(found.get((net, check)) for check in CHECKS)]
            figures = []
            for check in CHECKS:
                worst = worst_of(found, nets, check)
                if worst is None:
                    figures.append("none")
                    continue
                (slack, *_), net = worst
                figures.append(f"{slack:+.1f}")
                worst_paths.append(f"{name} worst {group} {check} {slack:+.1f} ps on {net}\n"
                                   f"{described(worst[0], check, registers)}")
                if slack < 0:
                    failures.append(f"{name} {check} {slack:+.1f} ps on {net}")
            untimed = len(nets) - len(timed)
            if untimed:
                failures.append(f"{name}: {untimed} {group} nets without a timed setup and hold path")
            print(f"{name:10} {group:>6} {len(timed):>4} of {len(nets):<3} {figures[0]:>11} {figures[1]:>10}")
        if shift:
            lengths = [length for length, _, _ in links.values()]
            buffers = sorted({count for _, count, _ in links.values()})
            slew, net = max((slew, net) for net, (_, _, slew) in links.items())
            link_lines.append(f"{name}: links {min(lengths):.1f} to {max(lengths):.1f} um with "
                              f"{' or '.join(map(str, buffers))} buffers, slowest slew at an east "
                              f"scan_in {slew:.1f} ps on {net}")

    print()
    if len(assumptions) != 1:
        failures.append(f"{len(assumptions)} wire assumptions over the sessions")
    for assumption in sorted(assumptions):
        print(f"Assumed NPU wire, not part of the engine: {assumption}")
    for line in link_lines:
        print(f"  {line}")
    print()
    for line in worst_paths:
        print(line)
    print()

    try:
        mismatches, pairs = read_mismatches(arguments.abutment)
        print(f"pin mismatches: {mismatches} of {pairs} chain pin pairs")
        if mismatches or pairs != len(CHAIN_NETS):
            failures.append(f"pin mismatches: {mismatches} of {pairs} pairs")
    except ReportError as error:
        failures.append(str(error))
    try:
        faults = read_edge_faults(arguments.abutment)
        print(f"edge clearance faults: {faults}")
        if faults:
            failures.append(f"edge clearance faults: {faults}")
    except ReportError as error:
        failures.append(str(error))

    if failures:
        print(f"FAIL array check: {'; '.join(failures)}")
        return 1
    print("PASS array check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
