#!/usr/bin/env python3
"""Marks the spare groups of spares.csv on a layout picture that covers exactly the die.

Each group's cells (their lower left corners and LEF sizes) give its box, drawn grown to at least
MIN_PX pixels, as an outline. The picture's scale is the die's width over the picture's width.

    python3 scripts/mark_spares.py --image IN.png --list spares.csv --def FINAL.def --cell-lef CELLS.lef -o OUT.png
"""
import argparse
import csv
import re
import subprocess
import sys
from collections import defaultdict

MIN_PX = 7


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--image", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF whose DIEAREA the picture covers")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    with open(args.def_file) as stream:
        head = stream.read(20000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    area = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", head)
    if not units or not area:
        sys.exit(f"mark_spares: no DIEAREA from the origin in {args.def_file}")
    args.die = [int(area.group(1)) / int(units.group(1)), int(area.group(2)) / int(units.group(1))]
    sizes = {name: (float(w), float(h)) for name, w, h in
             re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(args.cell_lef).read(), re.S | re.M)}
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    scale = args.die[0] / width
    if abs(args.die[1] / scale - height) > 1.5:
        sys.exit(f"mark_spares: a {width} x {height} picture does not cover a {args.die[0]} x {args.die[1]} um die")
    boxes = defaultdict(lambda: [1e9, 1e9, -1e9, -1e9])
    with open(args.list) as stream:
        for row in csv.DictReader(stream):
            group = re.match(r"(spare_g\d+)_", row["instance"])
            if not group or row["cell"] not in sizes:
                sys.exit(f"mark_spares: cannot place {row['instance']} ({row['cell']})")
            x, y = float(row["x_um"]), float(row["y_um"])
            w, h = sizes[row["cell"]]
            box = boxes[group.group(1)]
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + w), max(box[3], y + h)]
    if not boxes:
        sys.exit("mark_spares: the list holds no spare group")
    draw = []
    for x0, y0, x1, y1 in boxes.values():
        cx, cy = (x0 + x1) / 2 / scale, height - (y0 + y1) / 2 / scale
        hw, hh = max((x1 - x0) / scale, MIN_PX) / 2, max((y1 - y0) / scale, MIN_PX) / 2
        draw.append(f"rectangle {cx - hw:.1f},{cy - hh:.1f} {cx + hw:.1f},{cy + hh:.1f}")
    subprocess.run(["convert", args.image, "-fill", "none", "-stroke", "#ffff00", "-strokewidth", "2",
                    "-draw", " ".join(draw), args.output], check=True)
    print(f"marked {len(boxes)} spare groups on {args.output}")


if __name__ == "__main__":
    main()
