#!/usr/bin/env python3
"""Compares two DEF files by content: cells, places and wires.

A header line that carries a date is left out of the comparison. Exits 1 at
the first line that differs, and 2 on a file that can't be read or holds no
component.
"""
import re
import sys


def lines(path):
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        print(f"same layout: {error}")
        sys.exit(2)
    if not any(line.startswith("COMPONENTS") for line in text):
        print(f"same layout: {path} has no COMPONENTS section")
        sys.exit(2)
    return [line for line in text if not re.match(r"^#.*\b(date|Date|DATE)\b", line)]


def main():
    if len(sys.argv) != 3:
        print("usage: same_layout.py BASE.def NEW.def")
        sys.exit(2)
    base, new = lines(sys.argv[1]), lines(sys.argv[2])
    for number, (first, second) in enumerate(zip(base, new), 1):
        if first != second:
            print(f"same layout: line {number} differs\n  base: {first}\n  new:  {second}")
            sys.exit(1)
    if len(base) != len(new):
        print(f"same layout: {len(base)} lines in the base, {len(new)} in the new layout")
        sys.exit(1)
    print(f"same layout: {len(base)} lines alike")


if __name__ == "__main__":
    main()
