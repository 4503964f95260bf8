#!/usr/bin/env python3
"""Four-state run of the RTL and of the synthesized netlist: no control output may be unknown after reset.

Usage: x_after_reset.py WORK NETLIST -- SIMULATOR...
"""
import argparse
import os
import re
import subprocess
import sys

from netlist import NetlistError, read_netlist
from scan_shift import MODELS, kit_models

HERE = os.path.dirname(os.path.abspath(__file__))
CONTROL = re.compile(r"(valid|ready|last|id|len|size|burst|strb)$")
RESET_CYCLES = 100
RUN_CYCLES = 400


def testbench(netlist):
    widths = {}
    directions = {}
    for bit, kind in netlist.ports.items():
        base = bit.split("[")[0]
        widths[base] = netlist.ranges.get(base)
        directions[base] = kind
    inputs = sorted(name for name, kind in directions.items() if kind == "input")
    outputs = sorted(name for name, kind in directions.items() if kind == "output")
    control = [name for name in outputs if CONTROL.search(name)]

    def declare(name):
        span = widths[name]
        return f"  logic {f'[{span[0]}:{span[1]}] ' if span else ''}{name};"

    lines = ["`timescale 1ns/1ps", "module x_after_reset_tb;"]
    lines += [declare(name) for name in inputs + outputs]
    lines += [f"  int unknown_{name} = 0;" for name in control]
    lines += [
        "  int cycles = 0;",
        "",
        "  riobamba_ece dut (.*);",
        "",
        "  initial clk = 0;",
        "  always #0.5 clk = ~clk;",
        "  initial clk_ring = 0;",
        "  always #2.5 clk_ring = ~clk_ring;",
        "",
        "  initial begin",
    ]
    for name in inputs:
        if name in ("clk", "clk_ring"):
            continue
        # the host bus has no reset, so beats pass through it from the start
        value = "'1" if name == "hbi_valid" else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    repeat ({RESET_CYCLES}) @(posedge clk);",
        "    rst_n = 1;",
        "    rst_ring_n = 1;",
        f"    repeat ({RUN_CYCLES}) begin",
        "      @(negedge clk);",
        "      cycles++;",
    ]
    for name in control:
        lines.append(f"      if ($isunknown({name})) unknown_{name}++;")
    lines += ["    end"]
    lines.append("    $display(\"checked %0d control outputs over %0d cycles after reset\", "
                 f"{len(control)}, cycles);")
    for name in control:
        lines.append(f"    if (unknown_{name} > 0) $display(\"unknown: {name} in %0d cycles\", unknown_{name});")
    total = " + ".join(f"(unknown_{name} > 0)" for name in control) or "1"
    lines += [
        f"    if (cycles == {RUN_CYCLES} && ({total}) == 0) $display(\"X AFTER RESET PASS\");",
        "    else $display(\"X AFTER RESET FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", control


def run(name, command, work, timeout):
    log = os.path.join(work, f"{name}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{name}: FAIL {error}")
        return False
    text = open(log, errors="replace").read()
    report = [line for line in text.splitlines() if line.startswith(("checked", "unknown:", "X AFTER"))]
    for line in report:
        print(f"{name}: {line}")
    if result.returncode != 0 or "X AFTER RESET PASS" not in report:
        if not report:
            print(text[-2000:])
        print(f"{name}: FAIL (exit {result.returncode}, see {log})")
        return False
    return True


def main():
    if "--" not in sys.argv:
        print(__doc__)
        return 1
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args(sys.argv[1:split])
    simulator = sys.argv[split + 1:]
    if not simulator:
        print("x after reset: FAIL no simulator given")
        return 1
    os.makedirs(args.work, exist_ok=True)

    try:
        netlist = read_netlist(args.netlist)
        models = kit_models(args.work)
    except (NetlistError, OSError) as error:
        print(f"x after reset: FAIL {error}")
        return 1
    text, control = testbench(netlist)
    if not control:
        print("x after reset: FAIL no control outputs")
        return 1
    bench = os.path.join(args.work, "x_after_reset_tb.sv")
    with open(bench, "w") as out:
        out.write(text)
    print(f"control outputs: {' '.join(control)}")

    top = ["--top", "x_after_reset_tb"]
    rtl = run("rtl", [*simulator, bench, *MODELS, *args.rtl, *top], args.work, args.timeout)
    gates = run("netlist", [*simulator, bench, *MODELS, os.path.join(HERE, "sequential_cells.v"), *models,
                            args.netlist, *top], args.work, args.timeout)
    print("x after reset:", "pass" if rtl and gates else "FAIL")
    return 0 if rtl and gates else 1


if __name__ == "__main__":
    sys.exit(main())
