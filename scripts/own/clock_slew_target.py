#!/usr/bin/env python3
"""Worst clock tree pin at SS of every mode against the slew target, read from the clock slew check's logs."""
import argparse
import glob
import os
import re
import sys

TARGET = 70.0
CORNER = "SS"
RESULT = re.compile(r"^clock slew (\S+) (\S+) (\S+): (\d+) tree pins, worst ([\d.]+) ps at (\S+), "
                    r"limit \S+ ps, \d+ over (?:pass|FAIL)$")


class LogError(Exception):
    pass


def worst_pins(log, mode, layout):
    """clock, pin and slew of every result line of one mode's log"""
    if not os.path.exists(log):
        raise LogError(f"{log} is missing (make own-clock-slew writes it)")
    if os.path.getmtime(log) < os.path.getmtime(layout):
        raise LogError(f"{log} is older than {layout}")
    results = []
    for line in open(log, errors="replace").read().splitlines():
        if not line.startswith("clock slew"):
            continue
        match = RESULT.match(line)
        if not match or match.group(1) != mode or match.group(2) != CORNER:
            raise LogError(f"unparsed line in {log}: {line}")
        results.append((match.group(3), match.group(6), float(match.group(5)), int(match.group(4))))
    if not results:
        raise LogError(f"{log} has no result line")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder of the clock slew check's logs")
    parser.add_argument("--layout", default="build/riobamba_ece/final.def")
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()

    modes = [os.path.splitext(os.path.basename(path))[0]
             for path in sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))]
    if not modes:
        print(f"clock slew target: FAIL no constraints in {args.constraints}")
        return 1
    if not os.path.exists(args.layout):
        print(f"clock slew target: FAIL {args.layout} is missing")
        return 1

    failed = False
    for mode in modes:
        try:
            results = worst_pins(os.path.join(args.work, f"clock_slew_{mode}_{CORNER}.log"), mode, args.layout)
        except LogError as error:
            print(f"clock slew target: FAIL {error}")
            return 1
        for clock, pin, slew, pins in results:
            verdict = "over" if slew > TARGET else "within"
            print(f"{mode} {CORNER} {clock}: worst of {pins} tree pins {slew:.1f} ps at {pin}, {verdict} {TARGET:g} ps")
            failed = failed or slew > TARGET
    print("clock slew target:", "FAIL" if failed else "pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
