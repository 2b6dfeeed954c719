#!/usr/bin/env python3
"""Input capacitance of chosen pins in a level's Liberty views, held to a limit in fF: the
chain inputs of the engine at most the load that the constraints put on each chain output."""

import argparse
import re
import sys

import liberty


def unit_ff(path):
    """Femtofarads per unit of the view's capacitive_load_unit."""
    match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", liberty.text_of(path))
    if not match:
        raise liberty.LibertyError(f"{path}: no capacitive_load_unit")
    scale = {"ff": 1.0, "pf": 1000.0}.get(match[2].lower())
    if scale is None:
        raise liberty.LibertyError(f"{path}: unit {match[2]}")
    return float(match[1]) * scale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+")
    parser.add_argument("--pins", required=True, help="regular expression of the pin names")
    parser.add_argument("--limit", type=float, required=True, help="fF")
    args = parser.parse_args()
    faults = []
    try:
        for path in args.views:
            scale = unit_ff(path)
            _, pins = liberty.read(path)
            chosen = {name: pin for name, pin in pins.items() if re.fullmatch(args.pins, name)}
            if not chosen:
                faults.append(f"{path}: no pin matches {args.pins}")
                continue
            worst_name, worst = None, -1.0
            for name, pin in chosen.items():
                if pin.direction != "input" or not pin.capacitance:
                    faults.append(f"{path}: {name} is no input with a capacitance")
                    continue
                value = max(pin.capacitance.values()) * scale
                if value > worst:
                    worst_name, worst = name, value
                if value > args.limit:
                    faults.append(f"{path}: {name} {value:.2f} fF over {args.limit} fF")
            print(f"{path}: {len(chosen)} pins, the largest {worst_name} {worst:.2f} fF")
    except (OSError, liberty.LibertyError) as error:
        print(f"PIN CAPACITANCE FAIL: cannot read: {error}")
        return 1
    for fault in faults:
        print(f"fault: {fault}")
    print(f"PIN CAPACITANCE {'FAIL' if faults else 'PASS'}: {args.pins} at most {args.limit} fF")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
