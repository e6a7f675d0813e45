#!/usr/bin/env python3
"""Cell area that the layout adds to a synthesized netlist, by kind of change: flops swapped for
their scan twins, cells resized, cells removed, and cells added, grouped by the name prefix that
placement, the clock tree and repair give them. Fill and decap cells are left out, as the floorplan
check counts them; SRAM macros count nowhere."""
import argparse
import re
import sys
from collections import defaultdict

# name prefixes of added cells, longest first
KINDS = [
    ("spare_", "spare cells"),
    ("reset_tree", "reset tree"),
    ("skew_", "capture delay"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("clone", "clock tree"),
    ("hold", "hold repair"),
    ("rebuffer", "setup repair, rebuffering"),
    ("split", "setup repair, rebuffering"),
    ("remap", "setup repair, remapped gates"),
    ("fanout", "electrical repair, fanout"),
    ("load_slew", "electrical repair, slew"),
    ("max_length", "electrical repair, wire length"),
    ("wire", "electrical repair, wire length"),
    ("place", "electrical repair, placement"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("scan_", "scan ports"),
    ("TAP", "tap cells"),
    ("tap", "tap cells"),
    ("ANTENNA", "antenna diodes"),
    ("antenna", "antenna diodes"),
    ("lockup", "scan lockup"),
]
SKIPPED = re.compile(r"sg13g2_(fill|decap)")


def read_areas(liberty):
    areas, cell = {}, None
    for line in open(liberty):
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    if not areas:
        sys.exit(f"layout_growth: no cell areas in {liberty}")
    return areas


def read_netlist(path, areas):
    cells = {}
    for line in open(path):
        found = re.match(r"\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", line)
        if not found or SKIPPED.match(found.group(1)):
            continue
        master, name = found.group(1), found.group(2).lstrip("\\")
        if master not in areas:
            sys.exit(f"layout_growth: no area for {master} in {path}")
        cells[name] = master
    if not cells:
        sys.exit(f"layout_growth: no standard cells in {path}")
    return cells


def kind_of(name, master):
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    return "other added cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--synth", required=True, help="netlist from synthesis")
    parser.add_argument("--layout", required=True, help="netlist written from a layout stage")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    before = read_netlist(args.synth, areas)
    after = read_netlist(args.layout, areas)
    rows = defaultdict(lambda: [0, 0.0])

    for name, master in after.items():
        old = before.get(name)
        if old is None:
            row = rows["added: " + kind_of(name, master)]
            row[0] += 1
            row[1] += areas[master]
        elif old != master:
            scan = re.match(r"sg13g2_sdf", master) and not re.match(r"sg13g2_sdf", old)
            row = rows["scan flops" if scan else "resized"]
            row[0] += 1
            row[1] += areas[master] - areas[old]
    for name, master in before.items():
        if name not in after:
            row = rows["removed"]
            row[0] += 1
            row[1] -= areas[master]

    total_before = sum(areas[m] for m in before.values())
    total_after = sum(areas[m] for m in after.values())
    print(f"{'change':44s} {'cells':>8s} {'um2':>11s} {'share':>7s}")
    for label, (count, area) in sorted(rows.items(), key=lambda item: -abs(item[1][1])):
        print(f"{label:44s} {count:8d} {area:11.0f} {100 * area / total_before:6.2f}%")
    print(f"{'synthesis netlist':44s} {len(before):8d} {total_before:11.0f}")
    print(f"{'layout netlist':44s} {len(after):8d} {total_after:11.0f} "
          f"{100 * (total_after - total_before) / total_before:+6.2f}%")


if __name__ == "__main__":
    main()
