#!/usr/bin/env python3
"""Writes the release into a LEF or Liberty view, in place, as the macro's or cell's property
``release``, so that bases of one macro with equal names and pins can be told apart."""

import argparse
import re
import sys


def fail(message):
    print(f"RELEASE VIEW FAIL: {message}")
    sys.exit(1)


def lef(text, release):
    if "PROPERTY release" in text:
        fail("the view already holds a release")
    units = re.search(r"^END UNITS[ \t]*$", text, re.M)
    macro = re.search(r"^MACRO (\S+)\s*$", text, re.M)
    size = re.search(r"^(\s*)SIZE .*$", text[macro.end():] if macro else "", re.M)
    if not units or not macro or not size:
        fail("no UNITS, MACRO or SIZE statement")
    at = macro.end() + size.end()
    text = text[:at] + f'\n{size.group(1)}PROPERTY release "{release}" ;' + text[at:]
    return (text[:units.end()] + "\nPROPERTYDEFINITIONS\n  MACRO release STRING ;\nEND PROPERTYDEFINITIONS"
            + text[units.end():])


def liberty(text, release):
    if "define (release" in text:
        fail("the view already holds a release")
    library = re.search(r"^\s*library\s*\(\s*\S+\s*\)\s*\{\s*$", text, re.M)
    cells = list(re.finditer(r"^(\s*)cell\s*\(\s*\"?[^)\"]+\"?\s*\)\s*\{\s*$", text, re.M))
    if not library or len(cells) != 1:
        fail(f"no library group, or {len(cells)} cells where one is expected")
    cell = cells[0]
    text = text[:cell.end()] + f'\n{cell.group(1)}  release : "{release}" ;' + text[cell.end():]
    return text[:library.end()] + "\n  define (release, cell, string) ;" + text[library.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view")
    parser.add_argument("--release", required=True)
    args = parser.parse_args()
    text = open(args.view).read()
    if args.view.endswith(".lef"):
        text = lef(text, args.release)
    elif args.view.endswith(".lib"):
        text = liberty(text, args.release)
    else:
        fail(f"{args.view} is neither LEF nor Liberty")
    open(args.view, "w").write(text)
    print(f"release {args.release} written into {args.view}")


if __name__ == "__main__":
    main()
