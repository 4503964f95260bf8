#!/usr/bin/env python3
"""Latest arrival of scan_en at the scan-enable pins of the scan flops and clock gates, at SS on the final layout."""
import argparse
import os
import re
import subprocess
import sys

from timing_checks import parasitics

HERE = os.path.dirname(os.path.abspath(__file__))
CORNER = "SS"
LIMIT_NS = 2.5
KINDS = {"scan flop": re.compile(r"^SDFH"), "clock gate": re.compile(r"^ICGx")}


class ScanEnableError(Exception):
    pass


def measure(args, spef):
    report = os.path.join(args.work, "scan_enable.tsv")
    log = os.path.join(args.work, "scan_enable.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, OWN_CORNER=CORNER, OWN_NETLIST=args.netlist, OWN_SPEF=spef, OWN_SDC=args.sdc,
                       OWN_REPORT=report)
    try:
        with open(log, "w") as out:
            done = subprocess.run(["sta", "-no_splash", "-threads", "4", "-exit", os.path.join(HERE, "scan_enable.tcl")],
                                  stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise ScanEnableError(f"timing session timed out (see {log})")
    errors = [line for line in open(log, errors="replace").read().splitlines() if line.startswith("Error")]
    if done.returncode != 0 or errors or not os.path.exists(report):
        raise ScanEnableError(f"timing session failed, exit {done.returncode} (see {log}) {' '.join(errors[:2])}")

    # pin, cell, latest rise and fall in ps
    pins = []
    for number, line in enumerate(open(report).read().splitlines(), 1):
        fields = line.split("\t")
        kind = next((name for name, pattern in KINDS.items() if len(fields) == 4 and pattern.match(fields[1])), None)
        try:
            arrivals = [None if value == "-" else float(value) for value in fields[2:]]
        except ValueError:
            kind = None
        if kind is None:
            raise ScanEnableError(f"{report} line {number}: cannot read {line!r}")
        pins.append((fields[0], kind, arrivals))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--layout", default="build/riobamba_ece/final.def")
    parser.add_argument("--netlist", default="build/riobamba_ece/final.v")
    parser.add_argument("--sdc", default="constraints/shift.sdc")
    parser.add_argument("--signoff-parasitics", default="build/signoff/riobamba_ece/parasitics")
    parser.add_argument("--limit", type=float, default=LIMIT_NS, help="latest arrival allowed, ns")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        for path in (args.layout, args.netlist, args.sdc):
            if not os.path.exists(path):
                raise ScanEnableError(f"{path} is missing")
        spef, source = parasitics(CORNER, args)
        print(f"parasitics {CORNER}: {spef} ({source})")
        pins = measure(args, spef)
    except (OSError, RuntimeError, subprocess.TimeoutExpired, ScanEnableError) as error:
        print(f"scan enable: FAIL {error}")
        return 1

    failures = []
    if not pins:
        failures.append("no scan-enable pin of a scan flop or clock gate found")
    unreached = [name for name, _, arrivals in pins if None in arrivals]
    if unreached:
        failures.append(f"not reached from scan_en: {len(unreached)} of the pins, such as {unreached[0]}")
    worst = None
    for kind in KINDS:
        timed = [(max(arrivals), name) for name, pin_kind, arrivals in pins if pin_kind == kind and None not in arrivals]
        if not timed:
            failures.append(f"no {kind} pin timed")
            continue
        latest = max(timed)
        over = sum(1 for arrival, _ in timed if arrival > args.limit * 1000)
        print(f"scan enable {CORNER} {kind}: {len(timed)} pins, latest {latest[0] / 1000:.3f} ns at {latest[1]}, "
              f"{over} over {args.limit:g} ns")
        if over:
            failures.append(f"{over} {kind} pins over {args.limit:g} ns")
        worst = latest if worst is None or latest > worst else worst
    for line in failures:
        print(f"fault: {line}")
    summary = f"{len(pins)} pins measured" + (f", latest {worst[0] / 1000:.3f} ns at {worst[1]}" if worst else "")
    print(f"scan enable: {'FAIL' if failures else 'pass'} ({summary}, limit {args.limit:g} ns)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
