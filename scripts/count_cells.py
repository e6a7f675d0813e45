#!/usr/bin/env python3
"""Count the logic cells of a netlist, buffers and ties aside, against the planned size."""
import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--target", type=int, required=True)
    args = parser.parse_args()

    masters = Counter()
    for line in open(args.netlist):
        found = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", line)
        if found:
            masters[found.group(1)] += 1
    if not masters:
        sys.exit(f"count_cells: no cells in {args.netlist}")

    kinds = {
        "macros": [m for m in masters if m.startswith("RM_IHPSG13")],
        "buffers and ties": [m for m in masters if re.match(r"sg13g2_(buf|tie|dlygate)", m)],
        "registers": [m for m in masters if re.match(r"sg13g2_s?df", m)],
        "clock gates": [m for m in masters if re.match(r"sg13g2_s?lgcp", m)],
    }
    counts = {kind: sum(masters[m] for m in names) for kind, names in kinds.items()}
    logic = sum(masters.values()) - counts["macros"] - counts["buffers and ties"]
    for kind, count in counts.items():
        print(f"{kind:18s} {count:8d}")
    print(f"{'logic cells':18s} {logic:8d}  ({100 * logic / args.target:.0f}% of the planned {args.target})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
