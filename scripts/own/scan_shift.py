#!/usr/bin/env python3
"""Shift random patterns through every scan chain of the final netlist.

Usage: scan_shift.py WORK NETLIST -- SIMULATOR...
The simulator compiles and runs at once, taking the files and --top.
"""
import argparse
import glob
import os
import subprocess
import sys

from netlist import PLATFORM, Graph, NetlistError, read_lef, read_netlist
from scan_chains import trace

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.v", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x256.sv"]
EXTRA_CYCLES = 500


def kit_models(work):
    """the kit's combinational models, renamed to the low-Vt cells of the netlist"""
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    sources = [path for path in sources if "_SEQ_" not in path]
    if len(sources) != 4:
        raise NetlistError(f"expected four combinational model files, found {len(sources)}")
    copies = []
    for source in sources:
        copy = os.path.join(work, os.path.basename(source).replace("_RVT_", "_LVT_"))
        with open(source) as text, open(copy, "w") as out:
            out.write(text.read().replace("_ASAP7_75t_R", "_ASAP7_75t_L"))
        copies.append(copy)
    return copies


def testbench(netlist, chains, cycles):
    widths = {}
    for bit in netlist.ports:
        base = bit.split("[")[0]
        widths[base] = netlist.ranges.get(base)
    inputs = sorted({bit.split("[")[0] for bit, kind in netlist.ports.items() if kind == "input"})
    outputs = sorted({bit.split("[")[0] for bit, kind in netlist.ports.items() if kind == "output"})

    def declare(name):
        span = widths[name]
        return f"  logic {f'[{span[0]}:{span[1]}] ' if span else ''}{name};"

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    lines += [declare(name) for name in inputs + outputs]
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverting = "".join("1" if chain["inverting"] else "0" for chain in reversed(chains))
    lines += [
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam logic [CHAINS-1:0] INVERTING = {len(chains)}'b{inverting};",
        "  logic tester_clock = 0;",
        "  logic [CHAINS-1:0] history [CYCLES];",
        "  int errors = 0;",
        "  int compared = 0;",
        "  logic [31:0] state = 32'h2545f491;",
        "",
        "  riobamba_ece dut (.*);",
        "",
        "  always #5 tester_clock = ~tester_clock;",
        "  assign clk = tester_clock;",
        "  assign clk_ring = tester_clock;",
        "",
        "  initial begin",
    ]
    for name in inputs:
        if name in ("clk", "clk_ring", "scan_in"):
            continue
        value = "'1" if name in ("scan_en", "rst_n", "rst_ring_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = '0;",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge tester_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          compared++;",
        "          if (scan_out[chain] !== (history[cycle - LENGTH[chain]][chain] ^ INVERTING[chain])) begin",
        "            errors++;",
        "            if (errors <= 20)",
        '              $display("mismatch: chain %0d, cycle %0d, out %b", chain, cycle, scan_out[chain]);',
        "          end",
        "        end",
        "      end",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        state = state ^ (state << 13);",
        "        state = state ^ (state >> 17);",
        "        state = state ^ (state << 5);",
        "        history[cycle][chain] = state[0];",
        "      end",
        "      scan_in = history[cycle];",
        "    end",
        '    $display("compared %0d bits over %0d cycles, %0d mismatches", compared, CYCLES, errors);',
        '    if (errors == 0 && compared > 0) $display("SCAN SHIFT PASS");',
        '    else $display("SCAN SHIFT FAIL");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def simulate(command, work, timeout):
    run = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    with open(os.path.join(work, "run.log"), "w") as out:
        out.write(run.stdout + run.stderr)
    return run


def main():
    if "--" not in sys.argv:
        print(__doc__)
        return 1
    split = sys.argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args(sys.argv[1:split])
    simulator = sys.argv[split + 1:]
    if not simulator:
        print("scan shift: FAIL no simulator given")
        return 1
    os.makedirs(args.work, exist_ok=True)

    try:
        netlist = read_netlist(args.netlist)
        directions, _ = read_lef()
        graph = Graph(netlist, directions)
        outputs = sorted(p for p in netlist.ports if p.startswith("scan_out["))
        chains = [trace(graph, chain) for chain in range(len(outputs))]
        if not chains:
            raise NetlistError("the netlist has no scan outputs")
        models = kit_models(args.work)
    except (NetlistError, OSError) as error:
        print(f"scan shift: FAIL {error}")
        return 1

    cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(netlist, chains, cycles))
    for chain in chains:
        print(f"chain {chain['chain']}: {chain['length']} flops, {chain['lockups']} lockup latches, "
              f"{'inverting' if chain['inverting'] else 'not inverting'}")

    files = [bench, os.path.join(HERE, "sequential_cells.v"), *MODELS, *models, args.netlist]
    try:
        run = simulate([*simulator, *files, "--top", "scan_shift_tb"], args.work, args.timeout)
    except (OSError, subprocess.TimeoutExpired, NetlistError) as error:
        print(f"scan shift: FAIL {error}")
        return 1
    report = [line for line in run.stdout.splitlines() if line.startswith(("mismatch", "compared", "SCAN"))]
    print("\n".join(report))
    if run.returncode != 0 or "SCAN SHIFT PASS" not in report:
        if not report:
            print((run.stdout + run.stderr)[-2000:])
        print("scan shift: FAIL")
        return 1
    print("scan shift: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
