#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import statistics
import sys

CLASSES = ["host bus inputs", "other ports", "memory pins", "register to register"]
CORNERS = ["SS", "FF"]
SCENES = [("func", "setup"), ("func", "hold"), ("shift", "setup"), ("shift", "hold")]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]

# core in die coordinates, um
CORE_X = (4.32, 367.2)
CORE_Y = (2.16, 183.6)
NORTH_BAND_Y = 112.32
COLUMNS = 4

# a net counts for a layer when this share of its wire lies on it
LAYER_SHARE = 0.9
NET_TRACE_LIMIT = 40
CLOCK_INPUTS = ("CLK", "A")
CLOCK_OUTPUTS = ("Y", "GCLK")


class CompareError(Exception):
    pass


def endpoint_class(end, start):
    if start.startswith("hbi_"):
        return "host bus inputs"
    if "/" not in end or "/" not in start:
        return "other ports"
    if ".u_macro/" in end or ".u_macro/" in start:
        return "memory pins"
    return "register to register"


def percentile(values, share):
    ordered = sorted(values)
    rank = max(1, math.ceil(share * len(ordered)))
    return ordered[rank - 1]


def spread(values):
    return (len(values), min(values), statistics.median(values), percentile(values, 0.95), max(values))


def read_slacks(out):
    """slack in ps by (corner, mode, check, extraction) and (role, endpoint), with the startpoint"""
    slacks = collections.defaultdict(dict)
    for corner in CORNERS:
        path = os.path.join(out, f"slacks_{corner}.tsv")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CompareError(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 8 or fields[0] != corner or fields[2] not in ("setup", "hold") \
                    or fields[3] not in ("own", "signoff"):
                raise CompareError(f"unparsed line {number} of {path}: {line}")
            try:
                slack = float(fields[7])
            except ValueError:
                raise CompareError(f"unparsed slack in line {number} of {path}: {line}")
            slacks[tuple(fields[:4])][(fields[4], fields[5])] = (slack, fields[6])
        if not lines:
            raise CompareError(f"{path} is empty")
    return slacks


def class_table(slacks, report, joined):
    """own less sign-off slack by class, corner, mode and check"""
    rows = []
    for corner in CORNERS:
        for mode, check in SCENES:
            own = slacks.get((corner, mode, check, "own"))
            signoff = slacks.get((corner, mode, check, "signoff"))
            if not own or not signoff:
                raise CompareError(f"no {mode} {check} endpoints at {corner} on both extractions")
            unmatched = len(set(own) ^ set(signoff))
            if unmatched:
                report.append(f"{corner} {mode} {check}: {unmatched} endpoints timed on one extraction only, left out")
            by_class = collections.defaultdict(list)
            for key in sorted(set(own) & set(signoff)):
                slack, start = signoff[key]
                name = endpoint_class(key[1], start)
                by_class[name].append(own[key][0] - slack)
                joined.append((corner, mode, check, key[0], key[1], start, name, own[key][0], slack))
            for name in CLASSES:
                if by_class[name]:
                    rows.append((corner, mode, check, name) + spread(by_class[name]))
    return rows


def read_signoff_timing(reports, mode, corner):
    """sign-off's own slacks in ps, its core clock period and the reference pins of the host bus inputs"""
    path = os.path.join(reports, "timing", mode, corner, "sta.tsv")
    slacks = {}
    period = None
    references = set()
    try:
        source = open(path)
    except OSError as error:
        raise CompareError(f"cannot read sign-off's timing table: {error}")
    with source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) < 7 or fields[1] not in ("max", "min"):
                    raise CompareError(f"unparsed line of {path}: {line.strip()}")
                slacks[(fields[1], fields[2], fields[5])] = (float(fields[4]) * 1000.0, fields[6])
            elif fields[:2] == ["sdc", "create_clock"] and "clk" in fields and "-period" in fields:
                if fields[fields.index("-name") + 1] == "clk":
                    period = float(fields[fields.index("-period") + 1]) * 1000.0
            elif fields[:2] == ["sdc", "set_input_delay"] and "-reference_pin" in fields \
                    and fields[-1].startswith("ports:hbi_"):
                references.add(fields[fields.index("-reference_pin") + 1].split(":", 1)[1])
    if not slacks or period is None:
        raise CompareError(f"{path} has no slacks or no core clock")
    return slacks, period, references


def router_references(out, mode, corner):
    path = os.path.join(out, f"{mode}_{corner}.sdc")
    try:
        text = open(path).read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    pins = re.findall(r"-reference_pin \[get_pins (\{[^}]+\}|\S+)\] \[get_ports \{?hbi_", text)
    if not pins:
        raise CompareError(f"{path} gives no reference pin for the host bus inputs")
    return {pin.strip("{}") for pin in pins}


def timer_table(slacks, out, reports, count):
    """router's slack on sign-off's parasitics against sign-off's own report"""
    rows = []
    summary = []
    references = []
    for corner in CORNERS:
        for mode in ("func", "shift"):
            theirs, period, their_pins = read_signoff_timing(reports, mode, corner)
            references.append((corner, mode, ", ".join(sorted(router_references(out, mode, corner))),
                               ", ".join(sorted(their_pins))))
            for check in ("setup", "hold"):
                if mode == "func" and check == "setup" and abs(period - 909.0) > 0.5:
                    summary.append((corner, mode, check, f"sign-off timed clk at {period:.0f} ps, not compared"))
                    continue
                ours = slacks[(corner, mode, check, "signoff")]
                side = "max" if check == "setup" else "min"
                differences = collections.defaultdict(list)
                for (role, end), (slack, start) in ours.items():
                    if (side, role, end) in theirs:
                        differences[endpoint_class(end, start)].append(slack - theirs[(side, role, end)][0])
                for name in CLASSES:
                    if differences[name]:
                        summary.append((corner, mode, check, name) + spread(differences[name]))
            if mode == "func" and corner == "FF":
                worst = sorted((slack, end, start) for (side, role, end), (slack, start) in theirs.items()
                               if role == "hold" and start.startswith("hbi_"))[:count]
                own = slacks[(corner, mode, "hold", "own")]
                signoff = slacks[(corner, mode, "hold", "signoff")]
                for slack, end, start in worst:
                    key = ("hold", end)
                    if key not in signoff or key not in own:
                        raise CompareError(f"the router did not time hold at {end}")
                    rows.append((corner, mode, start, end, slack, signoff[key][0], own[key][0]))
    return rows, summary, references


def read_def(path):
    """cell places in um, and for each net its pins, wire length by layer and vias by cut layer"""
    places = {}
    nets = {}
    units = None
    section = None
    statement = []
    try:
        source = open(path)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    with source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "components":
                    if "(" in statement:
                        at = statement.index("(")
                        places[statement[1].replace("\\", "")] = (float(statement[at + 1]), float(statement[at + 2]))
                else:
                    name, net = parse_net(statement)
                    nets[name] = net
            statement = []
    if units is None or not places or not nets:
        raise CompareError(f"{path} has no units, components or nets")
    places = {name: (x / units, y / units) for name, (x, y) in places.items()}
    for net in nets.values():
        net["length"] = {layer: length / units for layer, length in net["length"].items()}
    return places, nets


def parse_net(tokens):
    name = tokens[1].replace("\\", "")
    net = {"pins": [], "length": collections.Counter(), "vias": collections.Counter(), "rule": None}
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        net["pins"].append((tokens[at + 1].replace("\\", ""), tokens[at + 2]))
        at += 4
    while at < len(tokens):
        token = tokens[at]
        if token == "+" and tokens[at + 1] == "NONDEFAULTRULE":
            net["rule"] = tokens[at + 2]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            at = parse_segment(tokens, at + 1, net)
            continue
        at += 1
    return name, net


def parse_segment(tokens, at, net):
    layer = tokens[at]
    at += 1
    last = None
    while at < len(tokens) and tokens[at] not in ("NEW", "+", ";"):
        token = tokens[at]
        if token in ("RECT", "VIRTUAL"):
            at = tokens.index(")", at) + 1
            continue
        if token == "(":
            close = tokens.index(")", at)
            point = tokens[at + 1:close]
            x = last[0] if point[0] == "*" else float(point[0])
            y = last[1] if point[1] == "*" else float(point[1])
            if last is not None:
                net["length"][layer] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            at = close + 1
            continue
        match = re.match(r"VIA(\d)\d", token)
        if match:
            net["vias"][f"V{match.group(1)}"] += 1
        at += 1
    return at


def read_spef(path, wanted):
    """each net's resistance and ground and coupling capacitance, in ohm and fF, and the text of the wanted nets"""
    names = {}
    figures = {}
    texts = {}
    cap_unit = res_unit = None
    header = {}
    current = None
    section = None
    try:
        source = open(path)
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error}")
    with source:
        for line in source:
            if line.startswith("*D_NET "):
                token = line.split()[1]
                current = names.get(token[1:], token).replace("\\", "")
                figures[current] = [0.0, 0.0, 0.0, float(line.split()[2]) * cap_unit]
                section = None
                if current in wanted:
                    texts[current] = [line]
                continue
            if current is None:
                fields = line.split()
                if line.startswith("*C_UNIT"):
                    cap_unit = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2]]
                elif line.startswith("*R_UNIT"):
                    res_unit = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2]]
                elif line.startswith("*DESIGN_FLOW"):
                    header["flow"] = line.split(None, 1)[1].strip()
                elif line.startswith("*PROGRAM"):
                    header["program"] = line.split(None, 1)[1].strip().strip('"')
                elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0][1:]] = fields[1]
                continue
            if current in texts:
                texts[current].append(line)
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section:
                fields = line.split()
                if section == "res":
                    figures[current][0] += float(fields[3]) * res_unit
                elif len(fields) == 3:
                    figures[current][1] += float(fields[2]) * cap_unit
                else:
                    figures[current][2] += float(fields[3]) * cap_unit
    if not figures:
        raise CompareError(f"{path} has no nets")
    header["cap_unit"] = cap_unit
    return figures, texts, header, names


def elmore(text, names, cap_unit):
    """wire delay in ps from the driver to each load of one net, every capacitance to ground"""
    pins = {}
    caps = collections.Counter()
    edges = collections.defaultdict(list)
    section = None
    for line in text:
        fields = line.split()
        if not fields or fields[0] in ("*END", "*D_NET"):
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
        elif section == "*CONN":
            pins[node_name(fields[1], names)] = (fields[0], fields[2])
        elif section == "*CAP":
            for node in fields[1:-1]:
                caps[node_name(node, names)] += float(fields[-1]) * cap_unit
        elif section == "*RES":
            a, b, ohms = node_name(fields[1], names), node_name(fields[2], names), float(fields[3])
            edges[a].append((b, ohms))
            edges[b].append((a, ohms))
    drivers = [pin for pin, (kind, direction) in pins.items()
               if (kind == "*P" and direction == "I") or (kind == "*I" and direction == "O")]
    if len(drivers) != 1:
        raise CompareError(f"a net of {len(drivers)} drivers in the parasitics: {text[0].strip()}")

    # downstream capacitance over the tree from the driver
    order = []
    parent = {drivers[0]: (None, 0.0)}
    stack = [drivers[0]]
    while stack:
        node = stack.pop()
        order.append(node)
        for other, ohms in edges[node]:
            if other not in parent:
                parent[other] = (node, ohms)
                stack.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += caps[node]
        if parent[node][0] is not None:
            downstream[parent[node][0]] += downstream[node]
    delay = {drivers[0]: 0.0}
    for node in order[1:]:
        up, ohms = parent[node]
        delay[node] = delay[up] + ohms * downstream[node] * 1e-3
    return {pin: delay[pin] for pin in pins if pin in delay and pin != drivers[0]}


def node_name(token, names):
    if token.startswith("*"):
        head, _, tail = token[1:].partition(":")
        token = names.get(head, head) + (":" + tail if tail else "")
    return token.replace("\\", "")


def path_nets(nets, start, end_cell):
    """nets from a port to a register through single-load buffers, by connectivity"""
    driven = {}
    for name, net in nets.items():
        for cell, pin in net["pins"]:
            driven[(cell, pin)] = name
    chain = []
    name = start
    for _ in range(NET_TRACE_LIMIT):
        chain.append(name)
        loads = [(cell, pin) for cell, pin in nets[name]["pins"] if cell != "PIN" and pin not in ("Y", "QN", "Q")]
        if len(loads) != 1:
            raise CompareError(f"net {name} on the path from {start} has {len(loads)} loads")
        cell, pin = loads[0]
        if cell == end_cell:
            return chain
        if (cell, "Y") not in driven:
            raise CompareError(f"cannot follow the path from {start} past {cell}/{pin}")
        name = driven[(cell, "Y")]
    raise CompareError(f"the path from {start} does not reach {end_cell}")


def clock_nets(nets, cell):
    """nets of the clock path to a register, from the clock port down"""
    drivers = {}
    for name, net in nets.items():
        for owner, pin in net["pins"]:
            if pin in CLOCK_OUTPUTS:
                drivers[name] = owner
    loads = {}
    for name, net in nets.items():
        for owner, pin in net["pins"]:
            if pin in CLOCK_INPUTS:
                loads[(owner, pin)] = name
    chain = []
    for _ in range(NET_TRACE_LIMIT):
        name = next((loads[(cell, pin)] for pin in CLOCK_INPUTS if (cell, pin) in loads), None)
        if name is None:
            raise CompareError(f"cannot follow the clock above {cell}")
        chain.insert(0, name)
        if name not in drivers:
            return chain
        cell = drivers[name]
    raise CompareError(f"the clock path to {cell} is longer than {NET_TRACE_LIMIT} nets")


def layer_table(nets, own, signoff):
    """own over sign-off ratios of nets that run mostly on one layer"""
    ratios = collections.defaultdict(lambda: {"cap": [], "ground": [], "res": [], "length": 0.0})
    for name, net in nets.items():
        total = sum(net["length"].values())
        if net["rule"] or total < 5.0 or name not in own or name not in signoff:
            continue
        layer, length = max(net["length"].items(), key=lambda item: item[1])
        if length < LAYER_SHARE * total or signoff[name][3] <= 0 or signoff[name][0] <= 0:
            continue
        entry = ratios[layer]
        entry["cap"].append(own[name][3] / signoff[name][3])
        entry["ground"].append(own[name][1] / signoff[name][1] if signoff[name][1] > 0 else 1.0)
        entry["res"].append(own[name][0] / signoff[name][0])
        entry["length"] += total
    rows = []
    for layer in LAYERS:
        if layer in ratios:
            entry = ratios[layer]
            rows.append((layer, len(entry["cap"]), entry["length"], statistics.median(entry["cap"]),
                         statistics.median(entry["ground"]), statistics.median(entry["res"])))
    return rows


def region_of(x, y):
    if not (CORE_X[0] <= x <= CORE_X[1] and CORE_Y[0] <= y <= CORE_Y[1]):
        return "outside the core"
    width = (CORE_X[1] - CORE_X[0]) / COLUMNS
    column = min(COLUMNS, int((x - CORE_X[0]) // width) + 1)
    return f"{'north' if y >= NORTH_BAND_Y else 'south'} {column}"


def region_tables(slacks, places):
    """setup slack on sign-off's parasitics at SS by region and by unit"""
    runs = [("func", "func at 909 ps"), ("func_1000", "func at 1000 ps"), ("shift", "shift")]
    by_region = collections.defaultdict(lambda: collections.defaultdict(list))
    by_unit = collections.defaultdict(lambda: collections.defaultdict(list))
    for mode, label in runs:
        timed = slacks.get(("SS", mode, "setup", "signoff"))
        if not timed:
            raise CompareError(f"no {mode} setup endpoints at SS on the sign-off parasitics")
        for (role, end), (slack, start) in timed.items():
            if "/" not in end:
                by_region["output ports"][label].append(slack)
                by_unit["output ports"][label].append(slack)
                continue
            cell = end.rsplit("/", 1)[0]
            if cell not in places:
                raise CompareError(f"the endpoint cell {cell} is not in the layout's components")
            by_region[region_of(*places[cell])][label].append(slack)
            by_unit[cell.split(".", 1)[0] if "." in cell else "top level"][label].append(slack)
    return [label for _, label in runs], by_region, by_unit


def side_by_side(nets, own_texts, signoff_texts, own, signoff, own_names, signoff_names, own_header, signoff_header,
                 chain):
    rows = []
    for name in chain:
        net = nets[name]
        own_delay = elmore(own_texts[name], own_names, own_header["cap_unit"])
        signoff_delay = elmore(signoff_texts[name], signoff_names, signoff_header["cap_unit"])
        loads = sorted(set(own_delay) & set(signoff_delay))
        rows.append({
            "net": name,
            "layers": {layer: net["length"].get(layer, 0.0) for layer in LAYERS if net["length"].get(layer)},
            "vias": dict(sorted(net["vias"].items())),
            "own": own.get(name), "signoff": signoff.get(name),
            "delay": [(load, own_delay[load], signoff_delay[load]) for load in loads],
        })
    return rows


def write_report(args, classes, notes, timer_rows, timer_summary, references, layers, nets_rows, regions, headers):
    lines = []
    lines.append("own less sign-off slack in ps, by class (positive: the flow's extraction reads more slack)")
    lines.append(f"{'corner':6s} {'mode':5s} {'check':5s} {'class':22s} {'count':>6s} {'min':>8s} {'median':>8s}"
                 f" {'p95':>8s} {'max':>8s}")
    for corner, mode, check, name, count, low, middle, high, top in classes:
        lines.append(f"{corner:6s} {mode:5s} {check:5s} {name:22s} {count:6d} {low:8.2f} {middle:8.2f}"
                     f" {high:8.2f} {top:8.2f}")
    lines.extend(notes)
    lines.append("")
    lines.append("router's slack on the sign-off parasitics less sign-off's own report, in ps")
    for row in timer_summary:
        if len(row) == 4:
            lines.append(f"{row[0]:6s} {row[1]:5s} {row[2]:5s} {row[3]}")
        else:
            corner, mode, check, name, count, low, middle, high, top = row
            lines.append(f"{corner:6s} {mode:5s} {check:5s} {name:22s} {count:6d} {low:8.2f} {middle:8.2f}"
                         f" {high:8.2f} {top:8.2f}")
    lines.append("")
    lines.append("reference pin of the host bus input delays (router / sign-off)")
    for corner, mode, ours, theirs in references:
        lines.append(f"{corner:6s} {mode:5s} {ours} / {theirs}")
    lines.append("")
    lines.append("worst host bus input hold at FF in func, ps: sign-off's report, router on sign-off's parasitics,"
                 " router on its own extraction")
    for corner, mode, start, end, theirs, ours, own in timer_rows:
        lines.append(f"{start:14s} {end:44s} {theirs:8.2f} {ours:8.2f} {own:8.2f}")
    lines.append("")
    lines.append(f"nets with {LAYER_SHARE:.0%} of their wire on one layer, own over sign-off (medians)")
    lines.append(f"{'layer':5s} {'nets':>7s} {'um':>10s} {'total C':>8s} {'ground C':>8s} {'R':>8s}")
    for layer, count, length, cap, ground, res in layers:
        lines.append(f"{layer:5s} {count:7d} {length:10.0f} {cap:8.3f} {ground:8.3f} {res:8.3f}")
    lines.append("")
    lines.append("parasitics files: " + "; ".join(f"{side}: {header.get('program', '?')}, {header.get('flow', '?')}"
                                                  for side, header in headers))
    for row in nets_rows:
        lines.append(f"net {row['net']}")
        lines.append("  wire um: " + ", ".join(f"{layer} {length:.3f}" for layer, length in row["layers"].items()))
        lines.append("  vias: " + (", ".join(f"{cut} {count}" for cut, count in row["vias"].items()) or "none"))
        for side in ("signoff", "own"):
            figures = row[side]
            if figures:
                lines.append(f"  {side:7s} R {figures[0]:8.1f} ohm, ground C {figures[1]:7.3f} fF,"
                             f" coupling C {figures[2]:7.3f} fF, total {figures[3]:7.3f} fF")
        for load, own_delay, signoff_delay in row["delay"]:
            lines.append(f"  wire delay to {load}: sign-off {signoff_delay:.3f} ps, own {own_delay:.3f} ps")
    lines.append("")
    labels, by_region, by_unit = regions
    for title, table in (("region", by_region), ("unit", by_unit)):
        lines.append(f"setup slack at SS on sign-off's parasitics by {title}, ps (count, worst, 5th percentile)")
        for name in sorted(table, key=lambda key: min(min(values) for values in table[key].values())):
            cells = []
            for label in labels:
                values = table[name].get(label)
                cells.append(f"{label}: {len(values)} {min(values):8.1f} {percentile(values, 0.05):8.1f}"
                             if values else f"{label}: -")
            lines.append(f"{name:28s} " + " | ".join(cells))
        lines.append("")
    text = "\n".join(lines)
    with open(os.path.join(args.out, "extraction_compare.txt"), "w") as report:
        report.write(text + "\n")
    print(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--parasitics", required=True)
    parser.add_argument("--signoff-reports", required=True)
    parser.add_argument("--paths", type=int, default=8)
    args = parser.parse_args()

    slacks = read_slacks(args.out)
    notes = []
    joined = []
    classes = class_table(slacks, notes, joined)
    with open(os.path.join(args.out, "differences.tsv"), "w") as table:
        for row in joined:
            table.write("\t".join(row[:7]) + f"\t{row[7]:.3f}\t{row[8]:.3f}\t{row[7] - row[8]:.3f}\n")
    timer_rows, timer_summary, references = timer_table(slacks, args.out, args.signoff_reports, args.paths)
    places, nets = read_def(args.layout)

    # nets of the worst host bus input path, from the port to its register,
    # and of the clock to that register
    start, end = timer_rows[0][2], timer_rows[0][3]
    chain = path_nets(nets, start, end.rsplit("/", 1)[0]) + clock_nets(nets, end.rsplit("/", 1)[0])
    own, own_texts, own_header, own_names = read_spef(os.path.join(args.out, "own.spef"), set(chain))
    signoff_spef = os.path.join(args.parasitics, "SS.spef")
    signoff, signoff_texts, signoff_header, signoff_names = read_spef(signoff_spef, set(chain))
    missing = [name for name in chain if name not in own_texts or name not in signoff_texts]
    if missing:
        raise CompareError(f"nets {', '.join(missing)} are missing from a parasitics file")
    nets_rows = side_by_side(nets, own_texts, signoff_texts, own, signoff, own_names, signoff_names, own_header,
                             signoff_header, chain)
    layers = layer_table(nets, own, signoff)
    regions = region_tables(slacks, places)
    write_report(args, classes, notes, timer_rows, timer_summary, references, layers, nets_rows, regions,
                 [("sign-off", signoff_header), ("own", own_header)])


if __name__ == "__main__":
    try:
        main()
    except CompareError as error:
        sys.exit(f"extraction compare: FAIL {error}")
