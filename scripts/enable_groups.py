#!/usr/bin/env python3
import collections
import json
import os
import subprocess
import sys
import tempfile

sources = sys.argv[1:]
work = tempfile.mkdtemp()
netlist = f"{work}/design.json"

# registers with a load enable, as Yosys finds them in the RTL
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
models = " ".join(f"{root}/{model}" for model in ("tb/cells/ICGx1_ASAP7_75t_L.v", "tb/macros/fakeram_256x128.sv", "tb/macros/fakeram7_64x256.sv"))
script = (f"read_slang {' '.join(sources)} {models} --top riobamba_ece --keep-hierarchy --blackboxed-module ICGx1_ASAP7_75t_L --blackboxed-module fakeram_256x128 --blackboxed-module fakeram7_64x256; "
          "hierarchy -top riobamba_ece; proc; opt_clean; opt_dff -nosdff; opt_clean; "
          f"write_json {netlist}")
subprocess.run(["yosys", "-q", "-p", script], check=True)
design = json.load(open(netlist))

# instances of each module under the top
count = collections.Counter()
def walk(module, times):
    count[module] += times
    for cell in design["modules"][module]["cells"].values():
        if cell["type"] in design["modules"]:
            walk(cell["type"], times)
walk("riobamba_ece", 1)

# each bit by the first visible net that carries it
bit_names = {}
for module in design["modules"]:
    names = design["modules"][module]["netnames"]
    for name, net in sorted(names.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                bit_names.setdefault((module, bit), (name, index))

def name_of(module, bits):
    first = bit_names.get((module, bits[0]))
    if first is None:
        return "(unnamed)"
    name, low = first
    if all(bit_names.get((module, bit)) == (name, low + offset) for offset, bit in enumerate(bits)):
        if len(bits) == len(design["modules"][module]["netnames"][name]["bits"]):
            return name
        return f"{name}[{low + len(bits) - 1}:{low}]" if len(bits) > 1 else f"{name}[{low}]"
    return f"{name}[{low}]+"

rows = []
for module, times in sorted(count.items()):
    groups = collections.defaultdict(list)
    for cell in design["modules"][module]["cells"].values():
        kind = cell["type"]
        if not kind.startswith("$") or "dff" not in kind:
            continue
        register = name_of(module, cell["connections"]["Q"])
        width = len(cell["connections"]["Q"])
        enable = "-"
        if "EN" in cell["connections"]:
            enable = name_of(module, cell["connections"]["EN"])
            if cell["parameters"].get("EN_POLARITY", "1") in ("0", 0, "00000000000000000000000000000000"):
                enable = "!" + enable
        groups[enable].append((register, width))
    for enable, registers in groups.items():
        unit = module.split("$", 1)[1].removeprefix("riobamba_ece.") if "$" in module else module
        if times > 1:
            unit += f" (x{times})"
        rows.append((unit, enable, sum(width for _, width in registers) * times, registers))

# groups by unit, widest first
print("unit\tenable\tbits\tregisters")
for unit, enable, bits, registers in sorted(rows, key=lambda row: (row[0], row[1] == "-", -row[2])):
    listing = ", ".join(f"{name}:{width}" for name, width in registers)
    print(f"{unit}\t{enable}\t{bits}\t{listing}")

print()
print("unit\tbits\tenabled\tgroups\tgroups_16\tbits_in_groups_16")
summary = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
for unit, enable, bits, registers in rows:
    line = summary[unit]
    line[0] += bits
    if enable != "-":
        line[1] += bits
        line[2] += 1
        if bits >= 16:
            line[3] += 1
            line[4] += bits
for unit, line in sorted(summary.items()):
    print(unit + "\t" + "\t".join(str(value) for value in line))
total = [sum(line[i] for line in summary.values()) for i in range(5)]
print("all\t" + "\t".join(str(value) for value in total))
