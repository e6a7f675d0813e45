#!/usr/bin/env python3
"""Utilization of a netlist in the frozen outline, counted as for the base: cells with scan flops over the
core less the SRAMs with their halos and the keep-out."""
import argparse
import importlib.util
import re
import sys
from pathlib import Path


def load_outline_rules():
    path = Path(__file__).resolve().parent.parent / "flow" / "outline.py"
    spec = importlib.util.spec_from_file_location("outline", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_outline(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(DIE_AREA|CORE_AREA)\s*=\s*(.+)", line)
        if found:
            values[found.group(1)] = [float(v) for v in found.group(2).split()]
    if set(values) != {"DIE_AREA", "CORE_AREA"} or len(values["CORE_AREA"]) != 4:
        sys.exit(f"check_utilization: no DIE_AREA and CORE_AREA in {path}")
    return values["CORE_AREA"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent")
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--keepout", type=float, default=140.0)
    args = parser.parse_args()

    rules = load_outline_rules()
    areas = rules.liberty_areas(args.liberty)
    sizes = rules.lef_sizes(args.lef)
    masters = rules.netlist_masters(args.netlist)
    cell_area = 0.0
    unknown = []
    for master, count in masters.items():
        if master in sizes:
            continue
        master = rules.SCAN_TWIN.get(master, master)
        if master not in areas:
            unknown.append(master)
            continue
        cell_area += areas[master] * count
    if unknown or not cell_area:
        sys.exit(f"check_utilization: no area for {unknown or 'any cell'}")

    x0, y0, x1, y1 = read_outline(args.outline)
    width, height = x1 - x0, y1 - y0
    blocked = rules.blocked_area(width, height, sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"],
                                 sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"],
                                 sizes["RM_IHPSG13_1P_256x16_c2_bm_bist"], args.halo, args.keepout)
    free = width * height - blocked
    utilization = 100.0 * cell_area / free
    verdict = "PASS" if utilization <= args.limit else "FAIL"
    print(f"cell area {cell_area:.0f} um2 with scan flops, free core area {free:.0f} um2")
    print(f"utilization: {verdict} {utilization:.2f}% against {args.limit:g}%")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
