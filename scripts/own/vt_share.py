#!/usr/bin/env python3
"""Share of super-low-Vt cells among the standard cells of the final netlist."""
import argparse
import re
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

LIMIT = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"vt share: FAIL {error}")
        return 1

    flavours = Counter()
    unknown = Counter()
    for master in netlist.cells.values():
        if master.startswith("fakeram") or PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[NAMES[match.group(1)]] += 1
        else:
            unknown[master] += 1
    if unknown:
        print(f"vt share: FAIL cells of no known flavour: {dict(unknown.most_common(5))}")
        return 1
    total = sum(flavours.values())
    if total == 0:
        print("vt share: FAIL the netlist has no standard cells")
        return 1
    for name in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{name:5} {flavours[name]:8d}  {100 * flavours[name] / total:5.1f}%")
    share = 100 * flavours["SLVT"] / total
    print(f"SLVT share {share:.1f}% of {total} standard cells (limit {LIMIT:.0f}%)")
    if share > LIMIT:
        print("vt share: FAIL")
        return 1
    print("vt share: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
