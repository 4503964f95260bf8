#!/usr/bin/env python3
"""Hold buffers of the final netlist, counted by the names that the hold repair gives them."""
import argparse
import sys
from collections import Counter

from netlist import NetlistError, read_netlist

# the count of release 1.2, which later layouts must come back to
LIMIT = 2431
PREFIX = "hold"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist)
    except (NetlistError, OSError) as error:
        print(f"hold buffers: FAIL {error}")
        return 1

    masters = Counter(master for name, master in netlist.cells.items() if name.startswith(PREFIX))
    total = sum(masters.values())
    for master, count in sorted(masters.items()):
        print(f"{master:24} {count:6d}")
    # a routed layout of this block has always had some, so none means the
    # repair names its buffers otherwise and the count would say nothing
    if total == 0:
        print(f"hold buffers: FAIL no cell of {len(netlist.cells)} is named {PREFIX}*")
        return 1
    print(f"{total} hold buffers (limit {LIMIT})")
    if total > LIMIT:
        print("hold buffers: FAIL")
        return 1
    print("hold buffers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
