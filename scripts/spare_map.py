#!/usr/bin/env python3
"""Spare for each new cell of a metal-only change.

Reads the request that flow/metal_change.tcl writes (new cells, spares,
rows and macros of the base layout, the distance and reach bars) and writes
one line for each new cell. A cell takes a free spare of its kind, or of a
kind that serves it with its other inputs tied, within the distance bar,
and a flop only one on its own clock. Among those it takes the nearest, a
spare of the cell's own kind winning a tie. The reach of the free spares of
each kind (straight line from each core row point, the south port row
apart) is written before and after the change."""
import json
import math
import sys

import numpy

# pins of the new cell on pins of the spare, and the spare's other inputs
SUBSTITUTES = {
    "AND2x2_ASAP7_75t_L": [
        ("AO22x1_ASAP7_75t_L", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": "zero", "B2": "one"}),
        ("OA22x2_ASAP7_75t_L", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "zero", "B2": "zero"}),
    ],
    "OR2x2_ASAP7_75t_L": [
        ("AO22x1_ASAP7_75t_L", {"A": "A1", "B": "B1", "Y": "Y"}, {"A2": "one", "B2": "one"}),
        ("OA22x2_ASAP7_75t_L", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": "one", "B2": "zero"}),
    ],
    "NOR2x1_ASAP7_75t_L": [
        ("AOI21x1_ASAP7_75t_L", {"A": "A1", "B": "B", "Y": "Y"}, {"A2": "one"}),
    ],
    "NAND2x1_ASAP7_75t_L": [
        ("OAI21x1_ASAP7_75t_L", {"A": "A1", "B": "B", "Y": "Y"}, {"A2": "zero"}),
    ],
    "INVx1_ASAP7_75t_L": [
        ("INVx3_ASAP7_75t_L", {"A": "A", "Y": "Y"}, {}),
        ("NAND2x1_ASAP7_75t_L", {"A": "A", "Y": "Y"}, {"B": "one"}),
        ("NOR2x1_ASAP7_75t_L", {"A": "A", "Y": "Y"}, {"B": "zero"}),
    ],
    "BUFx2_ASAP7_75t_L": [
        ("BUFx4_ASAP7_75t_L", {"A": "A", "Y": "Y"}, {}),
    ],
}


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def sample_points(request):
    """core row points a micron apart, outside the macros and their halos"""
    xs, ys = [], []
    for left, bottom, right, height in request["rows"]:
        along = numpy.append(numpy.arange(left, right, 1.0), right)
        xs.append(along)
        ys.append(numpy.full(along.shape, bottom + height / 2))
    x = numpy.concatenate(xs)
    y = numpy.concatenate(ys)
    keep = numpy.ones(x.shape, dtype=bool)
    halo, top_halo = request["macro_halo"], request["macro_top_halo"]
    for x0, y0, x1, y1 in request["macros"]:
        keep &= ~((x >= x0 - halo) & (x <= x1 + halo) & (y >= y0 - halo) & (y <= y1 + top_halo))
    return x[keep], y[keep]


class Reach:
    """worst straight distance from the sample points to the nearest free spare of each kind"""

    def __init__(self, x, y, spares, port_row_top):
        self.x, self.y = x, y
        self.inside = y >= port_row_top
        self.spots = {}
        for name, spare in spares.items():
            if spare["free"]:
                self.spots.setdefault(spare["master"], {})[name] = (spare["cx"], spare["cy"])
        self.nearest = {kind: self._nearest(spots) for kind, spots in self.spots.items()}

    def _nearest(self, spots):
        distance = numpy.full(self.x.shape, numpy.inf)
        owner = numpy.full(self.x.shape, -1)
        names = list(spots)
        for index, name in enumerate(names):
            sx, sy = spots[name]
            here = numpy.hypot(self.x - sx, self.y - sy)
            closer = here < distance
            distance[closer] = here[closer]
            owner[closer] = index
        return distance, owner, names

    def worst(self, kind, without=None):
        """worst distance inside the core and along the port row, with one spare taken away"""
        if kind not in self.nearest:
            return math.inf, math.inf
        distance, owner, names = self.nearest[kind]
        if without is not None:
            distance = distance.copy()
            moved = owner == names.index(without)
            rest = {name: spot for name, spot in self.spots[kind].items() if name != without}
            if not rest:
                return math.inf, math.inf
            best = numpy.full(int(moved.sum()), numpy.inf)
            for sx, sy in rest.values():
                best = numpy.minimum(best, numpy.hypot(self.x[moved] - sx, self.y[moved] - sy))
            distance[moved] = best
        inside = float(distance[self.inside].max()) if self.inside.any() else 0.0
        row = float(distance[~self.inside].max()) if (~self.inside).any() else 0.0
        return inside, row

    def take(self, kind, name):
        del self.spots[kind][name]
        self.nearest[kind] = self._nearest(self.spots[kind]) if self.spots[kind] else (
            numpy.full(self.x.shape, numpy.inf), numpy.full(self.x.shape, -1), [])


def main():
    request_path, out_path = sys.argv[1:3]
    with open(request_path) as file:
        request = json.load(file)
    spares = request["spares"]
    reach_bar, row_bar = request["reach_um"], request["port_row_reach_um"]
    x, y = sample_points(request)
    reach = Reach(x, y, spares, request["port_row_top"])
    kinds = sorted({spare["master"] for spare in spares.values() if not spare["master"].startswith("TIE")})
    before = {kind: reach.worst(kind) for kind in kinds}

    lines = []
    used = set()
    cells = sorted(request["cells"], key=lambda cell: (not is_flop(cell["master"]), cell["name"]))
    for cell in cells:
        master = cell["master"]
        limit = request["flop_distance_um"] if is_flop(master) else request["distance_um"]
        options = [(master, None, {})] + SUBSTITUTES.get(master, [])
        choices = []
        nearest = None
        for name, spare in spares.items():
            option = next((option for option in options if option[0] == spare["master"]), None)
            if option is None or not spare["free"] or name in used:
                continue
            if is_flop(master) and spare.get("clock") not in cell.get("clocks", []):
                continue
            distance = abs(spare["x"] - cell["x"]) + abs(spare["y"] - cell["y"])
            nearest = distance if nearest is None else min(nearest, distance)
            if distance <= limit:
                choices.append((distance, name, option))
        if not choices:
            clock = f" on clock {cell['clocks'][-1]}" if is_flop(master) and cell.get("clocks") else ""
            where = "none free in the layout" if nearest is None else f"the nearest free one is {nearest:.1f} um away"
            lines.append(f"error no free spare {master}{clock} within {limit:g} um of {cell['name']} at "
                         f"({cell['x']}, {cell['y']}), {where}")
            continue

        # the nearest spare, one of the new cell's own kind winning a tie
        choices.sort(key=lambda entry: (entry[0] + (0.0 if spares[entry[1]]["master"] == master else 0.001), entry[1]))
        _, name, option = choices[0]
        inside, row = reach.worst(spares[name]["master"], without=name)
        over = inside > reach_bar or row > row_bar
        kind = spares[name]["master"]
        used.add(name)
        reach.take(kind, name)
        distance = abs(spares[name]["x"] - cell["x"]) + abs(spares[name]["y"] - cell["y"])
        pins = ",".join(f"{new}={old}" for new, old in option[1].items()) if option[1] else "-"
        ties = ",".join(f"{pin}={level}" for pin, level in option[2].items()) if option[2] else "-"
        lines.append(f"map {cell['name']} {name} {kind} {distance:.3f} {pins} {ties} {inside:.1f} {row:.1f}"
                     f"{' over' if over else ''}")

    after = {kind: reach.worst(kind) for kind in kinds}
    for kind in kinds:
        lines.append(f"reach {kind} {before[kind][0]:.1f} {before[kind][1]:.1f} {after[kind][0]:.1f} {after[kind][1]:.1f}")
    with open(out_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
