#!/usr/bin/env python3
"""Holds the spare list of a finished layout to the spare cells that eco/spares.tcl inserted.

The list (spares.csv, written by `make views` from the final database) must name exactly the spare cells
of the DEF written after insertion, with the same master, place, orientation and FIRM status. Every
group must hold the cells of one SPARE_GROUP_<kind> and one SPARE_TIE cell. In the final DEF each spare's inputs must be
on its group's tie net and its outputs on no net, and no spare may overlap a macro's halo or the
keep-out. The report gives the farthest point of the standard-cell rows from the nearest group, and for each
region that SPARE_GRIDS names, how far its registers lie from the nearest spare of each kind.

    python3 scripts/check_spares.py --list build/views/wear/spares.csv --inserted build/wear/global_place.def \
        --def build/views/wear/pantin_cgp.def --config eco/wear_config.mk --cell-lef CELLS.lef
"""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

failures = []
REACH = 150.0


def check(ok, text):
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def make_variable(path, name):
    """A variable of a make file, with continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    match = re.search(rf"^(?:export\s+)?{name}\s*[:?]?=\s*(.*)$", text, re.M)
    if not match:
        sys.exit(f"check_spares: {name} is not set in {path}")
    return match.group(1).split()


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"check_spares: no COMPONENTS in {path}")
    for item in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            match = re.match(r"\s*- (\S+)(.*)", item, re.S)
            if not match:
                continue
            connections = re.split(r"\+ (?:USE|ROUTED|FIXED|COVER|NOSHIELD|SOURCE|WEIGHT|PROPERTY)\b", match.group(2))[0]
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)
    rows = [(int(x) / scale, int(y) / scale, int(n), int(step) / scale) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    blockages = [[int(v) / scale for v in box] for box in
                 re.findall(r"- PLACEMENT (?:\+ COMPONENT \S+ )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    keepout = [[int(v) / scale for v in box] for box in
               re.findall(r"- LAYER Metal1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return {"components": components, "nets": nets, "rows": rows, "blockages": blockages, "keepout": keepout}


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        for name, w, h in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(w), float(h))
    return sizes


def pin_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            for pin, direction in re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S | re.M):
                directions[macro][pin] = direction
    return directions


def read_slacks(path):
    """The worst setup slack through each register, as endpoint or startpoint, from sign-off's table."""
    worst = defaultdict(lambda: float("inf"))
    rows = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[:3] != ["slack", "max", "setup"]:
            continue
        if len(fields) < 7:
            sys.exit(f"check_spares: a slack row of {len(fields)} fields in {path}")
        rows += 1
        slack = float(fields[4])
        for pin in fields[5:7]:
            register = pin.rsplit("/", 1)[0]
            worst[register] = min(worst[register], slack)
    if not rows:
        sys.exit(f"check_spares: no setup slack in {path}")
    return worst


def spare_delays(platform):
    """Added delay against distance for each kind, from scripts/spare_pitch.py's model at the slow corner."""
    import importlib.util
    spec = importlib.util.spec_from_file_location("spare_pitch", __file__.replace("check_spares.py", "spare_pitch.py"))
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    lib = open(platform + "/lib/" + model.CORNERS["slow"]).read()
    r_um, c_um = model.wire_rc(platform)
    receiver = model.pin_cap(lib, "sg13g2_nand2_1", "A")
    source = ("sg13g2_a22oi_1", "Y", "A1")
    base = model.delay(lib, *source, 0.2, 0.008)
    arcs = {"sg13g2_nand2_1": ("Y", "A"), "sg13g2_xor2_1": ("X", "A"), "sg13g2_mux2_1": ("X", "S")}
    table = {}
    for cell, (output, related) in arcs.items():
        table[cell] = [(d, model.delay(lib, *source, 0.2, 0.008 + c_um * d) - base
                        + model.delay(lib, cell, output, related, 0.2, c_um * d + receiver)
                        + 2 * (0.5 * r_um * d * c_um * d + r_um * d * receiver)) for d in range(0, 401, 5)]
    return table


def served(pattern, final, slacks, by_master, delays):
    """For each kind, the least setup slack left over the region's registers after a change through the
    nearest spare of that kind, its delay grown by 5% for on-chip variation."""
    parts = []
    for master, table in delays.items():
        least = None
        for name, c in final["components"].items():
            plain = name.replace("\\", "")
            if not c["master"].startswith("sg13g2_sdf") or not re.match(pattern, plain) or plain not in slacks:
                continue
            d = min(abs(c["x"] - cx) + abs(c["y"] - cy) for cx, cy in by_master[master])
            added = next(v for dist, v in table if dist >= d) if d <= table[-1][0] else float("inf")
            left = slacks[plain] - 1.05 * added
            if least is None or left < least[0]:
                least = (left, plain, slacks[plain], d)
        if least:
            parts.append(f"{master[7:]} {least[0]:+.3f} ns ({least[1]}: {least[2]:+.3f} ns, {least[3]:.0f} um)")
    print(f"        slack left after a change through the nearest spare: " + "; ".join(parts))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True)
    parser.add_argument("--inserted", required=True, help="DEF written after the spares were inserted")
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="make file with SPARE_GROUP and SPARE_TIE")
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF with the floorplan's blockages and keep-out")
    parser.add_argument("--halo", type=float, default=20.0)
    parser.add_argument("--slack", help="sign-off's timing table (sta.tsv) of the slow corner: reports what a "
                        "change through the nearest spare of each kind leaves of each register's setup slack")
    parser.add_argument("--platform", help="platform folder, for the delays that --slack uses")
    parser.add_argument("--also", nargs="*", default=[], help="patterns of other registers to report as the regions")
    parser.add_argument("--used", help="list of the spares that a metal-only change used (instance, cell)")
    parser.add_argument("--at-most", nargs="*", default=[], metavar="KIND=COUNT",
                        help="the plan's number of groups of each kind, which the layout must not pass")
    args = parser.parse_args()

    tie = make_variable(args.config, "SPARE_TIE")[0]
    text = open(args.config).read().replace("\\\n", " ")
    kinds = {}
    for kind in re.findall(r"^(?:export\s+)?SPARE_GROUP_(\w+)\s*=", text, re.M):
        spec = make_variable(args.config, "SPARE_GROUP_" + kind)
        while any(item.startswith("$(") for item in spec):
            spec = [part for item in spec for part in
                    (make_variable(args.config, item[2:-1]) if item.startswith("$(") else [item])]
        counts = Counter()
        for i in range(0, len(spec), 2):
            counts[spec[i]] += int(spec[i + 1])
        counts[tie] += 1
        kinds[kind] = counts
    if not kinds:
        sys.exit(f"check_spares: no SPARE_GROUP_<kind> in {args.config}")

    with open(args.list) as stream:
        listed = {row["instance"]: row for row in csv.DictReader(stream)}
    check(len(listed) > 0, f"the spare list names {len(listed)} cells")

    inserted_def = read_def(args.inserted)
    inserted = {name: c for name, c in inserted_def["components"].items() if re.match(r"spare_g\d+_", name)}
    used = {}
    if args.used:
        with open(args.used) as stream:
            used = {row["instance"]: row for row in csv.DictReader(stream)}
        check(set(used) <= set(inserted) and not set(used) & set(listed),
              f"the {len(used)} used spares were inserted and are off the list")
    expected = set(inserted) - set(used)
    check(set(listed) == expected,
          f"the list names the {len(expected)} inserted spare cells that are left ({len(set(listed) ^ expected)} differ)")
    moved = [name for name in set(listed) & set(inserted)
             if listed[name]["cell"] != inserted[name]["master"]
             or abs(float(listed[name]["x_um"]) - inserted[name]["x"]) > 1e-3
             or abs(float(listed[name]["y_um"]) - inserted[name]["y"]) > 1e-3
             or listed[name]["orient"] not in (inserted[name]["orient"], {"N": "R0", "FS": "MX"}.get(inserted[name]["orient"]))]
    check(not moved, f"every spare keeps its master, place and orientation {sorted(moved)[:5] if moved else ''}")
    loose = [name for name, row in listed.items() if row["status"].upper() != "FIRM"]
    check(not loose, f"every spare is FIRM {sorted(loose)[:5] if loose else ''}")

    groups = defaultdict(Counter)
    for name, row in list(listed.items()) + list(used.items()):
        groups[re.match(r"(spare_g\d+)_", name).group(1)][row["cell"]] += 1
    odd = [g for g, cells in groups.items() if cells not in kinds.values()]
    census = Counter(next(k for k, v in kinds.items() if v == cells) for g, cells in groups.items() if g not in odd)
    check(not odd, f"each of {len(groups)} groups holds the cells of one kind ({dict(census)})"
          + (f" {odd[:5]}" if odd else ""))
    for bound in args.at_most:
        kind, count = bound.split("=")
        check(census[kind] <= int(count), f"{census[kind]} {kind} groups, at most {count} by the plan")

    final = read_def(args.final)
    sizes = cell_sizes(args.cell_lef)
    directions = pin_directions(args.cell_lef)
    pins_of = defaultdict(dict)
    for net, terminals in final["nets"].items():
        for inst, pin in terminals:
            pins_of[inst][pin] = net
    wrong = []
    for name in listed:
        component = final["components"].get(name)
        if component is None or component["status"] not in ("PLACED", "FIXED"):
            wrong.append(f"{name} missing or unplaced")
            continue
        group = re.match(r"(spare_g\d+)_", name).group(1)
        for pin, direction in directions[component["master"]].items():
            net = pins_of[name].get(pin)
            if direction == "INPUT" and net != group + "_tie":
                wrong.append(f"{name}/{pin} on {net}")
            if direction == "OUTPUT" and component["master"] != tie and net is not None:
                wrong.append(f"{name}/{pin} drives {net}")
            if direction == "OUTPUT" and component["master"] == tie and net != group + "_tie":
                wrong.append(f"{name}/{pin} on {net}")
    check(not wrong, f"inputs on the group's tie net, outputs open {wrong[:5] if wrong else ''}")
    tie_nets = {group + "_tie" for group in groups}
    foreign = [f"{net}: {inst}/{pin}" for net in tie_nets for inst, pin in final["nets"].get(net, [])
               if not re.match(r"spare_g\d+_", inst)]
    check(not foreign, f"the tie nets reach no other cell {foreign[:5] if foreign else ''}")

    # halos and the keep-out
    obstacles = []
    for component in final["components"].values():
        if component["master"] in sizes and component["master"].startswith("RM_") and component["x"] is not None:
            w, h = sizes[component["master"]]
            if component["orient"] in ("E", "W", "FE", "FW"):
                w, h = h, w
            obstacles.append([component["x"] - args.halo, component["y"] - args.halo,
                              component["x"] + w + args.halo, component["y"] + h + args.halo])
    plan = read_def(args.floorplan)
    obstacles += plan["keepout"] + plan["blockages"]
    check(bool(plan["keepout"]), f"the floorplan gives the keep-out ({len(plan['keepout'])} boxes)")
    boxes = {}
    for name in listed:
        component = final["components"].get(name)
        if component is None or component["master"] not in sizes:
            continue
        w, h = sizes[component["master"]]
        boxes[name] = [component["x"], component["y"], component["x"] + w, component["y"] + h]
    inside = [name for name, b in boxes.items() for o in obstacles
              if b[0] < o[2] and o[0] < b[2] and b[1] < o[3] and o[1] < b[3]]
    check(not inside, f"no spare in a macro halo or the keep-out {sorted(set(inside))[:5] if inside else ''}")

    # farthest point of the rows from the nearest group, on a 10 um grid, outside halos and the keep-out
    centres = []
    for group in groups:
        members = [boxes[n] for n in boxes if n.startswith(group + "_")]
        centres.append(((min(b[0] for b in members) + max(b[2] for b in members)) / 2,
                        (min(b[1] for b in members) + max(b[3] for b in members)) / 2))
    farthest, where, distances = 0.0, None, []
    for x0, y, count, step in final["rows"]:
        if int((y - final["rows"][0][1]) / 3.78 + 0.5) % 3:
            continue
        x = x0
        while x <= x0 + count * step:
            if not any(o[0] <= x <= o[2] and o[1] <= y <= o[3] for o in obstacles):
                d = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                distances.append(d)
                if d > farthest:
                    farthest, where = d, (x, y)
            x += 10.0
    distances.sort()

    # for each region of the wear path that SPARE_GRIDS names, the distance from each of its registers in
    # the final DEF to the nearest spare of each kind that a change takes
    grids = re.search(r"^export SPARE_GRIDS\s*=\s*(.*)$", text, re.M)
    if not grids:
        sys.exit("check_spares: SPARE_GRIDS is not set")
    grid_text = re.sub(r"\$\((\w+)\)", lambda m: " ".join(make_variable(args.config, m.group(1))), grids.group(1))
    by_master = defaultdict(list)
    for name, b in boxes.items():
        by_master[listed[name]["cell"]].append(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2))
    shown = ("sg13g2_nand2_1", "sg13g2_xor2_1", "sg13g2_mux2_1", "sg13g2_sdfrbpq_1")
    seen_patterns = set()
    slacks = read_slacks(args.slack) if args.slack else None
    delays = spare_delays(args.platform) if args.slack else None
    listed_patterns = [re.findall(r"\{([^{}]*)\}", body) for _, _, _, body in
                       re.findall(r"(\w+)\s+(\d+)\s+(\w+)\s+\{((?:[^{}]|\{[^{}]*\})*)\}", grid_text)]
    for patterns in listed_patterns + [args.also]:
        for pattern in patterns:
            if pattern in seen_patterns:
                continue
            seen_patterns.add(pattern)
            points = [(c["x"], c["y"]) for n, c in final["components"].items()
                      if c["master"].startswith("sg13g2_sdf") and re.match(pattern, n.replace("\\", ""))]
            if len(points) < 10:
                check(False, f"the pattern {pattern} finds {len(points)} registers")
                continue
            parts = []
            for master in shown:
                if not by_master[master]:
                    continue
                near = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in by_master[master]) for x, y in points)
                parts.append(f"{master[7:]} {near[int(0.95 * (len(near) - 1))]:.0f}/{near[-1]:.0f}")
            print(f"      {pattern[:48]}: {len(points)} registers; to the nearest spare, 95%/all within (um): "
                  + ", ".join(parts))
            counts = {master[7:]: sorted(sum(1 for cx, cy in by_master[master] if abs(x - cx) + abs(y - cy) <= REACH)
                                         for x, y in points) for master in shown if by_master[master]}
            print(f"        spares within {REACH:.0f} um of a register, at least, for 95%/all of them: "
                  + ", ".join(f"{kind} {c[int(0.05 * (len(c) - 1))]}/{c[0]}" for kind, c in counts.items()))
            if slacks is not None:
                served(pattern, final, slacks, by_master, delays)
    if distances:
        print(f"      {len(groups)} groups, {len(listed)} cells; farthest row point from a group: {farthest:.0f} um "
              f"at ({where[0]:.0f}, {where[1]:.0f}); 95% of row points within {distances[int(0.95 * (len(distances) - 1))]:.0f} um")
    check(bool(distances), "row points sampled for the distance to the nearest group")

    print(f"{len(failures)} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
