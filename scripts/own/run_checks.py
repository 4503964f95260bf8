#!/usr/bin/env python3
"""Run every own check as a make target of its own, and hold the outcome to the pending list.

Usage: run_checks.py --logs DIR [--pending FILE] [--make COMMAND] CHECK...
"""
import argparse
import os
import shlex
import signal
import subprocess
import sys
import time


def read_pending(path, checks):
    """reason of each own row by check, and the faults of the list

    Sign-off's rows (NAME:CHECK[:ITEM]) are left to it."""
    rows, faults = {}, []
    if not os.path.exists(path):
        return rows, faults
    for number, line in enumerate(open(path, errors="replace").read().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key, _, reason = text.replace("\t", " ").partition(" ")
        reason = reason.strip()
        if ":" in key:
            continue
        if key not in checks:
            faults.append(f"{path} line {number}: {key} names no own check")
        elif key in rows:
            faults.append(f"{path} line {number}: {key} is listed twice")
        elif not reason:
            faults.append(f"{path} line {number}: {key} gives no reason")
        else:
            rows[key] = reason
    return rows, faults


def run(check, make, logs, timeout):
    """exit status of one make target, with its output in a log of its own"""
    log = os.path.join(logs, f"{check}.log")
    start = time.monotonic()
    with open(log, "w") as out:
        process = subprocess.Popen(make + ["--no-print-directory", check], stdout=out, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            out.write(f"\nrun_checks: stopped after {timeout} s\n")
            status = "time-out"
    return status, time.monotonic() - start, log


def last_word(log):
    """the check's own last line, ahead of the lines that make adds, or make's where the check printed none"""
    lines = [line.strip() for line in open(log, errors="replace").read().splitlines() if line.strip()]
    own = [line for line in lines if not line.startswith(("make", "run_checks"))]
    return (own or lines or ["no output"])[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("checks", nargs="+")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--make", default="make")
    parser.add_argument("--timeout", type=int, default=3600, help="time allowed for each check, s")
    args = parser.parse_args()
    os.makedirs(args.logs, exist_ok=True)
    make = shlex.split(args.make)
    width = max(len(check) for check in args.checks)

    try:
        rows, faults = read_pending(args.pending, args.checks)
    except OSError as error:
        rows, faults = {}, [f"cannot read {args.pending}: {error}"]

    counts = {"pass": 0, "open": 0, "FAIL": 0}
    for check in args.checks:
        status, seconds, log = run(check, make, args.logs, args.timeout)
        if status == 0 and check in rows:
            verdict = "FAIL"
            note = f"{last_word(log)}, but {args.pending} lists it"
            faults.append(f"{check} passes: remove its row from {args.pending}")
        elif status == 0:
            verdict, note = "pass", last_word(log)
        elif check in rows:
            verdict, note = "open", f"(listed) {rows[check]} [{last_word(log)}]"
        else:
            verdict = "FAIL"
            ending = f"stopped after {args.timeout} s" if status == "time-out" else f"make exit {status}"
            note = f"{last_word(log)} ({ending}, see {log})"
            faults.append(f"{check} fails and is not listed in {args.pending}")
        counts[verdict] += 1
        print(f"{check:<{width}}  {verdict:<4}  {seconds:5.0f} s  {note}", flush=True)

    for fault in faults:
        print(f"fault: {fault}")
    summary = f"{counts['pass']} passed, {counts['open']} open, {counts['FAIL']} failed of {len(args.checks)}"
    verdict = "FAIL" if faults else ("OPEN" if counts["open"] else "pass")
    print(f"own checks: {verdict} ({summary})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
