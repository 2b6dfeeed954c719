#!/usr/bin/env python3
"""Writes a copy of a netlist in which the cell that drives one instance pin's net is the
weakest of its kind: an inverter becomes INVxp33, a buffer HB1xp67, in the same flavor."""

import re
import sys

WEAKEST = {"INV": "INVxp33", "BUF": "HB1xp67", "HB": "HB1xp67"}


def main():
    netlist, out, instance, pin = sys.argv[1:5]
    text = open(netlist).read()
    block = re.search(rf"^\s*\S+\s+{re.escape(instance)}\s*\((.*?)\);", text, re.S | re.M)
    if not block:
        sys.exit(f"no instance {instance} in {netlist}")
    net = re.search(rf"\.{re.escape(pin)}\(\s*([^)\s]+)\s*\)", block.group(1))
    if not net:
        sys.exit(f"{instance} has no pin {pin}")
    driver = re.search(rf"^(\s*)((INV|BUF|HB)\w*?)(_ASAP7_75t_\w+)(\s+\S+\s*\([^;]*?\.Y\(\s*{re.escape(net.group(1))}\s*\)[^;]*;)",
                       text, re.S | re.M)
    if not driver:
        sys.exit(f"the net {net.group(1)} of {instance}/{pin} has no inverter or buffer as its driver")
    cell = WEAKEST[driver.group(3)] + driver.group(4)
    text = text[:driver.start(2)] + cell + driver.group(5) + text[driver.end():]
    open(out, "w").write(text)
    print(f"{driver.group(2)}{driver.group(4)} driving {instance}/{pin} is now {cell}")


if __name__ == "__main__":
    main()
