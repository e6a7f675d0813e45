#!/usr/bin/env python3
"""Compare a revision's hand-off views with the base's: the LEF abstract's size, pins (names, directions,
uses, layers, shapes), pin order along each edge, obstructions, and the pin order file must be equal."""
import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_views: no MACRO in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        sys.exit(f"compare_views: no SIZE in {path}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1[ \t]*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(v) for v in words[1:5])))
        if not shapes:
            sys.exit(f"compare_views: pin {name} has no shapes in {path}")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, tuple(sorted(shapes)))
    obstructions = []
    found = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.S | re.M)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.append((layer, tuple(float(v) for v in words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, sorted(obstructions)


def pin_order(size, pins):
    width, height = size
    edges = {}
    for name, (_, use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        _, (x0, y0, x1, y1) = shapes[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        edges.setdefault(edge, []).append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(names)] for edge, names in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's views folder")
    parser.add_argument("--revision", required=True, help="the revision's views folder")
    args = parser.parse_args()

    base_size, base_pins, base_obs = read_lef(Path(args.base) / "pantin_cgp.lef")
    size, pins, obs = read_lef(Path(args.revision) / "pantin_cgp.lef")
    failures = []

    def report(label, same, detail=""):
        print(f"{label}: {'same' if same else 'FAIL'}{detail}")
        if not same:
            failures.append(label)

    report("size", base_size == size, f" ({size[0]} x {size[1]} um)")
    missing = sorted(set(base_pins) - set(pins))
    extra = sorted(set(pins) - set(base_pins))
    changed = sorted(name for name in set(base_pins) & set(pins) if base_pins[name] != pins[name])
    report("pin names", not missing and not extra, f" ({len(base_pins)} pins)")
    for name in missing[:3] + extra[:3]:
        print(f"    only in one: {name}")
    report("pin directions, layers and shapes", not changed)
    for name in changed[:3]:
        print(f"    {name}: base {base_pins[name]}, revision {pins[name]}")
    report("pin order", pin_order(base_size, base_pins) == pin_order(size, pins))
    report("obstructions", base_obs == obs, f" ({len(obs)} shapes)")
    base_order = (Path(args.base) / "pin_order.cfg").read_text()
    report("pin order file", base_order == (Path(args.revision) / "pin_order.cfg").read_text())
    if failures:
        print(f"compare_views: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("compare_views: PASS")


if __name__ == "__main__":
    main()
