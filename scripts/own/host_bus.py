#!/usr/bin/env python3
"""Hold every hbi_ to hbo_ bit of the final netlist to two register stages with nothing but buffers between."""
import argparse
import re
import sys
from collections import Counter

from netlist import Graph, NetlistError, read_lef, read_netlist

STAGES = 2
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")


class BusError(Exception):
    pass


def back_to_register(graph, net):
    """driver of a net behind buffers and inverters, with the inversions passed"""
    inversions = 0
    while True:
        driver = graph.driver.get(net)
        if driver is None:
            raise BusError(f"net {net} has no driver")
        name, pin = driver
        if name == "port":
            return "port", pin, inversions
        master = graph.master(name)
        if PASSING.match(master):
            inversions += "INV" in master
            net = graph.net(name, "A")
        elif master.startswith("SDFH") and pin == "QN":
            return "register", name, inversions + 1
        else:
            raise BusError(f"{master} {name} drives {net}")


def clock_root(graph, name):
    """clock port behind a register, and the clock gates on the way"""
    net = graph.net(name, "CLK")
    gates = 0
    while True:
        driver = graph.driver.get(net)
        if driver is None:
            raise BusError(f"clock net {net} of {name} has no driver")
        cell, pin = driver
        if cell == "port":
            return pin, gates
        master = graph.master(cell)
        if master.startswith("ICG"):
            gates += 1
            net = graph.net(cell, "CLK")
        elif PASSING.match(master):
            net = graph.net(cell, "A")
        else:
            raise BusError(f"the clock of {name} passes through {master} {cell}")


def port_readers(graph, port):
    """what reads an input port behind buffers and inverters"""
    readers = Counter()
    front = [port]
    seen = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in graph.loads.get(net, []):
            master = "port" if name == "port" else graph.master(name)
            if master != "port" and PASSING.match(master):
                front.append(graph.net(name, "Y"))
            elif master.startswith("SDFH") and pin == "D":
                readers["register"] += 1
            elif master.startswith("ICG") and pin == "ENA":
                readers["clock gate"] += 1
            else:
                readers[f"{master}/{pin}"] += 1
    return readers


def check_bit(graph, output):
    source = "hbi_" + output[len("hbo_"):]
    registers = []
    inversions = 0
    kind, name, passed = back_to_register(graph, output)
    while kind == "register":
        registers.append(name)
        inversions += passed
        if len(registers) > STAGES:
            break
        kind, name, passed = back_to_register(graph, graph.net(name, "D"))
    inversions += passed if kind == "port" else 0
    if len(registers) != STAGES:
        raise BusError(f"{len(registers)} register stages")
    if name != source:
        raise BusError(f"comes from {name}, not {source}")
    if inversions % 2:
        raise BusError("inverts its input")
    registers.reverse()
    gates = []
    for register in registers:
        root, count = clock_root(graph, register)
        if root != "clk":
            raise BusError(f"{register} is clocked from {root}")
        gates.append(count)
    readers = port_readers(graph, source)
    if readers["register"] != 1 or set(readers) - {"register", "clock gate"}:
        raise BusError(f"{source} is read by {dict(readers)}")
    return registers, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        netlist = read_netlist(args.netlist)
        directions, _ = read_lef()
        graph = Graph(netlist, directions)
    except (NetlistError, OSError) as error:
        print(f"host bus: FAIL {error}")
        return 1

    outputs = sorted(p for p, kind in netlist.ports.items() if kind == "output" and p.startswith("hbo_"))
    inputs = sorted(p for p, kind in netlist.ports.items() if kind == "input" and p.startswith("hbi_"))
    failures = []
    if not outputs or len(outputs) != len(inputs):
        failures.append(f"{len(inputs)} hbi_ bits against {len(outputs)} hbo_ bits")
    gating = Counter()
    for output in outputs:
        try:
            _, gates = check_bit(graph, output)
            gating[tuple(gates)] += 1
        except BusError as error:
            failures.append(f"{output}: {error}")

    print(f"host bus bits {len(outputs)}, passed {len(outputs) - len(failures)}")
    for gates, count in sorted(gating.items()):
        print(f"  {count} bits with {gates[0]} and {gates[1]} clock gates before stage 1 and stage 2")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"... and {len(failures) - 20} more")
    print("host bus:", "FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
