#!/usr/bin/env python3
"""Hold the LEF abstract, the final DEF, the netlist view and the pin order file to the same pins."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from pin_order import edge_of, offset_of, read_pins  # noqa: E402

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = {"M8", "M9"}
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+|\*)\s+(\d+|\*)\s*\)")


class PinError(Exception):
    pass


def read_lef(path):
    """size, {pin: (direction, use, [(layer, box)])} and the obstructed layers, boxes in um"""
    pins, obstructions = {}, set()
    size = None
    pin = layer = None
    section = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = [None, None, []]
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif section == "pin" and words[0] == "DIRECTION":
                pins[pin][0] = words[1].lower()
            elif section == "pin" and words[0] == "USE":
                pins[pin][1] = words[1]
            elif words[0] == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                pins[pin][2].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                section = None
            elif words[0] == "END" and len(words) == 1 and section == "obs":
                section = None
            elif words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "END", "MACRO",
                                  "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PORT", "RECT", "SHAPE"):
                raise PinError(f"{path} line {number}: cannot read {line.strip()!r}")
    if size is None or not pins:
        raise PinError(f"{path}: no SIZE or no PIN")
    return size, pins, obstructions


def read_supply_stripes(path, units):
    """{net: {(layer, box)}} of the M8 and M9 stripes in the DEF's special nets, boxes in um"""
    stripes = {}
    net = None
    section = False
    with open(path) as text:
        for line in text:
            if line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif section:
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                match = STRIPE.search(line)
                if not match or match.group(1) not in SUPPLY_LAYERS or match.group(2) == "0":
                    continue
                layer, width, x0, y0, x1, y1 = match.groups()
                width, x0, y0 = int(width), int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                if x0 == x1:
                    box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                stripes.setdefault(net, set()).add((layer, tuple(round(value / units, 4) for value in box)))
    if not stripes:
        raise PinError(f"{path}: no M8 or M9 stripes in SPECIALNETS")
    return stripes


def read_ports(path):
    ports = {}
    with open(path) as text:
        for line in text:
            if line.startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
    if not ports:
        raise PinError(f"{path}: no ports")
    return ports


def read_order(path):
    order = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                name, edge, layer, offset, direction = fields
                order[name] = (edge, layer, float(offset), direction)
            except ValueError:
                raise PinError(f"{path} line {number}: cannot read {line.strip()!r}")
    if not order:
        raise PinError(f"{path}: no pins")
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/riobamba_ece/views/riobamba_ece.lef")
    parser.add_argument("--def", dest="def_file", default="build/riobamba_ece/final.def")
    parser.add_argument("--netlist", default="build/riobamba_ece/views/riobamba_ece.v")
    parser.add_argument("--pins", default="build/riobamba_ece/views/riobamba_ece_pins.txt")
    args = parser.parse_args()
    faults = []
    try:
        size, lef_pins, obstructions = read_lef(args.lef)
        def_pins, die, units = read_pins(args.def_file)
        stripes = read_supply_stripes(args.def_file, units)
        ports = read_ports(args.netlist)
        order = read_order(args.pins)
    except (OSError, ValueError, PinError) as error:
        print(f"views pins: FAIL {error}")
        return 1

    # outline and obstructions
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die_size)):
        faults.append(f"LEF size {size[0]} x {size[1]}, DEF die {die_size[0]} x {die_size[1]}")
    if sorted(obstructions) != SIGNAL_LAYERS:
        faults.append(f"obstructions on {' '.join(sorted(obstructions)) or 'no layer'}, expected M1 to M7")

    # supply pins against the stripes
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in lef_pins:
            faults.append(f"{net}: no LEF pin")
            continue
        _, lef_use, shapes = lef_pins.pop(net)
        if lef_use != use:
            faults.append(f"{net}: USE {lef_use}, expected {use}")
        if set(shapes) != stripes.get(net, set()):
            faults.append(f"{net}: {len(shapes)} LEF shapes, {len(stripes.get(net, ()))} M8 and M9 stripes in the DEF, "
                          f"{len(set(shapes) ^ stripes.get(net, set()))} differ")

    # signal pins in all four
    names = set(lef_pins) | set(def_pins) | set(ports) | set(order)
    for name in sorted(names):
        missing = [view for view, table in (("LEF", lef_pins), ("DEF", def_pins), ("netlist", ports), ("pin order", order))
                   if name not in table]
        if missing:
            faults.append(f"{name}: missing from {', '.join(missing)}")
            continue
        direction, layer, box = def_pins[name]
        box_um = tuple(round(value / units, 4) for value in box)
        edge = edge_of(box, die)
        offset = offset_of(box, edge, die) / units
        lef_direction, _, lef_shapes = lef_pins[name]
        order_edge, order_layer, order_offset, order_direction = order[name]
        if len({direction, lef_direction, ports[name], order_direction}) != 1:
            faults.append(f"{name}: direction DEF {direction}, LEF {lef_direction}, netlist {ports[name]}, "
                          f"pin order {order_direction}")
        if lef_shapes != [(layer, box_um)]:
            faults.append(f"{name}: LEF {lef_shapes}, DEF {layer} {box_um}")
        if (order_edge, order_layer) != (edge, layer) or abs(order_offset - offset) > 0.0015:
            faults.append(f"{name}: pin order {order_edge} {order_layer} {order_offset}, DEF {edge} {layer} {offset:.3f}")

    for fault in faults[:40]:
        print(f"over: {fault}")
    if len(faults) > 40:
        print(f"over: {len(faults) - 40} more")
    print(f"views pins: {'FAIL' if faults else 'pass'} ({len(def_pins)} signal pins, "
          f"{sum(len(value) for value in stripes.values())} supply stripes, {len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
