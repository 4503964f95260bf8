#!/usr/bin/env python3
"""Clock checks on the final layout, one timer session per mode and corner.

Usage: timing_checks.py arrival|slew WORK [options]
"""
import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = {"arrival": ["SS", "FF"], "slew": ["SS", "TT", "FF"]}
CLOCK_PATH_LIMIT = re.compile(r"^\s*set_max_transition\b[^\n]*-clock_path", re.M)
CORE_PERIOD = re.compile(r"^core period \S+: ([\d.]+)$")


def grade_period(config):
    """core period in ps that a sign-off configuration gives its functional mode"""
    with open(config, "rb") as text:
        settings = tomllib.load(text)
    for mode in settings.get("mode", []):
        if mode.get("name") == "func":
            value = str(mode.get("vars", {}).get("CLK_PERIOD_PS", ""))
            if not value.isdigit():
                break
            return int(value)
    raise ValueError(f"{config} gives its func mode no CLK_PERIOD_PS")


def parasitics(corner, args):
    """the sign-off extraction where it is newer than the layout, else the flow's own rules"""
    signoff = os.path.join(args.signoff_parasitics, f"{corner}.spef")
    layout_time = os.path.getmtime(args.layout)
    if os.path.exists(signoff) and os.path.getmtime(signoff) >= layout_time:
        return signoff, "sign-off extraction"
    own = os.path.join(args.work, "final.spef")
    if not os.path.exists(own) or os.path.getmtime(own) < layout_time:
        log = os.path.join(args.work, "extract.log")
        environment = dict(os.environ, OWN_LAYOUT=args.layout, OWN_SPEF=own)
        with open(log, "w") as out:
            done = subprocess.run(["openroad", "-no_splash", "-threads", "4", "-exit",
                                   os.path.join(HERE, "extract.tcl")],
                                  stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        if done.returncode != 0 or not os.path.exists(own):
            raise RuntimeError(f"extraction failed (see {log})")
    return own, "estimate from the kit's extraction rules, no current sign-off extraction"


def session(script, sdc, corner, spef, args):
    mode = os.path.splitext(os.path.basename(sdc))[0]
    log = os.path.join(args.work, f"{script}_{mode}_{corner}.log")
    environment = dict(os.environ, OWN_CORNER=corner, OWN_NETLIST=args.netlist, OWN_SPEF=spef, OWN_SDC=sdc)
    if args.period:
        environment["CLK_PERIOD_PS"] = str(args.period)
    try:
        with open(log, "w") as out:
            done = subprocess.run(["sta", "-no_splash", "-threads", "2", "-exit",
                                   os.path.join(HERE, f"{script}.tcl")],
                                  stdout=out, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
        status = done.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    lines = [line for line in open(log, errors="replace").read().splitlines()
             if not line.startswith("Warning")]
    verdict = [line for line in lines if re.match(r"(core period|port registers|memory|clock |over:|FAIL)", line)]
    errors = [line for line in lines if line.startswith("Error")]
    return status, verdict, errors, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["arrival", "slew"])
    parser.add_argument("work")
    parser.add_argument("--layout", default="build/riobamba_ece/final.def")
    parser.add_argument("--netlist", default="build/riobamba_ece/final.v")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--sdc", help="functional constraints for the arrival check")
    parser.add_argument("--config", help="sign-off configuration whose core period the arrival check takes")
    parser.add_argument("--signoff-parasitics", default="build/signoff/riobamba_ece/parasitics")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    name = "clock arrival" if args.check == "arrival" else "clock slew"

    for path in (args.layout, args.netlist):
        if not os.path.exists(path):
            print(f"{name}: FAIL {path} is missing")
            return 1
    args.period = None
    if args.config:
        try:
            args.period = grade_period(args.config)
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL {error}")
            return 1
        print(f"core period {args.period} ps, from {args.config}")
    constraints = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not constraints:
        print(f"{name}: FAIL no constraints in {args.constraints}")
        return 1

    if args.check == "arrival":
        script = "clock_arrival"
        files = [args.sdc or os.path.join(args.constraints, "func.sdc")]
    else:
        script = "clock_slew"
        unlimited = [path for path in constraints if not CLOCK_PATH_LIMIT.search(open(path).read())]
        if unlimited:
            print(f"{name}: FAIL {' '.join(unlimited)} set no clock-path slew limit (set_max_transition -clock_path)")
            return 1
        files = constraints

    # logs of an earlier run must not stand in for a session that fails to start
    for log in glob.glob(os.path.join(args.work, f"{script}_*.log")):
        os.remove(log)

    try:
        sources = {corner: parasitics(corner, args) for corner in CORNERS[args.check]}
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"{name}: FAIL {error}")
        return 1
    for corner, (spef, kind) in sources.items():
        print(f"parasitics {corner}: {spef} ({kind})")

    jobs = [(sdc, corner) for sdc in files for corner in CORNERS[args.check]]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda job: session(script, job[0], job[1], sources[job[1]][0], args), jobs))
    failed = False
    for (sdc, corner), (status, verdict, errors, log) in zip(jobs, results):
        for line in verdict + errors:
            print(line)
        if status != 0 or errors or not verdict:
            print(f"FAIL {os.path.basename(sdc)} at {corner}: exit {status} (see {log})")
            failed = True
        periods = [float(match.group(1)) for match in map(CORE_PERIOD.match, verdict) if match]
        if args.period and periods != [args.period]:
            read = " and ".join(f"{period:g} ps" for period in periods) or "not printed"
            print(f"FAIL {os.path.basename(sdc)} at {corner}: core period {read}, expected {args.period} ps (see {log})")
            failed = True
    print(f"{name}:", "FAIL" if failed else "pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
