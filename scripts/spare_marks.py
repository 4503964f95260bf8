#!/usr/bin/env python3
"""Draw a frame around each spare group on the routed layout picture, and a
ring around each spare that a metal-only change used.

Usage: spare_marks.py PICTURE DEF SPARES OUT [USED]

The picture is the whole die with an even margin on every side, as the
router's image writer draws it, so the scale and margin follow from its size
and the die's. ImageMagick's convert draws the frames.
"""
import re
import subprocess
import sys


def main():
    picture, def_path, spares_path, out = sys.argv[1:5]
    used_path = sys.argv[5] if len(sys.argv) > 5 else None
    width, height = (int(value) for value in
                     subprocess.run(["identify", "-format", "%w %h", picture], check=True,
                                    capture_output=True, text=True).stdout.split())
    units = die = None
    with open(def_path) as layout:
        for line in layout:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(value) for value in found.groups()]
                break
    if units is None or die is None:
        sys.exit(f"spare marks: no units or die area in {def_path}")
    die_width = (die[2] - die[0]) / units
    die_height = (die[3] - die[1]) / units
    scale = (width - height) / (die_width - die_height)
    margin = (width - die_width * scale) / 2
    if scale <= 0 or margin < 0 or abs(height - die_height * scale - 2 * margin) > 2:
        sys.exit(f"spare marks: a {width} x {height} picture does not fit a {die_width} x {die_height} um die")

    boxes = {}
    places = {}
    with open(spares_path) as spares:
        for line in spares:
            fields = line.split()
            if fields and fields[0] == "cell":
                group, x, y = fields[3], float(fields[4]), float(fields[5])
                places[fields[1]] = (x, y)
                box = boxes.setdefault(group, [x, y, x, y])
                box[0], box[1] = min(box[0], x), min(box[1], y)
                box[2], box[3] = max(box[2], x + 1.5), max(box[3], y + 0.54)
    if not boxes:
        sys.exit(f"spare marks: no spare cell in {spares_path}")

    draws = []
    for x0, y0, x1, y1 in boxes.values():
        left = margin + (x0 - 2) * scale
        right = margin + (x1 + 2) * scale
        top = margin + (die_height - y1 - 2) * scale
        bottom = margin + (die_height - y0 + 2) * scale
        draws += ["-draw", f"rectangle {left:.0f},{top:.0f} {right:.0f},{bottom:.0f}"]
    rings = []
    if used_path:
        with open(used_path) as used:
            for line in used:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] != "used" or fields[1] not in places:
                    sys.exit(f"spare marks: unknown line in {used_path}: {line.strip()}")
                x, y = places[fields[1]]
                centre_x = margin + (x + 0.5) * scale
                centre_y = margin + (die_height - y - 0.27) * scale
                rings += ["-draw", f"circle {centre_x:.0f},{centre_y:.0f} {centre_x + 18:.0f},{centre_y:.0f}"]
    command = ["convert", picture, "-fill", "none", "-stroke", "#ff00ff", "-strokewidth", "8", *draws]
    if rings:
        command += ["-stroke", "#ffff00", "-strokewidth", "6", *rings]
    subprocess.run([*command, out], check=True)
    print(f"spare marks: {len(boxes)} groups framed, {len(rings) // 2} used spares ringed in {out}")


if __name__ == "__main__":
    main()
