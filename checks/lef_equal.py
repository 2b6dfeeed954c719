#!/usr/bin/env python3
"""Two LEF views of a macro are equal when every statement is, apart from the obstructions
on the layers that a metal-only change may redraw, which are counted and listed."""
import argparse
import re
import sys


def sections(path):
    """{key: text}: the header, each pin, and the obstructions of each layer."""
    with open(path) as channel:
        text = channel.read()
    found = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    rest = text
    if obs:
        rest = text[:obs.start()] + text[obs.end():]
        layer = None
        for line in obs.group(1).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                found.setdefault(f"OBS {layer}", [])
            elif line.strip():
                if layer is None:
                    raise ValueError(f"{path}: an obstruction before any layer")
                found[f"OBS {layer}"].append(line.strip())
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", rest, re.S | re.M):
        found[f"PIN {pin.group(1)}"] = pin.group(0)
    found["header"] = re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", "", rest, flags=re.S | re.M)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed")
    parser.add_argument("base")
    parser.add_argument("--redrawn", nargs="*", default=[], help="layers whose obstructions may differ")
    arguments = parser.parse_args()
    try:
        changed = sections(arguments.changed)
        base = sections(arguments.base)
    except (OSError, ValueError) as error:
        print(f"LEF changed: cannot read: {error}")
        return 1
    faults = []
    redrawn = []
    for key in sorted(set(changed) | set(base)):
        if changed.get(key) == base.get(key):
            continue
        if key.startswith("OBS ") and key[4:] in arguments.redrawn:
            new = set(changed.get(key, []))
            old = set(base.get(key, []))
            redrawn.append(f"{key[4:]}: {len(new - old)} of {len(new)} rectangles redrawn")
        else:
            faults.append(key)
    pins = sum(1 for key in changed if key.startswith("PIN "))
    if faults:
        print(f"LEF changed: {arguments.changed} differs from {arguments.base} in {len(faults)} statements, "
              f"first {faults[0]}")
        return 1
    print(f"LEF unchanged: {arguments.changed} equals {arguments.base} in its outline, {pins} pins and "
          f"every other statement" + (f"; obstructions redrawn on {', '.join(redrawn)}" if redrawn else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
