#!/usr/bin/env python3
"""Two LEF views of a macro are equal when every statement is, apart from the obstructions
on the layers that a metal-only change may redraw, which are counted and listed, from the
pin statements that the first view may add, which are counted, and, for a new base of the
same macro, from the values of pin statements that its layout restates and from a macro
property that tells the bases apart. Pins compare by name, order and shapes."""
import argparse
import re
import sys
from collections import Counter


def sections(text, path):
    """{key: text}: the header, each pin, and the obstructions of each layer."""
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
    order = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", rest, re.S | re.M):
        # shapes in any order within the pin
        found[f"PIN {pin.group(1)}"] = sorted(line.strip() for line in pin.group(0).splitlines())
        order.append(pin.group(1))
    found["pin order"] = order
    found["header"] = re.sub(r"^\s*PIN\s+(\S+).*?^\s*END\s+\1\s*$", "", rest, flags=re.S | re.M)
    return found


def set_property_aside(text, name):
    """The text without the definition and the statements of one macro property."""
    if not name:
        return text, 0
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(rf"\s*(MACRO\s+)?{re.escape(name)}\s+STRING\s*;", line)
            and not re.match(rf"\s*PROPERTY\s+{re.escape(name)}\s", line)]
    text = "".join(kept)
    text = re.sub(r"^[ \t]*PROPERTYDEFINITIONS[ \t]*\n[ \t]*END PROPERTYDEFINITIONS[ \t]*\n", "", text, flags=re.M)
    return text, len(lines) - len(kept)


def split_added(path, keywords):
    """(text, {pin: Counter of statements}, pin count): the view without the statements of
    these keywords that stand in a pin ahead of its first PORT. Such a statement anywhere
    else stays in the text, so that it counts as a difference."""
    with open(path) as channel:
        lines = channel.readlines()
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, keywords)) + r")\s+[0-9.eE+-]+\s*;\s*$")
    kept = []
    added = {}
    pins = 0
    pin = None
    ported = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and pin is None and len(words) == 2:
            pin = words[1]
            ported = False
            pins += 1
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[:1] == ["PORT"]:
            ported = True
        elif keywords and pin and not ported and pattern.match(line):
            added.setdefault(pin, Counter())[" ".join(words)] += 1
            continue
        kept.append(line)
    return "".join(kept), added, pins


def first_difference(changed, base):
    changed_lines = changed.splitlines()
    base_lines = base.splitlines()
    for number, (new, old) in enumerate(zip(changed_lines, base_lines), 1):
        if new != old:
            return f"line {number} of the text without added statements"
    return f"length ({len(changed_lines)} against {len(base_lines)} lines without added statements)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed")
    parser.add_argument("base")
    parser.add_argument("--redrawn", nargs="*", default=[], help="layers whose obstructions may differ")
    parser.add_argument("--added", nargs="*", default=[], help="pin statements that the changed view may add")
    parser.add_argument("--exact", action="store_true", help="apart from the added statements, equal byte for byte")
    parser.add_argument("--revalued", action="store_true",
                        help="the added statements may also stand in the base, with other values")
    parser.add_argument("--property", help="a macro property that the views may hold, with its definition")
    arguments = parser.parse_args()
    if arguments.exact and arguments.redrawn:
        parser.error("--exact takes no redrawn layers")
    try:
        changed_text, changed_added, pins = split_added(arguments.changed, arguments.added)
        base_text, base_added, _ = split_added(arguments.base, arguments.added)
        changed_text, changed_property = set_property_aside(changed_text, arguments.property)
        base_text, base_property = set_property_aside(base_text, arguments.property)
        changed = {} if arguments.exact else sections(changed_text, arguments.changed)
        base = {} if arguments.exact else sections(base_text, arguments.base)
    except (OSError, ValueError) as error:
        print(f"LEF changed: cannot read: {error}")
        return 1

    # added statements: each kind at most once in a pin, and none of the base's lost
    faults = []
    for pin in sorted(set(changed_added) | set(base_added)):
        new = changed_added.get(pin, Counter())
        old = base_added.get(pin, Counter())
        if arguments.revalued:
            kinds = {statement.split()[0] for statement in old} - {statement.split()[0] for statement in new}
            if kinds:
                faults.append(f"PIN {pin} lost {', '.join(sorted(kinds))}")
        elif old - new:
            faults.append(f"PIN {pin} lost {', '.join(sorted(old - new))}")
        if len({statement.split()[0] for statement in new}) != sum(new.values()):
            faults.append(f"PIN {pin} repeats a statement")
    if arguments.exact and changed_text != base_text:
        faults.append(first_difference(changed_text, base_text))

    redrawn = []
    for key in sorted(set(changed) | set(base)):
        if changed.get(key) == base.get(key):
            continue
        if key.startswith("OBS ") and (key[4:] in arguments.redrawn or "all" in arguments.redrawn):
            new = set(changed.get(key, []))
            old = set(base.get(key, []))
            redrawn.append(f"{key[4:]}: {len(new - old)} of {len(new)} rectangles redrawn")
        else:
            faults.append(key)
    if faults:
        print(f"LEF changed: {arguments.changed} differs from {arguments.base} in {len(faults)} statements, "
              f"first {faults[0]}")
        return 1

    added = Counter()
    for pin in changed_added:
        for statement in changed_added[pin] - base_added.get(pin, Counter()):
            added[statement.split()[0]] += 1
    bare = pins - len(changed_added)
    extra = ", ".join(f"{keyword} added on {added[keyword]} pins" for keyword in arguments.added)
    if arguments.added:
        extra = f"; {extra}, {bare} pins without them, supply pins included"
    if arguments.revalued:
        restated = sum(1 for pin in changed_added if changed_added[pin] != base_added.get(pin, Counter()))
        extra += f"; their values differ on {restated} pins"
    if arguments.property:
        extra += f"; property {arguments.property} in {changed_property} lines against {base_property}"
    if arguments.exact:
        print(f"LEF unchanged: {arguments.changed} equals {arguments.base} byte for byte but for the "
              f"added statements, in {pins} pins{extra}")
        return 0
    print(f"LEF unchanged: {arguments.changed} equals {arguments.base} in its outline, {pins} pins and "
          f"every other statement" + (f"; obstructions redrawn on {', '.join(redrawn)}" if redrawn else "")
          + extra)
    return 0


if __name__ == "__main__":
    sys.exit(main())
