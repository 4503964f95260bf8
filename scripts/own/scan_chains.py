#!/usr/bin/env python3
"""Trace the scan chains of the final netlist and hold them to the plan's count and balance."""
import argparse
import json
import re
import sys

from netlist import Graph, NetlistError, read_lef, read_netlist

CHAINS = 10
BALANCE = 0.05
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")


def trace(graph, chain):
    """walk back from scan_out to scan_in, counting flops, latches and inversions"""
    flops = []
    lockups = 0
    inversions = 0
    net = f"scan_out[{chain}]"
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"chain {chain} loops at net {net}")
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None:
            raise NetlistError(f"chain {chain}: net {net} has no driver")
        name, pin = driver
        if name == "port":
            if pin != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain} starts at port {pin}")
            break
        master = graph.master(name)
        if master.startswith("SDFH") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = graph.net(name, "SI")
        elif master.startswith("DLL") and pin == "Q":
            lockups += 1
            net = graph.net(name, "D")
        elif PASSING.match(master):
            inversions += "INV" in master
            net = graph.net(name, "A")
        else:
            raise NetlistError(f"chain {chain} passes through {master} {name}/{pin}")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has an open scan input")
    flops.reverse()
    return {"chain": chain, "length": len(flops), "lockups": lockups,
            "inverting": inversions % 2 == 1, "flops": flops}


def stitch_report(path):
    """flop order per chain as the stitch wrote it"""
    order = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 3 or words[1] == "lockup":
                continue
            order.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stitch", help="the stitch step's chain listing")
    parser.add_argument("--json", help="where the traced chains go")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        directions, _ = read_lef()
        graph = Graph(netlist, directions)
    except (NetlistError, OSError) as error:
        print(f"scan chains: {error}")
        return 1

    inputs = sorted(p for p in netlist.ports if p.startswith("scan_in["))
    outputs = sorted(p for p in netlist.ports if p.startswith("scan_out["))
    failures = []
    if len(inputs) != CHAINS or len(outputs) != CHAINS:
        failures.append(f"{len(inputs)} scan inputs and {len(outputs)} scan outputs, {CHAINS} of each expected")

    chains = []
    for chain in range(len(outputs)):
        try:
            chains.append(trace(graph, chain))
        except NetlistError as error:
            failures.append(str(error))

    scan_flops = {name for name, master in netlist.cells.items() if master.startswith("SDFH")}
    plain_flops = sorted(name for name, master in netlist.cells.items() if master.startswith("DFF"))
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    if len(on_chains) != len(set(on_chains)):
        failures.append("a flop sits on two chains")
    missing = scan_flops - set(on_chains)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    print(f"{'chain':>5} {'flops':>6} {'lockups':>7}  output")
    for chain in chains:
        print(f"{chain['chain']:>5} {chain['length']:>6} {chain['lockups']:>7}  "
              f"{'inverted' if chain['inverting'] else 'true'}")
    lengths = [chain["length"] for chain in chains]
    if lengths:
        longest = max(lengths)
        shortest = min(lengths)
        spread = (longest - shortest) / shortest if shortest else float("inf")
        print(f"chains {len(chains)}, scan flops {len(scan_flops)}, on chains {len(on_chains)}, "
              f"flops off the chains {len(plain_flops)}")
        print(f"longest {longest}, shortest {shortest}, longest over shortest +{100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
        if len(chains) != CHAINS:
            failures.append(f"{len(chains)} chains traced, {CHAINS} expected")
        if spread > BALANCE:
            failures.append(f"the longest chain is {100 * spread:.2f}% longer than the shortest")

    if args.stitch:
        try:
            order = stitch_report(args.stitch)
        except (OSError, ValueError) as error:
            failures.append(f"cannot read {args.stitch}: {error}")
            order = {}
        for chain in chains:
            if order.get(chain["chain"]) != chain["flops"]:
                failures.append(f"chain {chain['chain']} differs from the stitch listing")

    if args.json:
        with open(args.json, "w") as out:
            json.dump(chains, out)

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan chains:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
