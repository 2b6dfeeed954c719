#!/usr/bin/env python3
"""Verdict of the array check from its pin check and its timing sessions."""

import argparse
import re
import sys

CHECKS = ("setup", "hold")
CHAIN_NETS = [f"chain_data[{bit}]" for bit in range(72)] + ["chain_hold"]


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
        if key in found or words[0] not in CHAIN_NETS or words[1] not in CHECKS:
            raise ReportError(f"{path}:{number}: unexpected or repeated '{line}'")
        found[key] = value
    return found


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
    """The arc pair of a path and the registers at its two ends, from its two pins."""
    _, source, sink = path
    source_engine, source_port = source.split("/", 1)
    sink_engine, sink_port = sink.split("/", 1)
    return (f"    arcs: {source_engine} clk -> {source_port}, {sink_engine} {sink_port} {check}\n"
            f"    registers: {source_engine} {registers.get(source_port, '?')} -> "
            f"{sink_engine} {registers.get(sink_port, '?')}")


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

    print("The two engines are timed with the engine's functional Liberty models. The shift "
          "sessions apply the same models with the 10 ns shift clock.")
    print()
    print(f"{'session':10} {'nets timed':>11} {'setup (ps)':>11} {'hold (ps)':>10}")
    worst_paths = []
    for session in arguments.sessions:
        name, _, path = session.partition("=")
        try:
            found = read_session(path)
        except ReportError as error:
            failures.append(str(error))
            print(f"{name:10} {'unread':>11}")
            continue
        timed = [net for net in CHAIN_NETS if all(found.get((net, check)) for check in CHECKS)]
        figures = []
        for check in CHECKS:
            paths = [(found[(net, check)], net) for net in CHAIN_NETS if found.get((net, check))]
            if not paths:
                figures.append("none")
                continue
            worst, net = min(paths, key=lambda item: item[0][0])
            figures.append(f"{worst[0]:+.1f}")
            worst_paths.append(f"{name} worst {check} {worst[0]:+.1f} ps on {net}\n{described(worst, check, registers)}")
            if worst[0] < 0:
                failures.append(f"{name} {check} {worst[0]:+.1f} ps on {net}")
        untimed = len(CHAIN_NETS) - len(timed)
        if untimed:
            failures.append(f"{name}: {untimed} chain nets without a timed setup and hold path")
        print(f"{name:10} {len(timed):>4} of {len(CHAIN_NETS):<3} {figures[0]:>11} {figures[1]:>10}")

    print()
    for line in worst_paths:
        print(line)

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
