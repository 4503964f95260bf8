#!/usr/bin/env python3
"""Table of a metal-only change's paths, before and after routing, from the
stage's timing report (reports/metal_timing.txt): for each spare and kept
net, the worst setup at SS and hold at FF in func at both grades and in
shift, on estimated and on extracted routed wires, and the base's slack for
a kept net. Written as a reStructuredText list table."""
import argparse
import sys

SCENES = [("func_909", "ss", "setup"), ("func_1000", "ss", "setup"), ("shift", "ss", "setup"),
          ("func_909", "ff", "hold"), ("func_1000", "ff", "hold"), ("shift", "ff", "hold")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing")
    parser.add_argument("--used", required=True, help="the change's used_spares.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    worst = {}
    try:
        with open(args.timing) as file:
            for number, line in enumerate(file, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) not in (5, 7):
                    raise ValueError(f"{args.timing}:{number}: unexpected line: {line.strip()}")
                stage, scene, side, what = fields[:4]
                if fields[4] == "none":
                    continue
                key = (what, stage, scene, side)
                worst[key] = min(worst.get(key, float(fields[4])), float(fields[4]))
        served = {}
        with open(args.used) as file:
            for line in file:
                fields = line.split()
                if fields and fields[0] == "used":
                    served[fields[1]] = fields[2].replace("_ASAP7_75t_L", "")
    except (OSError, ValueError) as error:
        print(f"metal timing table: {error}")
        return 2
    if not worst or not served:
        print("metal timing table: no timed path or no used spare")
        return 2

    checks = sorted({what for what, _, _, _ in worst}, key=lambda what: (what.startswith("net:"), what))
    header = ["path through", "serves"] + [f"{scene.replace('func_', '')} {corner.upper()} {side}" for scene, corner, side in SCENES]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - " + "\n     - ".join(header)]
    for what in checks:
        is_net = what.startswith("net:")
        name = what[4:] if is_net else what
        cells = [f"``{name}``", "kept net" if is_net else served.get(name, "?")]
        for scene, corner, side in SCENES:
            stages = ("base", "routed") if is_net else ("estimated", "routed")
            values = [worst.get((what, stage, f"{scene}_{corner}", side)) for stage in stages]
            cells.append(" / ".join("-" if value is None else f"{value:+.1f}" for value in values))
        lines.append("   * - " + "\n     - ".join(cells))
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"metal timing table: {len(checks)} rows written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
