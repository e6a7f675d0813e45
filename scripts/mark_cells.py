#!/usr/bin/env python3
"""Marks groups of placed cells on a layout picture that covers exactly the die.

A group is the instances whose names match a pattern, or the registers clocked from nets whose names
match one. Each cell is drawn as a small square in its group's colour (white, cyan, yellow, orange in
the order given), and the colours are printed.

    python3 scripts/mark_cells.py --image IN.png --def FINAL.def \
        --clock-group 'SRAM capture registers' '^skew_\\d+_clk$' \
        --group 'point-stream output bank' '^u_out_queue\\.pts_tdata' -o OUT.png
"""
import argparse
import re
import subprocess
import sys

COLOURS = ["#ffffff", "#00ffff", "#ffff00", "#ff8000"]
DOT_PX = 3


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("mark_cells: the DEF has no COMPONENTS section")
    places = {}
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section.group(1),
                                 re.M):
        places[name.replace("\\", "")] = (int(x), int(y))
    return places


def clocked_by(text, pattern):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("mark_cells: the DEF has no NETS section")
    loads = set()
    for net in re.split(r"\n\s*- ", section.group(1)):
        name = net.split(None, 1)[0] if net.strip() else ""
        if not re.search(pattern, name.replace("\\", "")):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", net):
            if pin == "CLK":
                loads.add(instance.replace("\\", ""))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--image", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF whose DIEAREA the picture covers")
    parser.add_argument("--group", nargs=2, action="append", default=[], metavar=("LABEL", "PATTERN"))
    parser.add_argument("--clock-group", nargs=2, action="append", default=[], metavar=("LABEL", "NET_PATTERN"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    if not units or not area:
        sys.exit(f"mark_cells: no DIEAREA from the origin in {args.def_file}")
    die = [int(area.group(1)), int(area.group(2))]
    size = subprocess.run(["identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    scale = die[0] / width
    if abs(die[1] / scale - height) > 1.5:
        sys.exit(f"mark_cells: a {width} x {height} picture does not cover the die of {args.def_file}")
    places = components(text)

    groups = []
    for label, pattern in args.clock_group:
        groups.append((label, sorted(clocked_by(text, pattern))))
    for label, pattern in args.group:
        groups.append((label, sorted(name for name in places if re.search(pattern, name))))
    if not groups:
        sys.exit("mark_cells: no group given")

    draw = []
    for index, (label, names) in enumerate(groups):
        if not names:
            sys.exit(f"mark_cells: group '{label}' matches no placed cell")
        colour = COLOURS[index % len(COLOURS)]
        dots = []
        for name in names:
            if name not in places:
                sys.exit(f"mark_cells: {name} is not placed")
            x, y = places[name]
            cx, cy = x / scale, height - y / scale
            dots.append(f"rectangle {cx - DOT_PX:.1f},{cy - DOT_PX:.1f} {cx + DOT_PX:.1f},{cy + DOT_PX:.1f}")
        draw += ["-fill", colour, "-stroke", colour, "-draw", " ".join(dots)]
        print(f"{label}: {len(names)} cells in {colour}")
    subprocess.run(["convert", args.image, *draw, args.output], check=True)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
