#!/usr/bin/env python3
"""Spare cells of the final layout against their list, the scan chains and the plan's count and reach."""
import argparse
import gzip
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy

from netlist import NetlistError, read_netlist

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
DATABASE_ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}
CLOCK_PORT = "clk"
CLOCK_PORTS = ("clk", "clk_ring")
SCAN_ENABLE = "scan_en"
POWER_UNITS = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}
SHOWN = 12


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def flow_settings(path, names):
    helper = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flow_settings.tcl")
    result = subprocess.run(["tclsh", helper, path, *names], capture_output=True, text=True)
    if result.returncode != 0:
        reason = result.stderr.strip().splitlines()[0] if result.stderr.strip() else "tclsh failed"
        raise InputError(f"cannot read {path}: {reason}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words and words[0] in names:
            values[words[0]] = words[1:]
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise InputError(f"{path} gives no {', '.join(missing)}")
    return values


# kit views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        for block in re.finditer(r"^SITE (\S+)\s*$(.*?)^END \1", text, flags=re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", block.group(2))
            if size:
                sites[block.group(1)] = (float(size.group(1)), float(size.group(2)))
        for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, flags=re.S | re.M):
            master = Master(block.group(1))
            body = block.group(2)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, flags=re.M)
            master.kind = " ".join(kind.group(1).split()) if kind else ""
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: {master.name} has no SIZE")
            master.width, master.height = float(size.group(1)), float(size.group(2))
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, flags=re.S | re.M):
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1).upper() in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                master.pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            masters[master.name] = master
    return masters, sites


def power_unit(text, path):
    match = re.fullmatch(r'"?\s*([\d.]*)\s*([munpf]?W)\s*"?', text.strip())
    if not match:
        raise InputError(f"{path}: cannot read leakage_power_unit {text}")
    return float(match.group(1) or 1) * POWER_UNITS[match.group(2)]


def read_leakage(paths):
    """SS leakage of each cell in uW, and where it came from"""
    # the kit's cells give leakage only by state, so a cell without
    # cell_leakage_power takes the mean of its states, each summed over VDD and VSS
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            lines = opener(path, "rt").read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        unit = None
        depth = 0
        cell = cell_depth = None
        total = None
        states = None
        entry = entry_depth = None
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if cell is None:
                match = re.match(r'leakage_power_unit\s*:\s*([^;]+);', text)
                if match and depth == 1:
                    unit = power_unit(match.group(1), path)
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)
                if match and depth == 1:
                    cell, cell_depth = match.group(1), depth
                    total, states = None, defaultdict(float)
            elif entry is None and depth == cell_depth + 1:
                match = re.match(r"cell_leakage_power\s*:\s*([-+\d.eE]+)\s*;", text)
                if match:
                    total = float(match.group(1))
                elif re.match(r"leakage_power\s*\(\s*\)\s*\{", text):
                    entry, entry_depth = {}, depth
                elif text.startswith("cell_leakage_power"):
                    raise InputError(f"{path} line {number}: cannot read {text}")
            elif entry is not None and depth == entry_depth + 1:
                match = re.match(r'(value|when|related_pg_pin)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    entry[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if entry is not None and depth <= entry_depth:
                if "value" not in entry:
                    raise InputError(f"{path} line {number}: leakage_power of {cell} without a value")
                try:
                    states[entry.get("when", "")] += float(entry["value"])
                except ValueError:
                    raise InputError(f"{path} line {number}: cannot read leakage value {entry['value']}")
                entry = None
            if cell is not None and depth <= cell_depth:
                if unit is None:
                    raise InputError(f"{path}: no leakage_power_unit ahead of cell {cell}")
                if cell not in leakage:
                    if total is not None:
                        leakage[cell] = (total * unit, "cell_leakage_power")
                    elif states:
                        leakage[cell] = (sum(states.values()) / len(states) * unit, "mean of states")
                cell = None
        if depth != 0:
            raise InputError(f"{path}: unbalanced braces")
    return leakage


# layout

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "pins")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient
        self.pins = {}


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = defaultdict(list)


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def component(text, where):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{where}: cannot read component {text[:80]}")
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index > 0 and words[index - 1] == "+":
            try:
                if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                    raise ValueError
                status, x, y, orient = word, int(words[index + 2]), int(words[index + 3]), words[index + 5]
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot read the placement of {text[:80]}")
    return Component(plain(words[1]), words[2], status, x, y, orient)


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+?)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


def read_def(path):
    layout = Layout()
    section = None
    expected = {}
    text = ""
    net = None
    wiring = False
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            where = f"{path} line {number}"
            if section == "NETS":
                if wiring:
                    if line.rstrip().endswith(";"):
                        wiring = False
                        net = None
                    continue
                stripped = line.strip()
                if net is None:
                    if stripped.startswith("END NETS"):
                        section = None
                        continue
                    if not stripped.startswith("- "):
                        raise InputError(f"{where}: cannot read net {stripped[:80]}")
                    words = stripped.split(None, 2)
                    net = plain(words[1])
                    if net in layout.nets:
                        raise InputError(f"{where}: net {net} twice")
                    layout.nets[net] = []
                    stripped = words[2] if len(words) > 2 else ""
                head, plus, _ = stripped.partition("+")
                closing = head.rstrip().endswith(";")
                for instance, pin in CONNECTION.findall(head):
                    if instance == "PIN":
                        layout.nets[net].append(("PIN", plain(pin)))
                    else:
                        layout.nets[net].append((plain(instance), pin))
                rest = CONNECTION.sub("", head).replace(";", "").strip()
                if rest:
                    raise InputError(f"{where}: cannot read the connections of net {net}")
                if closing or (plus and stripped.rstrip().endswith(";")):
                    net = None
                elif plus:
                    wiring = True
                continue

            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = points(stripped)
                    if len(corners) < 2:
                        raise InputError(f"{where}: cannot read DIEAREA")
                    layout.die = (min(x for x, _ in corners), min(y for _, y in corners),
                                  max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] == "ROW":
                    try:
                        if words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                            raise ValueError
                        x, y, across, up, step = (int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                                  int(words[11]))
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: cannot read row {stripped}")
                    if up != 1:
                        raise InputError(f"{where}: row {words[1]} is not a horizontal row")
                    layout.rows.append((words[1], words[2], x, y, x + across * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    expected[section] = int(words[1])
                    text = ""
                continue

            if stripped == f"END {section}":
                if text:
                    raise InputError(f"{where}: unfinished statement in {section}")
                section = None
                continue
            text += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement, text = text.strip(), ""
            if section == "COMPONENTS":
                cell = component(statement, where)
                if cell.name in layout.components:
                    raise InputError(f"{where}: component {cell.name} twice")
                layout.components[cell.name] = cell
            elif section == "PINS":
                words = statement.split()
                name = plain(words[1]) if len(words) > 1 and words[0] == "-" else None
                port_net = re.search(r"\+ NET (\S+)", statement)
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                if name is None or not port_net or not direction:
                    raise InputError(f"{where}: cannot read pin {statement[:80]}")
                layout.ports[name] = (plain(port_net.group(1)), direction.group(1).lower())

    if section is not None:
        raise InputError(f"{path} ends inside {section}")
    if layout.units is None or layout.die is None or not layout.rows:
        raise InputError(f"{path} has no units, die area or rows")
    counts = {"COMPONENTS": len(layout.components), "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for section, count in expected.items():
        if counts[section] != count:
            raise InputError(f"{path}: {section} gives {count} and holds {counts[section]}")
    if set(expected) != set(counts):
        raise InputError(f"{path} lacks {', '.join(sorted(set(counts) - set(expected)))}")
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            cell = layout.components.get(instance)
            if cell is None:
                raise InputError(f"{path}: net {net} names {instance}, which is no component")
            cell.pins[pin] = net
    return layout


# spare list and chain listing

class SpareList:
    def __init__(self):
        self.groups = {}
        self.cells = {}
        self.pins = {}
        self.clocks = {}
        self.chains = {}


def number(word, where):
    try:
        value = float(word)
    except ValueError:
        raise InputError(f"{where}: {word} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {word} is not a number")
    return value


def decimals(word):
    return len(word.partition(".")[2])


def read_spares(path):
    spares = SpareList()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    fields = {"group": 5, "cell": 7, "pin": 4, "clock": 3, "chain": 4}
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ")
        if words[0] not in fields or len(words) != fields[words[0]] or "" in words:
            raise InputError(f"{where}: cannot read {line[:80]}")
        kind = words[0]
        name = plain(words[1])
        if kind == "group":
            if words[4] not in ("north", "south"):
                raise InputError(f"{where}: region {words[4]} is neither north nor south")
            if name in spares.groups:
                raise InputError(f"{where}: group {name} twice")
            spares.groups[name] = (number(words[2], where), number(words[3], where), words[4])
        elif kind == "cell":
            words[6] = DATABASE_ORIENTS.get(words[6], words[6])
            if words[6] not in ORIENTS:
                raise InputError(f"{where}: orientation {words[6]} unknown")
            if name in spares.cells:
                raise InputError(f"{where}: cell {name} twice")
            spares.cells[name] = {"master": words[2], "group": words[3], "x": number(words[4], where),
                                  "y": number(words[5], where), "orient": words[6],
                                  "step": 0.5 * 10 ** -min(decimals(words[4]), decimals(words[5])), "where": where}
        elif kind == "pin":
            key = (name, words[2])
            if key in spares.pins:
                raise InputError(f"{where}: pin {name}/{words[2]} twice")
            spares.pins[key] = plain(words[3])
        elif kind == "clock":
            if name in spares.clocks:
                raise InputError(f"{where}: clock of {name} twice")
            spares.clocks[name] = plain(words[2])
        else:
            if name in spares.chains:
                raise InputError(f"{where}: chain of {name} twice")
            try:
                spares.chains[name] = (int(words[2]), int(words[3]))
            except ValueError:
                raise InputError(f"{where}: cannot read chain {words[2]} place {words[3]}")
    for name, cell in spares.cells.items():
        if cell["group"] not in spares.groups:
            raise InputError(f"{cell['where']}: {name} names group {cell['group']}, which the list does not give")
    for name in [key[0] for key in spares.pins] + list(spares.clocks) + list(spares.chains):
        if name not in spares.cells:
            raise InputError(f"{path}: a pin, clock or chain record names {name}, which no cell record gives")
    return spares


def read_chains(path):
    """flops of each chain in order, lockup latches left out"""
    chains = defaultdict(list)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for index, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 3 or not words[0].isdigit():
            raise InputError(f"{path} line {index}: cannot read {line[:80]}")
        if words[1] != "lockup":
            chains[int(words[0])].append(plain(words[2]))
    if not chains:
        raise InputError(f"{path} lists no scan flop")
    return chains


def read_used(path):
    """spares that a metal-only change maps its new cells onto"""
    used = {}
    served = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 6 or words[0] != "used":
            raise InputError(f"{where}: cannot read {line[:80]}")
        name, new_cell = plain(words[1]), plain(words[3])
        if name in used:
            raise InputError(f"{where}: spare {name} twice")
        if new_cell in served:
            raise InputError(f"{where}: new cell {new_cell} on {served[new_cell]} and {name}")
        distance = number(words[4], where)
        if distance < 0:
            raise InputError(f"{where}: distance {words[4]} is negative")
        tied = {}
        if words[5] != "-":
            for item in words[5].split(","):
                pin, equals, level = item.partition("=")
                if not pin or not equals or level not in ("zero", "one"):
                    raise InputError(f"{where}: cannot read tied pin {item}")
                if pin in tied:
                    raise InputError(f"{where}: tied pin {pin} twice")
                tied[pin] = level
        used[name] = {"master": words[2], "cell": new_cell, "distance": distance, "tied": tied, "where": where}
        served[new_cell] = name
    return used


# connectivity

class Connectivity:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.port_nets = {port: net for port, (net, _) in layout.ports.items()}

    def direction(self, cell, pin):
        master = self.masters.get(cell.master)
        if master is None:
            raise InputError(f"no LEF view of {cell.master} ({cell.name})")
        if pin not in master.pins:
            raise InputError(f"{cell.master} has no pin {pin} ({cell.name})")
        return master.pins[pin]

    def driver(self, net):
        drivers = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, ("", ""))[1] == "input":
                    drivers.append(("port", pin))
            elif self.direction(self.layout.components[instance], pin) == "output":
                drivers.append((instance, pin))
        if len(drivers) > 1:
            raise InputError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def loads(self, net):
        found = []
        for instance, pin in self.layout.nets.get(net, []):
            if instance == "PIN":
                if self.layout.ports.get(pin, ("", ""))[1] == "output":
                    found.append(("port", pin))
            elif self.direction(self.layout.components[instance], pin) != "output":
                found.append((instance, pin))
        return found

    def trace(self, net, through_latches):
        """the port or scan flop behind a net, through buffers (and lockup latches), with the inversions"""
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return ("none", net), inversions
            name, pin = driver
            if name == "port":
                return ("port", pin), inversions
            master = self.layout.components[name].master
            if PASSING.match(master):
                inversions += bool(INVERTING.match(master))
                net = self.layout.components[name].pins.get("A")
            elif through_latches and LOCKUP.match(master) and pin == "Q":
                net = self.layout.components[name].pins.get("D")
            elif SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", name), inversions
            else:
                return ("cell", f"{name}/{pin} ({master})"), inversions
        return ("none", net), inversions

    def clock_path(self, net):
        """first clock gate above a clock pin, with its output net, and the port the path reaches"""
        gate = None
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return gate, f"undriven net {net}"
            name, pin = driver
            if name == "port":
                return gate, pin
            cell = self.layout.components[name]
            if PASSING.match(cell.master):
                net = cell.pins.get("A")
            elif CLOCK_GATE.match(cell.master):
                if gate is None:
                    gate = (name, net)
                net = cell.pins.get("CLK")
            else:
                return gate, f"{name}/{pin} ({cell.master})"
        return gate, "an open or looping path"


# distance

def sample_points(layout, masters, sites, halo, top_halo):
    units = layout.units
    boxes = []
    for cell in layout.components.values():
        master = masters[cell.master]
        if master.kind.startswith("BLOCK") and cell.status != "UNPLACED":
            width, height = size(master, cell.orient)
            boxes.append((cell.x / units - halo, cell.y / units - halo,
                          cell.x / units + width + halo, cell.y / units + height + top_halo))
    xs, ys = [], []
    for name, site, left, bottom, right in layout.rows:
        if site not in sites:
            raise InputError(f"row {name}: no LEF view of site {site}")
        along = numpy.append(numpy.arange(left / units, right / units, 1.0), right / units)
        xs.append(along)
        ys.append(numpy.full(along.shape, bottom / units + sites[site][1] / 2))
    x = numpy.concatenate(xs)
    y = numpy.concatenate(ys)
    keep = numpy.ones(x.shape, dtype=bool)
    for x0, y0, x1, y1 in boxes:
        keep &= ~((x >= x0) & (x <= x1) & (y >= y0) & (y <= y1))
    return x[keep], y[keep], len(boxes)


def reach(x, y, spots):
    """worst point and its straight and Manhattan distances to the nearest spot"""
    straight = numpy.full(x.shape, numpy.inf)
    manhattan = numpy.full(x.shape, numpy.inf)
    for sx, sy in spots:
        dx = numpy.abs(x - sx)
        dy = numpy.abs(y - sy)
        numpy.minimum(straight, dx * dx + dy * dy, out=straight)
        numpy.minimum(manhattan, dx + dy, out=manhattan)
    worst = int(numpy.argmax(straight))
    return math.sqrt(straight[worst]), (float(x[worst]), float(y[worst])), float(manhattan.max())


def size(master, orient):
    if orient in ("E", "W", "FE", "FW"):
        return master.height, master.width
    return master.width, master.height


def flop_links(name, links, spares, chains, place):
    """faults of a spare flop's scan enable, chain links and clock gate in one view of the connections"""
    found = []
    pins = links.layout.components[name].pins
    enable, inversions = links.trace(pins.get("SE"), through_latches=False)
    if enable != ("port", SCAN_ENABLE) or inversions % 2:
        found.append(("chain", f"{name}/SE is not reached from {SCAN_ENABLE} without inversion"))

    if place is not None:
        chain, index = place
        members = chains[chain]
        before = ("flop", members[index - 1]) if index > 0 else ("port", f"scan_in[{chain}]")
        behind, _ = links.trace(pins.get("SI"), through_latches=True)
        if behind != before:
            found.append(("chain", f"{name}/SI comes from {behind[1]}, not {before[1]}"))
        if index + 1 < len(members):
            follower = members[index + 1]
            if follower not in links.layout.components:
                raise InputError(f"{follower}, next on chain {chain}, is missing")
            ahead, _ = links.trace(links.layout.components[follower].pins.get("SI"), through_latches=True)
        else:
            follower = f"scan_out[{chain}]"
            ahead, _ = links.trace(links.port_nets.get(follower), through_latches=True)
        if ahead != ("flop", name):
            found.append(("chain", f"{follower} takes its scan data from {ahead[1]}, not {name}/QN"))

    copied = False
    clock = pins.get("CLK")
    if clock is None:
        found.append(("clock", f"{name}/CLK is on no net"))
        return found, copied
    gate, root = links.clock_path(clock)
    named = spares.clocks.get(name)
    if named in CLOCK_PORTS:
        # a spare flop on a port's own tree, for synchronizers and status registers
        if gate is not None or root != named:
            found.append(("clock", f"{name}/CLK is not on the ungated tree of {named} "
                                   f"({'no gate' if gate is None else gate[0]}, ends at {root})"))
    elif gate is None or root not in CLOCK_PORTS:
        found.append(("clock", f"{name}/CLK does not reach a clock port through a clock gate "
                               f"({'no gate' if gate is None else gate[0]}, ends at {root})"))
    elif named is not None:
        # a gate whose registers lie in two clusters is copied for the far one, and
        # a spare flop under that copy keeps the listed gate's enable
        listed_gate = None
        if named in links.layout.components and CLOCK_GATE.match(links.layout.components[named].master):
            listed_gate = named
        else:
            found.append(("clock record", f"{name} names {named}, which is no clock gate or clock port"))
        if gate[0] == f"{listed_gate}_copy":
            copied = True
        elif gate[0] != listed_gate:
            found.append(("clock", f"{name} is clocked by {gate[0]} ({gate[1]}), not by the gate of {named}"))
    return found, copied


def used_links(name, group, use, links, levels, tie_nets):
    """faults of a used spare's pins in one view of the connections"""
    def driver(net):
        try:
            return links.driver(net)
        except InputError as error:
            found.append(("connectivity", str(error)))
            return ()

    found = []
    cell = links.layout.components[name]
    pins = links.masters[cell.master].pins
    flop = "CLK" in pins
    for pin, direction in pins.items():
        net = cell.pins.get(pin)
        if direction == "output":
            if net is None:
                found.append(("output", f"{name}/{pin} is on no net"))
                continue
            if net in tie_nets:
                found.append(("output", f"{name}/{pin} is on the tie net {net}"))
                continue
            if driver(net) not in ((name, pin), ()):
                found.append(("output", f"{name}/{pin} does not drive {net}"))
            # a spare flop's output already drives its chain link
            loads = len(links.loads(net))
            if loads < 1 + flop:
                found.append(("output", f"{name}/{pin} drives {net} with {loads} load{'s' * (loads != 1)}"
                                        f"{', its chain link alone' if flop and loads else ''}"))
        elif pin in use["tied"]:
            level = use["tied"][pin]
            if net not in levels[group][level]:
                found.append(("input", f"{name}/{pin} is on {net or 'no net'}, not the {level} tie net of {group}"))
        elif net is None:
            found.append(("input", f"{name}/{pin} is on no net"))
        elif net in tie_nets:
            found.append(("input", f"{name}/{pin} is on the tie net {net} and not listed as tied"))
        elif driver(net) is None:
            found.append(("input", f"{name}/{pin} is on {net}, which nothing drives"))
    return found


# checks

def read_netlist_view(path):
    """the final netlist in the shape of the layout, for the traces"""
    try:
        design = read_netlist(path)
    except NetlistError as error:
        raise InputError(str(error))
    view = Layout()
    for name, master in design.cells.items():
        cell = Component(plain(name), master, "PLACED", None, None, None)
        cell.pins = {pin: plain(net) for pin, net in design.pins[name].items()}
        view.components[cell.name] = cell
        for pin, net in cell.pins.items():
            view.nets[net].append((cell.name, pin))
    for port, direction in design.ports.items():
        net = plain(design.assigns.get(port, port))
        view.ports[port] = (net, direction)
        view.nets[net].append(("PIN", port))
    return view


class Faults:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, topic, text):
        self.items[topic].append(text)

    def report(self):
        for topic, texts in self.items.items():
            for text in texts[:SHOWN]:
                print(f"FAIL {topic}: {text}")
            if len(texts) > SHOWN:
                print(f"FAIL {topic}: {len(texts) - SHOWN} more")

    def __bool__(self):
        return bool(self.items)


def short(master):
    return master.replace("_ASAP7_75t_L", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    parser.add_argument("--chains", required=True, help="scan chain listing")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--distance", type=float, required=True, help="worst reach of a free spare of each kind, um")
    parser.add_argument("--port-row", type=float, required=True,
                        help="height of the port row along the core's south edge, which holds no group, um")
    parser.add_argument("--port-row-distance", type=float, required=True,
                        help="worst reach of a free spare of each kind from the port row, um")
    parser.add_argument("--count", type=int, nargs=2, required=True, metavar=("LEAST", "MOST"))
    parser.add_argument("--used", help="spares that a metal-only change uses")
    args = parser.parse_args()

    try:
        settings = flow_settings(args.settings, ["tech_lef", "cell_lefs", "macro_lefs", "slow_libs", "die_margin_x",
                                                 "die_margin_y", "macro_halo", "macro_top_halo"])
        masters, sites = read_lef(settings["tech_lef"] + settings["cell_lefs"] + settings["macro_lefs"])
        leakage = read_leakage(settings["slow_libs"])
        spares = read_spares(args.spares)
        chains = read_chains(args.chains)
        layout = read_def(args.layout)
        final_netlist = read_netlist_view(args.netlist)
        used = read_used(args.used) if args.used else {}
        margin_x = float(settings["die_margin_x"][0])
        margin_y = float(settings["die_margin_y"][0])
        halo = float(settings["macro_halo"][0])
        top_halo = float(settings["macro_top_halo"][0])
    except (InputError, OSError, ValueError) as error:
        print(f"spares: FAIL {error}")
        return 1

    faults = Faults()
    units = layout.units
    try:
        connectivity = Connectivity(layout, masters)
        netlist_links = Connectivity(final_netlist, masters)
        for cell in layout.components.values():
            if cell.master not in masters:
                raise InputError(f"no LEF view of {cell.master} ({cell.name})")
    except InputError as error:
        print(f"spares: FAIL {error}")
        return 1

    # list against layout
    in_layout = {name for name in layout.components if name.startswith("spare_g")}
    for name in sorted(set(spares.cells) - set(layout.components)):
        faults.add("list", f"{name} is listed and not in the layout")
    for name in sorted(in_layout - set(spares.cells)):
        faults.add("list", f"{name} is in the layout and not listed")
    present = {name: record for name, record in spares.cells.items() if name in layout.components}

    for name, record in sorted(present.items()):
        cell = layout.components[name]
        if cell.master != record["master"]:
            faults.add("list", f"{name} is {cell.master} in the layout and {record['master']} in the list")
        if cell.status == "UNPLACED":
            faults.add("fixed", f"{name} is not placed")
            continue
        tolerance = record["step"] + 0.5 / units
        if (abs(cell.x / units - record["x"]) > tolerance or abs(cell.y / units - record["y"]) > tolerance
                or cell.orient != record["orient"]):
            faults.add("list", f"{name} stands at ({cell.x / units:.3f}, {cell.y / units:.3f}) {cell.orient} "
                               f"and is listed at ({record['x']}, {record['y']}) {record['orient']}")
        if not name.startswith(record["group"] + "_"):
            faults.add("list", f"{name} is listed in group {record['group']}")
        listed = {pin: net for (owner, pin), net in spares.pins.items() if owner == name}
        pins = cell.pins
        if name in used:
            kept = ("CLK", "SI", "SE") if "CLK" in masters[cell.master].pins else ()
            listed = {pin: net for pin, net in listed.items() if pin in kept}
            pins = {pin: net for pin, net in pins.items() if pin in kept}
        if listed != pins:
            differing = sorted(set(listed.items()) ^ set(pins.items()))
            pin = differing[0][0]
            faults.add("list", f"{name}/{pin} is on {cell.pins.get(pin, 'no net')} in the layout "
                               f"and on {listed.get(pin, 'no net')} in the list")

    # layout against netlist
    for name in sorted(present):
        pins = layout.components[name].pins
        cell = final_netlist.components.get(name)
        if cell is None:
            faults.add("netlist", f"{name} is not in the netlist")
        elif cell.pins != pins:
            pin = sorted(set(cell.pins.items()) ^ set(pins.items()))[0][0]
            faults.add("netlist", f"{name}/{pin} is on {pins.get(pin, 'no net')} in the DEF "
                                  f"and on {cell.pins.get(pin, 'no net')} in the netlist")

    # roles
    ties, flops, gates = {}, {}, {}
    for name, record in present.items():
        master = masters[layout.components[name].master]
        if master.kind in ("CORE TIEHIGH", "CORE TIELOW"):
            ties[name] = record
        elif "CLK" in master.pins:
            flops[name] = record
        else:
            gates[name] = record

    group_ties = defaultdict(set)
    group_levels = defaultdict(lambda: {"zero": set(), "one": set()})
    all_ties = set()
    for name, record in ties.items():
        cell = layout.components[name]
        outputs = [pin for pin, direction in masters[cell.master].pins.items() if direction == "output"]
        nets = [cell.pins.get(pin) for pin in outputs]
        if not outputs or None in nets:
            faults.add("tie", f"{name} drives no net")
        level = "one" if masters[cell.master].kind == "CORE TIEHIGH" else "zero"
        for net in filter(None, nets):
            group_ties[record["group"]].add(net)
            group_levels[record["group"]][level].add(net)
            all_ties.add(net)

    # used list against the spare list
    for name, use in sorted(used.items()):
        if name not in spares.cells:
            faults.add("used", f"{name} is no spare of the list ({use['where']})")
            continue
        if name in ties:
            faults.add("used", f"{name} is a tie cell ({use['where']})")
            continue
        if name not in present:
            continue
        master = masters[layout.components[name].master]
        inputs = [pin for pin, direction in master.pins.items() if direction != "output"]
        for pin in sorted(use["tied"]):
            if pin not in inputs:
                faults.add("used", f"{name} has {pin} tied, which is no input of {short(master.name)}")
            elif "CLK" in master.pins:
                faults.add("used", f"{name} has {pin} tied, and a used flop keeps every input")
        served = masters.get(use["master"])
        if served is None:
            faults.add("used", f"{name} serves {use['cell']} as {use['master']}, which has no LEF view")
        elif "CLK" in master.pins:
            if "CLK" not in served.pins:
                faults.add("used", f"{name} is a flop and serves {use['cell']}, a {short(served.name)}")
        else:
            wanted = sum(direction != "output" for direction in served.pins.values())
            if len(inputs) - len(use["tied"]) != wanted:
                faults.add("used", f"{name} leaves {len(inputs) - len(use['tied'])} inputs to {use['cell']}, "
                                   f"a {short(served.name)} of {wanted}")
    used = {name: use for name, use in used.items() if name in present and name not in ties}

    # placement status
    for name in sorted(present):
        if layout.components[name].status != "FIXED":
            faults.add("fixed", f"{name} is {layout.components[name].status}, not FIXED")

    # used spares in the DEF and the netlist
    for name in sorted(used):
        for view, links in (("", connectivity), ("netlist: ", netlist_links)):
            if name not in links.layout.components:
                continue
            try:
                found = used_links(name, present[name]["group"], used[name], links, group_levels, all_ties)
            except InputError as error:
                found = [("connectivity", str(error))]
            for topic, text in found:
                faults.add(topic, view + text)

    # held inputs and open outputs
    free = set()
    for name, record in sorted(gates.items()):
        if name in used:
            continue
        cell = layout.components[name]
        held = group_ties[record["group"]]
        driving = False
        for pin, direction in masters[cell.master].pins.items():
            net = cell.pins.get(pin)
            if direction == "output" and net is not None:
                faults.add("output", f"{name}/{pin} drives {net}")
                driving = True
            elif direction != "output" and net not in held:
                faults.add("input", f"{name}/{pin} is on {net or 'no net'}, not a tie net of {record['group']}")
        if not driving:
            free.add(name)

    # flops: data, chain and clock
    places = defaultdict(list)
    for chain, members in chains.items():
        for index, member in enumerate(members):
            places[member].append((chain, index))
    under_copies = 0
    for name, record in sorted(flops.items()):
        cell = layout.components[name]
        if name not in used:
            if cell.pins.get("D") in all_ties:
                free.add(name)
            else:
                faults.add("input", f"{name}/D is on {cell.pins.get('D', 'no net')}, not a tie net")

        place = spares.chains.get(name)
        listed = places.get(name, [])
        if place is None:
            faults.add("chain", f"{name} has no chain record")
        elif listed != [place]:
            at = ", ".join(f"chain {chain} place {index}" for chain, index in listed) or "no chain"
            faults.add("chain", f"{name} is listed at chain {place[0]} place {place[1]} and "
                                f"the scan chain listing has it at {at}")
            place = None
        if name not in spares.clocks:
            faults.add("clock", f"{name} has no clock record")

        for view, links in (("", connectivity), ("netlist: ", netlist_links)):
            if name not in links.layout.components:
                continue
            try:
                found, copied = flop_links(name, links, spares, chains, place)
            except InputError as error:
                found, copied = [("connectivity", str(error))], False
            for topic, text in found:
                if not (view and topic == "clock record"):
                    faults.add(topic, view + text)
            if copied and not view:
                under_copies += 1

    # count
    spare_cells = {**gates, **flops}
    count = len(spare_cells)
    if not args.count[0] <= count <= args.count[1]:
        faults.add("count", f"{count} spare cells, outside {args.count[0]} to {args.count[1]}")

    # reach of each kind
    try:
        x, y, macros = sample_points(layout, masters, sites, halo, top_halo)
    except InputError as error:
        print(f"spares: FAIL {error}")
        return 1
    if not len(x):
        print("spares: FAIL no core row point outside the macros")
        return 1
    kinds = sorted({layout.components[name].master for name in spare_cells})
    if not kinds:
        faults.add("kind", "the list gives no spare cell")
    regions = {name: spares.groups[record["group"]][2] for name, record in present.items()}
    table = []
    worst = (0.0, None, None)
    port_worst = (0.0, None, None)
    over_after = []
    south = min(bottom for _, _, _, bottom, _ in layout.rows) / units + args.port_row
    inside = y >= south
    if not inside.any() or inside.all():
        faults.add("distance", f"no core row point {'above' if not inside.any() else 'below'} the port row "
                               f"edge at y = {south:.2f} um")
    for kind in kinds:
        members = [name for name in spare_cells if layout.components[name].master == kind]
        spots = []
        for name in members:
            if name not in free:
                continue
            cell = layout.components[name]
            width, height = size(masters[cell.master], cell.orient)
            spots.append((cell.x / units + width / 2, cell.y / units + height / 2))
        by_region = Counter(regions[name] for name in members)
        if not spots:
            faults.add("kind", f"no free spare of {kind}")
            table.append((kind, by_region, len(members), 0, None, None, None))
            continue
        straight, at, manhattan = reach(x[inside], y[inside], spots)
        table.append((kind, by_region, len(members), len(spots), straight, manhattan, at))
        # the bar is the base layout's; a change that empties a kind in a few
        # groups leaves a hole that the next change must plan around, which
        # the report names instead of failing
        if straight > args.distance and args.used:
            over_after.append(f"{short(kind)} {straight:.1f} um at ({at[0]:.1f}, {at[1]:.1f})")
        elif straight > args.distance:
            faults.add("distance", f"({at[0]:.1f}, {at[1]:.1f}) is {straight:.1f} um from the nearest free "
                                   f"{short(kind)}, over {args.distance:g} um")
        if straight > worst[0]:
            worst = (straight, kind, at)
        row_straight, row_at, _ = reach(x[~inside], y[~inside], spots)
        if row_straight > args.port_row_distance and args.used:
            over_after.append(f"{short(kind)} {row_straight:.1f} um in the port row at ({row_at[0]:.1f}, {row_at[1]:.1f})")
        elif row_straight > args.port_row_distance:
            faults.add("distance", f"({row_at[0]:.1f}, {row_at[1]:.1f}) in the port row is {row_straight:.1f} um "
                                   f"from the nearest free {short(kind)}, over {args.port_row_distance:g} um")
        if row_straight > port_worst[0]:
            port_worst = (row_straight, kind, row_at)

    # table
    print(f"{'kind':<10} {'north':>6} {'south':>6} {'total':>6} {'free':>6} {'reach um':>9} {'Manhattan':>9}  "
          "worst point")
    for kind, by_region, total, spots, straight, manhattan, at in table:
        reach_text = f"{straight:9.1f} {manhattan:9.1f}  ({at[0]:.1f}, {at[1]:.1f})" if spots else f"{'-':>9} {'-':>9}"
        print(f"{short(kind):<10} {by_region['north']:>6} {by_region['south']:>6} {total:>6} {spots:>6} {reach_text}")
    spare_regions = Counter(regions[name] for name in spare_cells)
    print(f"{'spares':<10} {spare_regions['north']:>6} {spare_regions['south']:>6} {count:>6} "
          f"{len(free & set(spare_cells)):>6}")
    for kind in sorted({layout.components[name].master for name in ties}):
        members = [name for name in ties if layout.components[name].master == kind]
        by_region = Counter(regions[name] for name in members)
        print(f"{short(kind):<10} {by_region['north']:>6} {by_region['south']:>6} {len(members):>6}  (ties)")
    if args.used:
        print(f"{'used':<10} {'count':>6}  distance um")
        for kind in sorted({layout.components[name].master for name in used}):
            members = sorted((use["distance"], name) for name, use in used.items()
                             if layout.components[name].master == kind)
            print(f"{short(kind):<10} {len(members):>6}  {', '.join(f'{distance:.1f}' for distance, _ in members)}")
        for name, use in sorted(used.items()):
            tied = ", ".join(f"{pin} {level}" for pin, level in sorted(use["tied"].items()))
            print(f"used {name} for {use['cell']} ({short(use['master'])}), {use['distance']:.1f} um"
                  f"{', tied ' + tied if tied else ''}")
    by_clock = Counter((spares.clocks.get(name, "none"), regions.get(name, "none")) for name in flops)
    print(f"{'spare flops by clock':<56} {'north':>6} {'south':>6}")
    for clock in sorted({clock for clock, _ in by_clock}):
        print(f"{clock:<56} {by_clock[(clock, 'north')]:>6} {by_clock[(clock, 'south')]:>6}")
    group_regions = Counter(region for _, _, region in spares.groups.values())
    print(f"groups {len(spares.groups)} ({group_regions['north']} north, {group_regions['south']} south), "
          f"spare flops {len(flops)}, {under_copies} of them under a copy of their listed clock gate")

    # shares
    placed = [cell for cell in layout.components.values()
              if cell.status != "UNPLACED" and not PHYSICAL.match(cell.master)
              and not masters[cell.master].kind.startswith("BLOCK")]
    with_ties = count + len(ties)
    print(f"placed cells {len(placed)} (fill, decap, tap cells and {macros} macros left out): "
          f"spares {100 * count / len(placed):.2f}%, {100 * with_ties / len(placed):.2f}% with the ties")

    rows_left = min(left for _, _, left, _, _ in layout.rows) / units
    rows_right = max(right for _, _, _, _, right in layout.rows) / units
    rows_bottom = min(bottom for _, _, _, bottom, _ in layout.rows) / units
    rows_top = max(bottom / units + sites[site][1] for _, site, _, bottom, _ in layout.rows)
    core_width, core_height = rows_right - rows_left, rows_top - rows_bottom
    die_width = (layout.die[2] - layout.die[0]) / units - 2 * margin_x
    die_height = (layout.die[3] - layout.die[1]) / units - 2 * margin_y
    if abs(core_width - die_width) > 0.01 or abs(core_height - die_height) > 0.01:
        faults.add("core", f"the rows span {core_width:.2f} x {core_height:.2f} um and the die less its margins "
                           f"{die_width:.2f} x {die_height:.2f} um")
    core = core_width * core_height

    def area(names):
        return sum(masters[layout.components[name].master].width * masters[layout.components[name].master].height
                   for name in names)

    print(f"area {area(spare_cells):.1f} um2 of spares, {area(ties):.1f} um2 of ties, over a "
          f"{core_width:.2f} x {core_height:.2f} um core of {core:.1f} um2: "
          f"{100 * area(spare_cells) / core:.3f}%, {100 * (area(spare_cells) + area(ties)) / core:.3f}% with the ties")

    # leakage
    missing = sorted({cell.master for cell in placed if cell.master not in leakage})
    if missing:
        faults.add("leakage", f"no SS leakage for {', '.join(missing[:5])}")
    else:
        def power(names):
            return sum(leakage[layout.components[name].master][0] for name in names)

        total = sum(leakage[cell.master][0] for cell in placed)
        sources = Counter(leakage[master][1] for master in {cell.master for cell in placed})
        print(f"leakage at SS {power(spare_cells):.4g} uW of spares and {power(ties):.4g} uW of ties, of "
              f"{total:.1f} uW of the placed cells ({100 * power(spare_cells) / total:.3f}%, "
              f"{100 * (power(spare_cells) + power(ties)) / total:.3f}% with the ties)")
        print(f"leakage of a master: cell_leakage_power for {sources['cell_leakage_power']}, mean over its "
              f"leakage_power states (each state summed over VDD and VSS) for {sources['mean of states']}, "
              f"in the libraries' leakage_power_unit")

    print(f"spare cells {count} (range {args.count[0]} to {args.count[1]}), {len(x)} core row points "
          f"({macros} macros and halos left out)")
    if worst[1]:
        print(f"worst reach {worst[0]:.1f} um to a free {short(worst[1])} at ({worst[2][0]:.1f}, {worst[2][1]:.1f}) "
              f"(limit {args.distance:g} um)")
    if port_worst[1]:
        print(f"worst reach from the south port row {port_worst[0]:.1f} um to a free {short(port_worst[1])} at "
              f"({port_worst[2][0]:.1f}, {port_worst[2][1]:.1f}) (limit {args.port_row_distance:g} um)")

    if over_after:
        print(f"reach after the change over the base's bars ({args.distance:g} um, {args.port_row_distance:g} um "
              f"in the port row): {'; '.join(over_after)}")
    faults.report()
    if faults:
        print(f"spares: FAIL ({', '.join(f'{topic} {len(texts)}' for topic, texts in faults.items.items())})")
        return 1
    used_text = f", {len(used)} used" if args.used else ""
    print(f"spares: pass ({count} spare cells{used_text}, worst reach {worst[0]:.1f} um to a free {short(worst[1])}, "
          f"limit {args.distance:g} um, {port_worst[0]:.1f} um from the port row, limit {args.port_row_distance:g} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
