#!/usr/bin/env python3
"""Cells that a change adds, by kind and by place, from the edits of flow/metal_edits.tcl.

A new flop stands where the layout has it, and a new gate at the median of the
registers, memories and ports that it reaches through logic.
"""
import argparse
import math
import re
import statistics
import sys
import tkinter


def read_edits(path):
    tcl = tkinter.Tcl()
    cells = {}
    reach = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = tcl.splitlist(line)
        if words[0] == "cell":
            cells[words[1]] = words[2]
        elif words[0] == "reach":
            reach[words[1]] = [tuple(tcl.splitlist(item)) for item in tcl.splitlist(words[2])]
        elif words[0] in ("summary", "removed", "moved", "net", "gone"):
            continue
        else:
            sys.exit(f"spare_remap: {path}:{number}: unknown record {words[0]}")
    if not cells:
        sys.exit(f"spare_remap: {path} adds no cell")
    return cells, reach


def read_def(path):
    places = {}
    ports = {}
    unit = None
    section = None
    pin = None
    component = re.compile(r"^\s+- (\S+) (\S+) \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif section == "pins":
            match = re.match(r"^\s+- (\S+) ", line)
            if match:
                pin = match.group(1)
            match = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                ports[pin] = (int(match.group(1)), int(match.group(2)))
    if unit is None or not places:
        sys.exit(f"spare_remap: {path} has no units or components")
    scale = 1.0 / unit
    return ({name: (x * scale, y * scale) for name, (x, y) in places.items()},
            {name: (x * scale, y * scale) for name, (x, y) in ports.items()})


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edits")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--link", type=float, default=10.0, help="cluster link distance in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", help="spare list of a layout, to map the new cells onto its spares")
    parser.add_argument("--distance", type=float, default=30.0, help="farthest spare in um, Manhattan")
    args = parser.parse_args()

    cells, reach = read_edits(args.edits)
    places, ports = read_def(args.def_file)

    # a new cell stands at the median of the placed registers and ports that
    # it reaches; one that reaches only new registers takes theirs, once
    # they are located
    located = {}
    waiting = dict(cells)
    while waiting:
        for name, master in list(waiting.items()):
            if def_name(name) in places and re.match(r"^(DFF|SDF)", master):
                located[name] = places[def_name(name)]
                del waiting[name]
                continue
            points = []
            for kind, other in reach.get(name, []):
                if kind == "cell" and def_name(other) in places:
                    points.append(places[def_name(other)])
                elif kind == "cell" and other in located:
                    points.append(located[other])
                elif kind == "port" and other in ports:
                    points.append(ports[other])
            if points:
                located[name] = (statistics.median(p[0] for p in points), statistics.median(p[1] for p in points))
                del waiting[name]
        if waiting and not any(name in located for name in cells if name not in waiting) and len(located) == 0:
            break
        if all(not any(other in located or def_name(other) in places for kind, other in reach.get(name, []))
               for name in waiting):
            break
    if waiting:
        sys.exit(f"spare_remap: no placed register or port behind {' '.join(sorted(waiting))}")

    # single-link clusters
    names = sorted(located)
    cluster_of = {name: index for index, name in enumerate(names)}
    for first in names:
        for second in names:
            if first < second and math.dist(located[first], located[second]) <= args.link:
                old, new = cluster_of[second], cluster_of[first]
                if old != new:
                    for name in names:
                        if cluster_of[name] == old:
                            cluster_of[name] = new
    clusters = {}
    for name in names:
        clusters.setdefault(cluster_of[name], []).append(name)
    ordered = sorted(clusters.values(), key=lambda members: -len(members))

    flops = [name for name in names if re.match(r"^(DFF|SDF)", cells[name])]
    with open(args.out, "w") as out:
        out.write("cluster cells x_um y_um spread_um kinds\n")
        for number, members in enumerate(ordered):
            x = statistics.mean(located[name][0] for name in members)
            y = statistics.mean(located[name][1] for name in members)
            spread = max(math.dist((x, y), located[name]) for name in members)
            kinds = {}
            for name in members:
                kind = re.sub(r"_ASAP7_75t_\w+$", "", cells[name])
                kinds[kind] = kinds.get(kind, 0) + 1
            text = ",".join(f"{kind}:{count}" for kind, count in sorted(kinds.items()))
            out.write(f"{number} {len(members)} {x:.1f} {y:.1f} {spread:.1f} {text}\n")
        out.write("cell kind x_um y_um cluster\n")
        for number, members in enumerate(ordered):
            for name in members:
                kind = re.sub(r"_ASAP7_75t_\w+$", "", cells[name])
                out.write(f"{name} {kind} {located[name][0]:.2f} {located[name][1]:.2f} {number}\n")
        if flops:
            # distance of each new flop from the centre of the cluster that holds most of them
            counts = {}
            for name in flops:
                counts[cluster_of[name]] = counts.get(cluster_of[name], 0) + 1
            home = max(counts, key=counts.get)
            members = [name for name in flops if cluster_of[name] == home]
            centre = (statistics.mean(located[n][0] for n in members), statistics.mean(located[n][1] for n in members))
            out.write(f"flops {len(flops)}, centre of the most at ({centre[0]:.1f}, {centre[1]:.1f})\n")
            for name in sorted(flops, key=lambda n: math.dist(centre, located[n])):
                out.write(f"flop {name} {math.dist(centre, located[name]):.1f}\n")
        if args.spares:
            # nearest free spare of the same kind, flops first; a flop's clock is not compared
            spares = []
            for line in open(args.spares):
                fields = line.split()
                if fields and fields[0] == "cell":
                    spares.append((fields[1], fields[2], float(fields[4]), float(fields[5])))
            used = set()
            order = sorted(names, key=lambda n: (not re.match(r"^(DFF|SDF)", cells[n]), n))
            mapped = 0
            for name in order:
                master = re.sub(r"^DFFHQN", "SDFH", cells[name])
                x, y = located[name]
                free = [(abs(sx - x) + abs(sy - y), spare) for spare, kind, sx, sy in spares
                        if kind == master and spare not in used]
                if free and min(free)[0] <= args.distance:
                    distance, spare = min(free)
                    used.add(spare)
                    mapped += 1
                    out.write(f"map {name} {master} {spare} {distance:.1f}\n")
                else:
                    nearest = f"{min(free)[0]:.1f}" if free else "none"
                    out.write(f"unmapped {name} {master} nearest {nearest}\n")
            out.write(f"mapped {mapped} of {len(names)} within {args.distance:g} um\n")
    print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
