#!/usr/bin/env python3
"""Time the block's Liberty models against its netlist and parasitics in one test top, port by port."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "riobamba_ece"
CORNERS = ["SS", "FF"]
TOLERANCE_PS = 5.0
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")
REGISTER_CELL = "DFFHQNx1_ASAP7_75t_L"
DRIVER_CELL = "BUFx4_ASAP7_75t_L"

# port groups with their clock and outside budgets in ps (in, out)
GROUPS = [
    ("m0", re.compile(r"^m0_"), "clk", 400, 450),
    ("m1", re.compile(r"^m1_"), "clk", 400, 450),
    ("desc, rec", re.compile(r"^(desc|rec)_"), "clk", 550, 550),
    ("hbi, hbo", re.compile(r"^hb[io]_"), "clk", 500, 500),
    ("ring", re.compile(r"^ring_"), "clk_ring", 2000, 2000),
    ("scan", re.compile(r"^scan_(in|out)"), "clk", 500, 500),
    ("rst_n", re.compile(r"^rst_n$"), "clk", 0, 0),
    ("rst_ring_n", re.compile(r"^rst_ring_n$"), "clk_ring", 0, 0),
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
    for name, pattern, clock, budget_in, budget_out in GROUPS:
        if pattern.match(port):
            return name, clock, budget_in, budget_out
    raise ViewsError(f"port {port} is in no group")


def write_top(ports, work):
    """a top with the block once and a register outside it at each timed port bit"""
    wires, connections, registers, table = [], [], [], []
    for name, direction, width in ports:
        if direction == "inout":
            raise ViewsError(f"inout port {name}")
        if name in UNTIMED:
            connections.append(f"    .{name}({name})")
            continue
        group, clock, budget_in, budget_out = group_of(name)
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
                budget = budget_in
            else:
                register = f"capture_{stem}"
                registers.append(f"  {REGISTER_CELL} {register} (.CLK({clock}_outside), .D({wire}), .QN());")
                budget = budget_out
            table.append("\t".join([port, direction, clock, str(budget), register, group]))
    with open(os.path.join(work, "views_top.v"), "w") as out:
        out.write("module views_top (clk, clk_ring, clk_outside, clk_ring_outside, scan_en, hold_in);\n")
        out.write("  input clk, clk_ring, clk_outside, clk_ring_outside, scan_en, hold_in;\n")
        out.write("\n".join(wires) + "\n")
        out.write(f"  {TOP} u_block (\n" + ",\n".join(connections) + ");\n")
        out.write("\n".join(registers) + "\nendmodule\n")
    with open(os.path.join(work, "views_ports.tsv"), "w") as out:
        out.write("\n".join(line.rsplit("\t", 1)[0] for line in table) + "\n")
    return {line.split("\t")[0]: line.split("\t") for line in table}


def write_port_parasitics(spef, table, out_path):
    """the parasitics of the block's port nets, renamed into the test top

    Read with -path, a block's port nets annotate only its own side of the
    hierarchy, and the timer then drives them without wire, so they are
    written again as nets of the top, from the outside pin into the block."""
    outside = {}
    for port, (_, direction, _, _, register, _) in table.items():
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


def session(kind, corner, args, means=None):
    log = os.path.join(args.work, f"views_{kind}_{corner}.log")
    environment = dict(os.environ, VIEWS_CORNER=corner, VIEWS_KIND=kind, VIEWS_WORK=args.work,
                       VIEWS_NETLIST=args.netlist, VIEWS_SPEF=os.path.join(args.views, f"{TOP}_{corner.lower()}.spef"),
                       VIEWS_MODEL=os.path.join(args.views, f"{TOP}_{corner.lower()}.lib"),
                       VIEWS_PORT_SPEF=os.path.join(args.work, f"views_top_{corner.lower()}.spef"))
    if means:
        environment.update(VIEWS_MEAN_CLK=means[0], VIEWS_MEAN_CLK_RING=means[1])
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
    if not mean:
        raise ViewsError(f"{kind} timing at {corner} printed no mean arrival (see {log})")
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
    return (mean.group(1), mean.group(2)), trees, figures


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


def corner_run(corner, args, table):
    count = write_port_parasitics(os.path.join(args.views, f"{TOP}_{corner.lower()}.spef"), table,
                                  os.path.join(args.work, f"views_top_{corner.lower()}.spef"))
    print(f"{corner}: {count} port nets moved into the test top")
    means, trees, flat = session("flat", corner, args)
    _, _, model = session("model", corner, args, means)
    return means, trees, flat, model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--views", default=f"build/{TOP}/views")
    parser.add_argument("--netlist", help="final netlist (default: the netlist view)")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)
    args.netlist = os.path.abspath(args.netlist or os.path.join(args.views, f"{TOP}.v"))
    args.views = os.path.abspath(args.views)
    os.makedirs(args.work, exist_ok=True)

    try:
        for corner in CORNERS:
            for path in (f"{TOP}_{corner.lower()}.lib", f"{TOP}_{corner.lower()}.spef"):
                if not os.path.exists(os.path.join(args.views, path)):
                    raise ViewsError(f"{path} is missing from {args.views}")
        table = write_top(block_ports(args.netlist), args.work)
        with ThreadPoolExecutor(max_workers=2) as pool:
            runs = dict(zip(CORNERS, pool.map(lambda corner: corner_run(corner, args, table), CORNERS)))
    except (OSError, ViewsError) as error:
        print(f"views timing: FAIL {error}")
        return 1

    # difference of the model from the netlist, port by port
    metrics = ["setup", "hold", "late", "early"]
    worst = {}
    failures = []
    over = {}
    rows = [["port", "corner", "metric", "netlist", "model", "difference"]]
    for corner, (means, trees, flat, model) in runs.items():
        print(f"{corner}: mean clock arrival in the block clk {means[0]} ps, clk_ring {means[1]} ps")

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

        for port, (_, direction, _, _, _, group) in table.items():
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
    for group in dict.fromkeys(entry[5] for entry in table.values() if entry[0] not in RESETS):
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
    print(f"views timing: {'FAIL' if failures else 'pass'} ({len(failures)} over {args.tolerance:g} ps, "
          f"{len(table)} port bits at {' and '.join(CORNERS)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
