#!/usr/bin/env python3
"""Time the block's Liberty models against its netlist and parasitics in one test top, port by port,
with the port delays of its SDC views, which are held to the budgets and the netlist's clock arrival."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from timing_checks import grade_period

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "riobamba_ece"
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
TOLERANCE_PS = 5.0
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")
REGISTER_CELL = "DFFHQNx1_ASAP7_75t_L"
DRIVER_CELL = "BUFx4_ASAP7_75t_L"

# port groups with their clock and outside budgets in ps (in, out) in each mode
GROUPS = [
    ("m0", re.compile(r"^m0_"), "clk", {"func": (400, 450), "shift": (3000, 3000)}),
    ("m1", re.compile(r"^m1_"), "clk", {"func": (400, 450), "shift": (3000, 3000)}),
    ("desc, rec", re.compile(r"^(desc|rec)_"), "clk", {"func": (550, 550), "shift": (3000, 3000)}),
    ("hbi, hbo", re.compile(r"^hb[io]_"), "clk", {"func": (500, 500), "shift": (3000, 3000)}),
    ("ring", re.compile(r"^ring_"), "clk_ring", {"func": (2000, 2000), "shift": (3000, 3000)}),
    ("scan", re.compile(r"^scan_(in|out)"), "clk", {"func": (500, 500), "shift": (3000, 3000)}),
    ("rst_n", re.compile(r"^rst_n$"), "clk", {}),
    ("rst_ring_n", re.compile(r"^rst_ring_n$"), "clk_ring", {}),
]
UNTIMED = {"clk", "clk_ring", "scan_en"}
CLOCKS = ["clk", "clk_ring"]

# the functional constraints bound both resets by a maximum delay that leaves
# out the clock latency, which no Liberty arc can carry
RESETS = {"rst_n", "rst_ring_n"}
RESET_REASON = "asynchronous and bounded without clock latency, which no Liberty arc carries, so the top bounds it"

# the model's clock tree paths are written without derate, and the test top
# derates every cell and wire of the clock path by 5%
DERATE = {"min": 0.95, "max": 1.05}


class ViewsError(Exception):
    pass


def block_ports(netlist):
    """(name, direction, width or None) of the block's ports, in the netlist's order"""
    ports = []
    try:
        with open(netlist) as text:
            for line in text:
                if line.startswith("endmodule"):
                    break
                match = DECLARATION.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    width = None if high is None else (int(high), int(low))
                    ports.append((name, direction, width))
    except OSError as error:
        raise ViewsError(f"cannot read {netlist}: {error}")
    if not ports:
        raise ViewsError(f"no ports in {netlist}")
    return ports


def group_of(port):
    for name, pattern, clock, budgets in GROUPS:
        if pattern.match(port):
            return name, clock, budgets
    raise ViewsError(f"port {port} is in no group")


def write_top(ports, work):
    """a top with the block once and a register outside it at each timed port bit"""
    wires, connections, registers, table = [], [], [], {}
    for name, direction, width in ports:
        if direction == "inout":
            raise ViewsError(f"inout port {name}")
        if name in UNTIMED:
            connections.append(f"    .{name}({name})")
            continue
        group, clock, _ = group_of(name)
        if width:
            high, low = width
            wires.append(f"  wire [{high}:{low}] w_{name};")
            bits = [(f"w_{name}[{i}]", f"{name}[{i}]", f"{name}_{i}") for i in range(min(width), max(width) + 1)]
        else:
            wires.append(f"  wire w_{name};")
            bits = [(f"w_{name}", name, name)]
        connections.append(f"    .{name}(w_{name})")
        for wire, port, stem in bits:
            if direction == "input":
                register = f"launch_{stem}"
                wires.append(f"  wire q_{stem};")
                registers.append(f"  {REGISTER_CELL} {register} (.CLK({clock}_outside), .D(hold_in), .QN(q_{stem}));")
                registers.append(f"  {DRIVER_CELL} driver_{stem} (.A(q_{stem}), .Y({wire}));")
            else:
                register = f"capture_{stem}"
                registers.append(f"  {REGISTER_CELL} {register} (.CLK({clock}_outside), .D({wire}), .QN());")
            table[port] = (direction, clock, register, group)
    with open(os.path.join(work, "views_top.v"), "w") as out:
        out.write("module views_top (clk, clk_ring, clk_outside, clk_ring_outside, scan_en, hold_in);\n")
        out.write("  input clk, clk_ring, clk_outside, clk_ring_outside, scan_en, hold_in;\n")
        out.write("\n".join(wires) + "\n")
        out.write(f"  {TOP} u_block (\n" + ",\n".join(connections) + ");\n")
        out.write("\n".join(registers) + "\nendmodule\n")
    return table


def write_port_parasitics(spef, table, out_path):
    """the parasitics of the block's port nets, renamed into the test top

    Read with -path, a block's port nets annotate only its own side of the
    hierarchy, and the timer then drives them without wire, so they are
    written again as nets of the top, from the outside pin into the block."""
    outside = {}
    for port, (direction, _, register, _) in table.items():
        stem = register.split("_", 1)[1]
        outside[port] = f"driver_{stem}:Y O" if direction == "input" else f"{register}:D I"
    names, port_nets = {}, {}
    header, nets = [], []
    net = None
    try:
        text = open(spef)
    except OSError as error:
        raise ViewsError(f"cannot read {spef}: {error}")
    with text:
        section = "header"
        for line in text:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if line.startswith(("*SPEF", "*DESIGN ")):
                    continue
                header.append(line)
            elif section == "names":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
                elif line.strip():
                    index, name = line.split()
                    names[index] = name
                    continue
            if section != "nets":
                continue
            if line.startswith("*D_NET"):
                net = [line]
                continue
            if net is None:
                continue
            net.append(line)
            if line.startswith("*END"):
                connections = [entry for entry in net if entry.startswith("*P ")]
                if connections:
                    port = connections[0].split()[1]
                    if port in outside:
                        nets.append((port, net))
                        port_nets[net[0].split()[1]] = port
                net = None
    if not nets:
        raise ViewsError(f"no port nets in {spef}")

    def top_name(port):
        base, _, bit = port.partition("[")
        return f"w_{base}" + (f"[{bit}" if bit else "")

    def node(token, port):
        if token in outside:
            return outside[token].split()[0]
        head, colon, suffix = token.partition(":")
        if head in port_nets:
            return top_name(port_nets[head]) + colon + suffix
        name = names.get(head, head)
        return f"u_block/{name}{colon}{suffix}"

    with open(out_path, "w") as out:
        out.write('*SPEF "ieee 1481-1999"\n*DESIGN "views_top"\n')
        out.writelines(header)
        for port, lines in nets:
            total = lines[0].split()[2]
            out.write(f"*D_NET {top_name(port)} {total}\n")
            section = None
            for line in lines[1:]:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                    section = fields[0]
                    out.write(line)
                elif section == "*CONN" and fields[0] == "*P":
                    out.write(f"*I {outside[port]}\n")
                elif section == "*CONN" and fields[0] == "*I":
                    out.write(" ".join(["*I", node(fields[1], port)] + fields[2:]) + "\n")
                elif section in ("*CAP", "*RES"):
                    out.write(" ".join([fields[0]] + [node(field, port) for field in fields[1:-1]] + [fields[-1]]) + "\n")
                else:
                    raise ViewsError(f"{spef}: cannot read {line.strip()!r} in net {port}")
    return len(nets)


def session(kind, corner, args):
    log = os.path.join(args.work, f"views_{kind}_{corner}.log")
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_KIND=kind, VIEWS_WORK=args.work,
                       VIEWS_NETLIST=args.netlist, VIEWS_PERIOD=str(args.period),
                       VIEWS_SPEF=os.path.join(args.views, f"{TOP}_{corner.lower()}.spef"),
                       VIEWS_MODEL=os.path.join(args.views, f"{TOP}_{corner.lower()}.lib"),
                       VIEWS_PORT_SPEF=os.path.join(args.work, f"views_top_{corner.lower()}.spef"),
                       VIEWS_PORTS=os.path.join(args.work, f"views_ports_{corner}.tsv"))
    result = os.path.join(args.work, f"views_{kind}_{corner}.tsv")
    if os.path.exists(result):
        os.remove(result)
    try:
        with open(log, "w") as out:
            done = subprocess.run(["sta", "-no_splash", "-threads", "2", "-exit", os.path.join(HERE, "views_timing.tcl")],
                                  stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ViewsError(f"{kind} timing at {corner} timed out (see {log})")
    text = open(log, errors="replace").read()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if done.returncode != 0 or errors or not os.path.exists(result):
        raise ViewsError(f"{kind} timing at {corner} failed, exit {done.returncode} (see {log}) {' '.join(errors[:2])}")
    mean = re.search(r"^mean arrival clk (\S+) clk_ring (\S+)", text, re.M)
    if kind == "flat" and not mean:
        raise ViewsError(f"flat timing at {corner} printed no mean arrival (see {log})")
    trees = dict((clock, (float(early), float(late)))
                 for clock, early, late in re.findall(r"^clock tree (\S+) (\S+) (\S+)", text, re.M))
    if kind == "flat" and set(trees) != set(CLOCKS):
        raise ViewsError(f"flat timing at {corner} printed no clock tree latency (see {log})")
    figures = {}
    for number, line in enumerate(open(result).read().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ViewsError(f"{result} line {number}: cannot read {line!r}")
        figures[fields[0]] = fields[1:]
    means = dict(zip(CLOCKS, map(float, mean.groups()))) if mean else None
    return means, trees, figures


def model_trees(path):
    """(earliest, latest) clock tree latency of each clock pin, derated, at zero input slew"""
    trees = {}
    pin = None
    kind = None
    try:
        text = open(path)
    except OSError as error:
        raise ViewsError(f"cannot read {path}: {error}")
    with text:
        for line in text:
            match = re.match(r'\s*pin\("?([^")]+)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path", line)
            if match and pin in CLOCKS:
                kind = match.group(1)
                continue
            match = re.match(r'\s*values\("([^",]+)', line)
            if match and kind:
                value = float(match.group(1)) * DERATE[kind]
                early, late = trees.get(pin, (None, None))
                if kind == "min":
                    early = value if early is None else min(early, value)
                else:
                    late = value if late is None else max(late, value)
                trees[pin] = (early, late)
                kind = None
    for clock in CLOCKS:
        if None in trees.get(clock, (None, None)):
            raise ViewsError(f"{path} gives no clock tree path at {clock}")
    return trees


def view_name(mode, corner, args):
    stem = args.func_view if mode == "func" else f"{TOP}_{mode}"
    return f"{stem}_{corner.lower()}.sdc"


def sdc_view(mode, corner, args):
    """the latencies that an SDC view states, its core period, and its port delays as the timer reads them

    The view is read alone with the netlist view and written back by the
    timer, which gives every port a line of its own."""
    name = view_name(mode, corner, args)
    path = os.path.join(args.sdc_views, name)
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewsError(f"cannot read {name}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        command = line.split("#", 1)[0]
        if re.match(r"\s*source\b", command) or re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", command):
            raise ViewsError(f"{name} line {number} is not stand-alone: {line.strip()!r}")
    stated = re.search(r"^# mean clock arrival at the registers: clk (\S+) ps, clk_ring (\S+) ps$", text, re.M)
    if not stated:
        raise ViewsError(f"{name} states no mean clock arrival")
    stated = dict(zip(CLOCKS, map(float, stated.groups())))

    log = os.path.join(args.work, f"views_sdc_{mode}_{corner}.log")
    written = os.path.join(args.work, f"views_sdc_{mode}_{corner}.sdc")
    if os.path.exists(written):
        os.remove(written)
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_NETLIST=args.netlist, VIEWS_SDC=path,
                       VIEWS_WRITTEN=written)
    try:
        with open(log, "w") as out:
            done = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                   os.path.join(HERE, "views_constraints.tcl")],
                                  stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ViewsError(f"reading {name} timed out (see {log})")
    errors = [line for line in open(log, errors="replace").read().splitlines() if line.startswith("Error")]
    if done.returncode != 0 or errors or not os.path.exists(written):
        raise ViewsError(f"reading {name} failed, exit {done.returncode} (see {log}) {' '.join(errors[:2])}")

    written_text = open(written).read().replace("\\\n", " ")
    period = re.search(r"^create_clock -name clk -period (\S+) ", written_text, re.M)
    if not period:
        raise ViewsError(f"{name} creates no clock clk")
    period = float(period.group(1))

    # per port and side, the clock and the delay at each edge
    found = {}
    for line in written_text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{([^}]+)\}\]((?: -\w+)*) "
                         r"\[get_ports \{([^}]+)\}\]$", line)
        flags = set(match.group(4).split()) if match else set()
        if not match or flags - {"-min", "-max", "-rise", "-fall", "-add_delay"}:
            raise ViewsError(f"{name}: cannot read {line!r} as the timer writes it")
        direction, value, clock, _, port = match.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
        for side in sides:
            for edge in edges:
                found.setdefault(port, {}).setdefault(side, {})[edge] = (direction, clock, float(value))
    delays = {}
    for port, sides in found.items():
        entries = set(entry for edges in sides.values() for entry in edges.values())
        values = {side: set(edges.values()) for side, edges in sides.items()}
        if len({entry[:2] for entry in entries}) != 1 or any(len(edges) != 2 or len(values[side]) != 1
                                                               for side, edges in sides.items()):
            raise ViewsError(f"{name}: {port} has delays on several clocks or different rise and fall delays")
        direction, clock = next(iter(entries))[:2]
        delays[port] = (direction, clock, {side: next(iter(values[side]))[2] for side in sides})
    return stated, period, delays


def check_view(mode, corner, stated, delays, means, table, tolerance):
    """faults of one SDC view: latency and port delays against the budgets and the netlist's mean arrival"""
    faults = []
    label = f"{mode} {corner} SDC view"
    for clock in CLOCKS:
        difference = stated[clock] - means[clock]
        print(f"{label}: {clock} latency {stated[clock]:.2f} ps, netlist mean {means[clock]:.2f} ps, "
              f"difference {difference:+.2f} ps")
        if abs(difference) > tolerance:
            faults.append(f"{label}: {clock} latency {stated[clock]:.2f} ps, netlist mean {means[clock]:.2f} ps, "
                          f"difference {difference:+.2f} ps")
    worst = (0.0, None)
    over = {}
    for port, (direction, clock, _, group) in table.items():
        budgets = group_of(port)[2].get(mode)
        if not budgets:
            continue
        if port not in delays:
            faults.append(f"{label}: {port} has no {direction} delay")
            continue
        written_direction, written_clock, values = delays[port]
        if (written_direction, written_clock) != (direction, clock) or set(values) != {"min", "max"}:
            faults.append(f"{label}: {port} has {written_direction} delays on {written_clock}, "
                          f"expected -min and -max {direction} delays on {clock}")
            continue
        budget = budgets[0] if direction == "input" else budgets[1]
        for side, side_budget in (("max", budget), ("min", 0)):
            expected = side_budget + means[clock] if direction == "input" else side_budget - means[clock]
            difference = values[side] - expected
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {direction} -{side}")
            if abs(difference) > tolerance:
                key = (clock, direction, side)
                count, largest, example = over.get(key, (0, 0.0, ""))
                if abs(difference) > abs(largest):
                    largest, example = difference, f"{port} {values[side]:.2f} ps, expected {expected:.2f}"
                over[key] = (count + 1, largest, example)
    for (clock, direction, side), (count, largest, example) in sorted(over.items()):
        faults.append(f"{label}: {count} {clock} {direction} -{side} delays off the budget and netlist mean, "
                      f"up to {largest:+.2f} ps ({example})")
    print(f"{label}: {len(delays)} port delays read, worst {worst[0]:+.2f} ps from the budget and netlist mean"
          + (f" ({worst[1]})" if worst[1] else ""))
    return faults


def write_ports(table, delays, corner, work):
    """edges of the outside registers from the functional view, with the resets at zero"""
    lines = []
    for port, (direction, clock, register, _) in table.items():
        early = late = 0.0
        if port not in RESETS:
            values = delays[port][2]
            if direction == "input":
                early, late = values["min"], values["max"]
            else:
                early, late = -values["max"], -values["min"]
        lines.append("\t".join([port, direction, clock, f"{early:.3f}", f"{late:.3f}", register]))
    with open(os.path.join(work, f"views_ports_{corner}.tsv"), "w") as out:
        out.write("\n".join(lines) + "\n")


def corner_run(corner, args, table):
    count = write_port_parasitics(os.path.join(args.views, f"{TOP}_{corner.lower()}.spef"), table,
                                  os.path.join(args.work, f"views_top_{corner.lower()}.spef"))
    print(f"{corner}: {count} port nets moved into the test top")
    means, trees, flat = session("flat", corner, args)
    _, _, model = session("model", corner, args)
    return means, trees, flat, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--views", default=f"build/{TOP}/views")
    parser.add_argument("--netlist", help="final netlist (default: the netlist view)")
    parser.add_argument("--sdc-views", help="folder of the SDC views (default: the views folder)")
    parser.add_argument("--config", required=True, help="sign-off configuration of the speed grade")
    parser.add_argument("--func-view", default=f"{TOP}_func", help="name of the grade's func views, less the corner")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.netlist = os.path.abspath(args.netlist or os.path.join(args.views, f"{TOP}.v"))
    args.views = os.path.abspath(args.views)
    args.sdc_views = os.path.abspath(args.sdc_views or args.views)
    os.makedirs(args.work, exist_ok=True)

    try:
        args.period = grade_period(args.config)
        print(f"core period {args.period} ps, from {args.config}")
        for corner in CORNERS:
            for path in (f"{TOP}_{corner.lower()}.lib", f"{TOP}_{corner.lower()}.spef"):
                if not os.path.exists(os.path.join(args.views, path)):
                    raise ViewsError(f"{path} is missing from {args.views}")
        table = write_top(block_ports(args.netlist), args.work)
        views = [(mode, corner) for mode in MODES for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=2) as pool:
            constraints = dict(zip(views, pool.map(lambda view: sdc_view(*view, args), views)))
        for corner in CORNERS:
            delays = constraints[("func", corner)][2]
            missing = [port for port in table if port not in RESETS and port not in delays]
            if missing:
                raise ViewsError(f"{view_name('func', corner, args)} gives no delay at {len(missing)} ports, "
                                 f"such as {missing[0]}")
            write_ports(table, delays, corner, args.work)
        with ThreadPoolExecutor(max_workers=2) as pool:
            runs = dict(zip(CORNERS, pool.map(lambda corner: corner_run(corner, args, table), CORNERS)))
    except (OSError, ValueError, ViewsError) as error:
        print(f"views timing: FAIL {error}")
        return 1

    # difference of the model from the netlist, port by port
    metrics = ["setup", "hold", "late", "early"]
    worst = {}
    failures = []
    over = {}
    rows = [["port", "corner", "metric", "netlist", "model", "difference"]]
    view_faults = []
    for corner, (means, trees, flat, model) in runs.items():
        print(f"{corner}: mean clock arrival in the block clk {means['clk']:.2f} ps, "
              f"clk_ring {means['clk_ring']:.2f} ps")

        # SDC views, latency and port delays
        for mode in MODES:
            stated, _, delays = constraints[(mode, corner)]
            view_faults += check_view(mode, corner, stated, delays, means, table, args.tolerance)
        period = constraints[("func", corner)][1]
        print(f"{view_name('func', corner, args)}: clk period {period:g} ps")
        if period != args.period:
            view_faults.append(f"{view_name('func', corner, args)}: clk period {period:g} ps, "
                               f"the grade's is {args.period} ps")

        # clock latency, earliest and latest sink
        declared = model_trees(os.path.join(args.views, f"{TOP}_{corner.lower()}.lib"))
        for clock in CLOCKS:
            for side, netlist_value, model_value in zip(("earliest", "latest"), trees[clock], declared[clock]):
                difference = model_value - netlist_value
                print(f"{corner}: {clock} {side} sink, netlist {netlist_value:.2f} ps, model {model_value:.2f} ps, "
                      f"difference {difference:+.2f} ps")
                if abs(difference) > args.tolerance:
                    failures.append(f"{corner} {clock} {side} sink latency: netlist {netlist_value:.2f}, "
                                    f"model {model_value:.2f}, difference {difference:+.2f} ps")

        # resets, held to their bound in the netlist only
        for port in sorted(RESETS & set(table)):
            slack = flat.get(port, ["-"])[0]
            print(f"{corner} {port}: not compared, {RESET_REASON}; netlist slack {slack} ps to the 1000 ps bound")
            if slack == "-" or float(slack) < 0:
                failures.append(f"{corner} {port}: netlist slack {slack} ps to the 1000 ps bound")

        for port, (direction, _, _, group) in table.items():
            if port in RESETS:
                continue
            if port not in flat or port not in model:
                failures.append(f"{corner} {port}: missing from the {'netlist' if port not in flat else 'model'} run")
                continue
            for metric, netlist_value, model_value in zip(metrics, flat[port], model[port]):
                if direction == "input" and metric in ("late", "early"):
                    continue
                if netlist_value == "-" and model_value == "-":
                    key = (group, corner, metric)
                    worst.setdefault(key, None)
                    continue
                if "-" in (netlist_value, model_value):
                    failures.append(f"{corner} {port} {metric}: netlist {netlist_value}, model {model_value}")
                    continue
                difference = float(model_value) - float(netlist_value)
                rows.append([port, corner, metric, netlist_value, model_value, f"{difference:.2f}"])
                key = (group, corner, metric)
                if worst.get(key) is None or abs(difference) > abs(worst[key][0]):
                    worst[key] = (difference, port)
                if abs(difference) > args.tolerance:
                    failures.append(f"{corner} {port} {metric}: netlist {netlist_value}, model {model_value}, "
                                    f"difference {difference:+.2f} ps")
                    # a lower slack, a later late arrival or an earlier early arrival is pessimistic
                    safe = difference < 0 if metric in ("setup", "hold", "early") else difference > 0
                    side = "pessimistic" if safe else "optimistic"
                    over[(group, corner, metric, side)] = over.get((group, corner, metric, side), 0) + 1
    with open(os.path.join(args.work, "views_differences.tsv"), "w") as out:
        out.write("\n".join("\t".join(row) for row in rows) + "\n")

    print("worst difference, model less netlist (ps), by port group")
    for group in dict.fromkeys(entry[3] for port, entry in table.items() if port not in RESETS):
        for corner in CORNERS:
            cells = []
            for metric in metrics:
                key = (group, corner, metric)
                if key not in worst:
                    continue
                cells.append(f"{metric} " + ("untimed" if worst[key] is None
                                             else f"{worst[key][0]:+.2f} ({worst[key][1]})"))
            print(f"  {group} {corner}: " + ", ".join(cells))
    for (group, corner, metric, side), count in sorted(over.items()):
        print(f"over {args.tolerance:g} ps: {group} {corner} {metric}, {count} {side}")
    for line in failures[:40]:
        print(f"over: {line}")
    if len(failures) > 40:
        print(f"over: {len(failures) - 40} more")
    for line in view_faults[:40]:
        print(f"fault: {line}")
    if len(view_faults) > 40:
        print(f"fault: {len(view_faults) - 40} more")
    failed = failures or view_faults
    print(f"views timing: {'FAIL' if failed else 'pass'} ({len(failures)} over {args.tolerance:g} ps, "
          f"{len(table)} port bits at {' and '.join(CORNERS)}; {len(view_faults)} faults in "
          f"{len(constraints)} SDC views; core period {args.period} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
