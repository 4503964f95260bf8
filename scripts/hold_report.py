#!/usr/bin/env python3
"""Tables of the hold report from the timer's files in its folder."""
import argparse
import os
import re
import statistics
import sys
from collections import defaultdict

GROUPS = ["ports", "other functional paths", "ring to core", "core to ring", "chain links", "memory inputs"]
MODES = ["func", "shift"]
PORT_BIT = re.compile(r"\[\d+\]$")
FIGURE = re.compile(r"^[+-]?[\d.]+$")


class ReportError(Exception):
    pass


def rows(path, width):
    """fields of every line, which must have exactly the given number"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != width:
            raise ReportError(f"unparsed line {number} of {path}: {line}")
        yield f"line {number} of {path}: {line}", fields


def figures(texts, where):
    try:
        return [float(text) for text in texts]
    except ValueError:
        raise ReportError(f"unparsed figure in {where}")


def read_chains(path):
    chains = []
    for where, fields in rows(path, 17):
        index, group, buffers, head, mode, start, launch_gate, end, capture_gate = fields[:9]
        if group not in GROUPS or not buffers.isdigit() or mode not in MODES + ["-"]:
            raise ReportError(f"unparsed {where}")
        chain = {"group": group, "buffers": int(buffers), "head": head, "timed": mode != "-"}
        if chain["timed"]:
            if "?" in (launch_gate, capture_gate):
                raise ReportError(f"a clock pin of the path through {head} is not on the walked clock tree")
            ff = figures(fields[9:13], where)
            ss = figures(fields[13:17], where)
            if launch_gate == "port":
                launch = "port " + PORT_BIT.sub("", start)
            elif launch_gate == "-":
                launch = "no gate"
            else:
                launch = launch_gate
            chain.update(mode=mode, start=start, end=end, launch=launch,
                         capture=capture_gate if capture_gate != "-" else "no gate",
                         slack=ff[0], skew_ff=ff[1] - ff[2], delay=ff[3], slack_ss=ss[0], skew_ss=ss[1] - ss[2])
        chains.append(chain)
    return chains


def read_slews(path):
    slews = []
    for where, fields in rows(path, 9):
        mode, clock, pins, pin, slew, net, driver, cell, loads = fields
        if mode not in MODES or not pins.isdigit() or not loads.isdigit():
            raise ReportError(f"unparsed {where}")
        slews.append({"mode": mode, "clock": clock, "pins": int(pins), "pin": pin,
                      "slew": figures([slew], where)[0], "net": net, "driver": driver, "cell": cell,
                      "loads": int(loads)})
    return slews


def median(values):
    return f"{statistics.median(values):+.1f}" if values else "-"


def table(header, body):
    """columns of figures to the right, names to the left"""
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    lines = []
    for row in [header] + body:
        cells = [str(cell).rjust(width) if FIGURE.match(str(cell)) else str(cell).ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
    return "\n".join(lines) + "\n"


def group_table(chains):
    body = []
    for group in GROUPS:
        members = [chain for chain in chains if chain["group"] == group]
        if not members and group == "memory inputs":
            continue
        timed = [chain for chain in members if chain["timed"]]
        body.append([group, sum(chain["buffers"] for chain in members), len(members),
                     len(members) - len(timed),
                     median([chain["skew_ff"] for chain in timed]), median([chain["skew_ss"] for chain in timed]),
                     median([chain["slack"] for chain in timed]),
                     median([chain["slack"] - chain["delay"] for chain in timed]),
                     sum(chain["slack"] - chain["delay"] < 0 for chain in timed)])
    body.append(["total", sum(chain["buffers"] for chain in chains), len(chains),
                 sum(not chain["timed"] for chain in chains), "", "", "", "", ""])
    header = ["group", "buffers", "chains", "untimed", "capture-launch FF", "capture-launch SS",
              "slack FF", "slack FF without chain", "chains failing without"]
    return table(header, body)


def gate_table(chains):
    pairs = defaultdict(list)
    for chain in chains:
        if chain["timed"]:
            pairs[(chain["group"], chain["launch"], chain["capture"])].append(chain)
    body = []
    for (group, launch, capture), members in sorted(
            pairs.items(), key=lambda item: (GROUPS.index(item[0][0]), -sum(c["buffers"] for c in item[1]), item[0])):
        modes = "/".join(sorted({chain["mode"] for chain in members}))
        body.append([group, launch, capture, sum(chain["buffers"] for chain in members), len(members), modes,
                     median([chain["skew_ff"] for chain in members]), median([chain["skew_ss"] for chain in members]),
                     median([chain["slack"] for chain in members]),
                     median([chain["slack"] - chain["delay"] for chain in members])])
    header = ["group", "launch", "capture gate", "buffers", "chains", "mode", "capture-launch FF",
              "capture-launch SS", "slack FF", "slack FF without chain"]
    return table(header, body)


def slew_table(slews):
    body = [[s["mode"], s["clock"], s["pins"], s["pin"], f"{s['slew']:.2f}", s["net"], s["driver"], s["cell"], s["loads"]]
            for s in slews]
    header = ["mode", "clock", "tree pins", "worst pin", "slew SS ps", "net", "driver", "driver cell", "loads"]
    return table(header, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    try:
        chains = read_chains(os.path.join(args.folder, "chains.tsv"))
        slews = read_slews(os.path.join(args.folder, "tree_slew.tsv"))
        if not chains:
            raise ReportError("no hold buffer found by the repair's names")
        if not any(chain["timed"] for chain in chains):
            raise ReportError("no hold path crosses any chain")
        missing = [mode for mode in MODES if not any(s["mode"] == mode for s in slews)]
        if missing:
            raise ReportError(f"no clock tree slew in {' and '.join(missing)}")
    except ReportError as error:
        print(f"hold report: FAIL {error}")
        return 1

    sections = {"groups.txt": group_table(chains), "gates.txt": gate_table(chains), "slew.txt": slew_table(slews)}
    for name, text in sections.items():
        with open(os.path.join(args.folder, name), "w") as out:
            out.write(text)
    worst = max(slews, key=lambda s: s["slew"])
    summary = (f"hold report: {sum(chain['buffers'] for chain in chains)} hold buffers in {len(chains)} chains, "
               f"worst clock tree pin {worst['slew']:.2f} ps at SS ({worst['mode']}, {worst['pin']})")
    with open(os.path.join(args.folder, "summary.txt"), "w") as out:
        out.write(summary + "\n")
    print(sections["groups.txt"] + "\n" + sections["slew.txt"] + "\n" + summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
