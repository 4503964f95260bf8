#!/usr/bin/env python3
"""Utilization of the final layout: standard cells plus macros over the core, as the plan counts it."""
import argparse
import re
import sys

from netlist import NetlistError, read_lef

PLANNED = 46.0
CEILING = 70.0
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    rows = []
    components = []
    units = None
    with open(path) as layout:
        pending = ""
        inside = False
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((words[2], x, y, count, step))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                pending += line
                if pending.rstrip().endswith(";"):
                    words = pending.split()
                    pending = ""
                    if words[0] == "-":
                        components.append((words[1], words[2]))
    if units is None or not rows or not components:
        raise NetlistError(f"{path} has no units, rows or components")
    return units, rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    args = parser.parse_args()
    try:
        units, rows, components = read_def(args.layout)
        _, sizes = read_lef()
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"utilization: FAIL cannot read the layout: {error}")
        return 1

    levels = sorted({y for _, _, y, _, _ in rows})
    row_height = min((b - a for a, b in zip(levels, levels[1:])), default=0) / units
    if row_height <= 0:
        print("utilization: FAIL the layout has a single row")
        return 1
    left = min(x for _, x, _, _, _ in rows) / units
    bottom = min(y for _, _, y, _, _ in rows) / units
    right = max(x + count * step for _, x, _, count, step in rows) / units
    top = max(y for _, _, y, _, _ in rows) / units + row_height
    core = (right - left) * (top - bottom)

    area = {"cells": 0.0, "macros": 0.0, "taps": 0.0}
    counts = {"cells": 0, "macros": 0, "taps": 0}
    for name, master in components:
        if master not in sizes:
            print(f"utilization: FAIL no LEF size for {master} ({name})")
            return 1
        width, height = sizes[master]
        if master.startswith("fakeram"):
            kind = "macros"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif PHYSICAL.match(master):
            continue
        else:
            kind = "cells"
        area[kind] += width * height
        counts[kind] += 1

    used = area["cells"] + area["macros"]
    share = 100 * used / core
    print(f"core {right - left:.2f} x {top - bottom:.2f} um, {core:.1f} um2")
    print(f"standard cells {counts['cells']}, {area['cells']:.1f} um2")
    print(f"macros {counts['macros']}, {area['macros']:.1f} um2")
    print(f"tap cells {counts['taps']}, {area['taps']:.1f} um2 (not counted)")
    print(f"utilization {share:.1f}% (plan {PLANNED:.0f}%, no tolerance stated, ceiling {CEILING:.0f}%)")
    if share > CEILING:
        print("utilization: FAIL")
        return 1
    print("utilization: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
