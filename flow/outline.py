#!/usr/bin/env python3
"""Size the outline so that the synthesized cells, counted as scan flops, fill the free core area to a target."""
import argparse
import math
import re
import sys

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
CHANNEL = 190.0


def liberty_areas(path):
    areas = {}
    name = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and name and name not in areas:
            areas[name] = float(found.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_masters(path):
    masters = {}
    for line in open(path):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$", line)
        if found and found.group(1) not in ("module", "input", "output", "wire"):
            masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    return masters


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        total += covered * (right - left)
    return total


def blocked_area(width, height, cal, hist, thr, halo, keepout):
    """Macro places follow flow/floorplan.tcl, in core coordinates."""
    keepout_x = width + MARGIN_X - keepout
    cal_x = keepout_x - halo - cal[0]
    middle = height / 2
    macros = [
        (0, height - hist[1], hist),
        (cal_x, height - cal[1], cal),
        (0, middle + halo / 2, thr),
        (0, middle - halo / 2 - thr[1], thr),
        (cal_x, cal[1] + CHANNEL, cal),
        (0, 0, hist),
        (width - cal[0], 0, cal),
    ]
    boxes = []
    for x, y, size in macros:
        boxes.append((max(0, x - halo), max(0, y - halo),
                      min(width, x + size[0] + halo), min(height, y + size[1] + halo)))
    boxes.append((keepout_x, height + MARGIN_Y - keepout, width, height))
    return union_area(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=0.50)
    parser.add_argument("--aspect", type=float, default=1.3)
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--keepout", type=float, default=140.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    masters = netlist_masters(args.netlist)
    cell_area = 0.0
    unknown = []
    for master, count in masters.items():
        if master in sizes:
            continue
        master = SCAN_TWIN.get(master, master)
        if master not in areas:
            unknown.append(master)
            continue
        cell_area += areas[master] * count
    if unknown or not cell_area:
        sys.exit(f"outline: no area for {unknown or 'any cell'}")

    cal = sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"]
    hist = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    thr = sizes["RM_IHPSG13_1P_256x16_c2_bm_bist"]

    def utilization(width):
        height = width / args.aspect
        free = width * height - blocked_area(width, height, cal, hist, thr, args.halo, args.keepout)
        return cell_area / free

    low, high = 1000.0, 10000.0
    for _ in range(60):
        middle = (low + high) / 2
        if utilization(middle) > args.utilization:
            low = middle
        else:
            high = middle
    width = round(high / SITE_WIDTH) * SITE_WIDTH
    height = round(width / args.aspect / ROW_HEIGHT) * ROW_HEIGHT
    free = width * height - blocked_area(width, height, cal, hist, thr, args.halo, args.keepout)
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y

    with open(args.output, "w") as out:
        out.write(f"export DIE_AREA = 0 0 {die_width:.2f} {die_height:.2f}\n")
        out.write(f"export CORE_AREA = {MARGIN_X:.2f} {MARGIN_Y:.2f} "
                  f"{MARGIN_X + width:.2f} {MARGIN_Y + height:.2f}\n")
    print(f"cell area {cell_area:.0f} um2 with scan flops")
    print(f"core {width:.2f} x {height:.2f} um, free {free:.0f} um2, utilization {100 * cell_area / free:.1f}%")
    print(f"die {die_width:.2f} x {die_height:.2f} um, {die_width * die_height / 1e6:.3f} mm2")


if __name__ == "__main__":
    main()
