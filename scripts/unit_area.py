#!/usr/bin/env python3
"""Standard-cell area by unit, with flops at the area of their scan twins, as check_utilization.py counts
them, and SRAM macros left out. The input is either a flat netlist, where each cell counts to the first
part of its hierarchical name, or the per-module cell report of a synthesis run that keeps each module
(tools/unit_synth.tcl, `make unit-area`), where each module counts under its name without the variant
suffix ($1, __hash). Flip-flops and latches are counted as registers. Optional: a second input, to
print the change per unit."""
import argparse
import importlib.util
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"sg13g2_(s?dfr|s?dl|dll)")


def load_outline_rules():
    path = Path(__file__).resolve().parent.parent / "flow" / "outline.py"
    spec = importlib.util.spec_from_file_location("outline", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def unit_areas(rules, netlist, areas, macros):
    units = {}
    unknown = set()
    for line in open(netlist):
        found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$", line)
        if not found or found.group(1) in ("module", "input", "output", "wire"):
            continue
        master, name = found.group(1), found.group(2).lstrip("\\")
        if master in macros:
            continue
        master = rules.SCAN_TWIN.get(master, master)
        if master not in areas:
            unknown.add(master)
            continue
        unit = re.split(r"[./\[]", name, maxsplit=1)[0] if "." in name else "(top)"
        area, registers = units.get(unit, (0.0, 0))
        units[unit] = (area + areas[master], registers + bool(REGISTER.match(found.group(1))))
    if unknown or not units:
        sys.exit(f"unit_area: no area for {sorted(unknown) or 'any cell'} in {netlist}")
    return units


def report_areas(rules, report, areas, macros):
    own, subs, top = {}, {}, None
    unknown = set()
    module = None
    for line in open(report):
        found = re.match(r"=== (.+) ===", line)
        if found:
            module = None if found.group(1) == "design hierarchy" else found.group(1)
            if module:
                own[module], subs[module], top = [0.0, 0], {}, module
            continue
        if module is None:
            continue
        found = re.match(r"\s+(\d+)\s+-\s+(\S+)\s*$", line)
        if found and found.group(2) not in ("ports", "submodules"):
            subs[module][found.group(2)] = int(found.group(1))
            continue
        found = re.match(r"\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if not found:
            continue
        count, master = int(found.group(1)), found.group(2)
        if master in macros:
            continue
        registers = count if REGISTER.match(master) else 0
        master = rules.SCAN_TWIN.get(master, master)
        if master not in areas:
            unknown.add(master)
            continue
        own[module][0] += areas[master] * count
        own[module][1] += registers
    if unknown or not own:
        sys.exit(f"unit_area: no area for {sorted(unknown) or 'any cell'} in {report}")
    # the top is the last module of the report; each module counts once per instance below it
    units = {}

    def walk(name, times):
        if name not in own:
            sys.exit(f"unit_area: module {name} is used but not reported in {report}")
        unit = re.sub(r"(\$\d+|__[0-9a-f]+)+$", "", name)
        area, registers = units.get(unit, (0.0, 0))
        units[unit] = (area + own[name][0] * times, registers + own[name][1] * times)
        for sub, count in subs[name].items():
            walk(sub, times * count)

    walk(top, 1)
    return units


def areas_of(rules, path, areas, macros):
    if path.endswith(".rpt"):
        return report_areas(rules, path, areas, macros)
    return unit_areas(rules, path, areas, macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--before", help="netlist or report to compare with")
    parser.add_argument("netlist", help="flat netlist, or a per-module report ending in .rpt")
    args = parser.parse_args()
    rules = load_outline_rules()
    areas = rules.liberty_areas(args.liberty)
    macros = set(args.macros)
    after = areas_of(rules, args.netlist, areas, macros)
    before = areas_of(rules, args.before, areas, macros) if args.before else None
    names = sorted(set(after) | set(before or {}), key=lambda u: -after.get(u, (0.0, 0))[0])
    zero = (0.0, 0)
    if before is None:
        print(f"{'unit':24s} {'area um2':>12s} {'registers':>10s}")
        for unit in names:
            print(f"{unit:24s} {after[unit][0]:12.0f} {after[unit][1]:10d}")
        print(f"{'total':24s} {sum(a for a, _ in after.values()):12.0f} {sum(r for _, r in after.values()):10d}")
        return
    print(f"{'unit':24s} {'before um2':>12s} {'after um2':>12s} {'change':>10s} {'registers':>10s} {'after':>8s}")
    for unit in names:
        b, a = before.get(unit, zero), after.get(unit, zero)
        print(f"{unit:24s} {b[0]:12.0f} {a[0]:12.0f} {a[0] - b[0]:+10.0f} {b[1]:10d} {a[1]:8d}")
    b = (sum(x for x, _ in before.values()), sum(r for _, r in before.values()))
    a = (sum(x for x, _ in after.values()), sum(r for _, r in after.values()))
    print(f"{'total':24s} {b[0]:12.0f} {a[0]:12.0f} {a[0] - b[0]:+10.0f} {b[1]:10d} {a[1]:8d}")

if __name__ == "__main__":
    main()
