#!/usr/bin/env python3
"""Write the outline, macros and pins of a routed DEF as a DEF of their own."""
import argparse
import re
import sys

KEPT_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("output")
    parser.add_argument("--source", required=True, help="what the layout is, for the file's first line")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files whose CLASS BLOCK macros are kept")
    args = parser.parse_args()

    blocks = set()
    for lef in args.lef:
        master = None
        with open(lef) as library:
            for line in library:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and master:
                    blocks.add(master)
    if not blocks:
        sys.exit("pin outline: no CLASS BLOCK macro in " + " ".join(args.lef))

    kept = []
    pins = []
    macros = []
    in_pins = False
    in_components = False
    rows = 0
    declared = None
    with open(args.layout) as layout:
        for line in layout:
            if in_pins:
                pins.append(line)
                if line.startswith("END PINS"):
                    in_pins = False
                continue
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                elif len(line.split()) > 2 and line.split()[2] in blocks:
                    macros.append(line)
                continue
            match = re.match(r"PINS (\d+) ;", line)
            if match:
                declared = int(match.group(1))
                pins.append(line)
                in_pins = True
                continue
            word = line.split(" ", 1)[0]
            if word in KEPT_STATEMENTS:
                kept.append(line)
                rows += word == "ROW"

    written = sum(1 for line in pins if line.lstrip().startswith("- "))
    if declared is None or in_pins or written != declared:
        sys.exit(f"pin outline: {args.layout} has no complete PINS section ({written} of {declared})")
    if not any(line.startswith("DIEAREA") for line in kept) or not rows:
        sys.exit(f"pin outline: {args.layout} has no DIEAREA or no ROW")
    if not macros:
        sys.exit(f"pin outline: {args.layout} places no macro")

    with open(args.output, "w") as out:
        out.write(f"# written by scripts/pin_outline_def.py from {args.source}\n")
        out.writelines(kept)
        out.write(f"\nCOMPONENTS {len(macros)} ;\n")
        out.writelines(macros)
        out.write("END COMPONENTS\n\n")
        out.writelines(pins)
        out.write("\nEND DESIGN\n")
    print(f"pin outline: {written} pins, {len(macros)} macros, {rows} rows, die {[line for line in kept if line.startswith('DIEAREA')][0].strip()}")


if __name__ == "__main__":
    main()
