#!/usr/bin/env python3
"""Write the [power] feed points where the top level's TopMetal2 straps cross the block's TopMetal1 straps."""
import argparse
import re
import sys


def stripes(def_path, layer):
    found = {}
    net = None
    units = 1000.0
    inside = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("SPECIALNETS"):
            inside = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        shape = re.search(rf"\b{layer}\s+\d+\s+\+\s+SHAPE STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
        if shape and net:
            x0, y0, x1, y1 = shape.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            found.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=100.0, help="TopMetal2 pitch of each net, um")
    parser.add_argument("--first", nargs=2, action="append", metavar=("NET", "Y"),
                        help="y of the net's first TopMetal2 strap, um")
    args = parser.parse_args()

    first = {net: float(y) for net, y in (args.first or [("VDD", "50"), ("VSS", "100")])}
    found = stripes(args.def_path, args.layer)
    lines = []
    for net, y_first in first.items():
        if net not in found:
            sys.exit(f"power_sources: no {args.layer} straps on {net} in {args.def_path}")
        points = []
        for x, low, high in sorted(found[net]):
            y = y_first
            while y <= high:
                if y >= low:
                    points.append(f'["{args.layer}", {x:.2f}, {y:.2f}]')
                y += args.pitch
        if not points:
            sys.exit(f"power_sources: no crossing on {net}")
        lines.append(f"sources.{net} = [\n    " + ",\n    ".join(points) + ",\n]")
        print(f"power_sources: {net}: {len(found[net])} straps, {len(points)} points", file=sys.stderr)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
