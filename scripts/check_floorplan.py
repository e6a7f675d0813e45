#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys
from collections import defaultdict

MACROS = {
    "hist0": "N", "cal0": "N", "thr0": "FS", "thr1": "N",
    "cal1": "FS", "hist1": "FS", "outq": "FS",
}
SIDES = {"west": ("cam0_", "cam1_"), "east": ("pts_",)}
UTILIZATION_LIMIT = 55.0
# the netlist's limit with the growth that the base's layout showed, 7.0% (doc/specification.rst, Floorplan)
PLACED_LIMIT = 58.8
BALANCE = 0.10
PASS_CELLS = ("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef(paths):
    sizes, layers = {}, []
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        layers += re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING", text, re.M)
    return sizes, layers


def statements(text, section):
    found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    boxes = []
    for x, y, count, lines, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + int(count) * int(step_x) / scale, y + max(int(lines) * int(step_y), 3780) / scale))
    if not boxes:
        sys.exit(f"{path}: no rows")
    design["core"] = [min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes)]

    components = {}
    for item in statements(text, "COMPONENTS"):
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", found.group(3))
        components[found.group(1)] = {
            "master": found.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item or re.search(r"\+ USE (POWER|GROUND)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "supply": bool(special),
        }
    design["pins"] = pins

    placement, routing = [], defaultdict(list)
    for item in statements(text, "BLOCKAGES"):
        rects = [[int(v) / scale for v in rect]
                 for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)]
        layer = re.search(r"-\s+LAYER (\S+)", item)
        if layer:
            routing[layer.group(1)] += rects
        elif re.match(r"-\s+PLACEMENT", item):
            placement += rects
    design["placement_blockages"] = placement
    design["routing_blockages"] = routing

    nets, wired = {}, defaultdict(set)
    for item in statements(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1)
        connections = re.split(r"\+ (?:USE|ROUTED|FIXED|COVER|NOSHIELD|SOURCE|WEIGHT|PROPERTY)\b", item)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)", connections)
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            wired[layer].add(name)
    design["nets"] = nets
    design["wired"] = wired
    return design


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


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def covers(boxes, target):
    inside = [clip(box, target) for box in boxes]
    inside = [box for box in inside if box[0] < box[2] and box[1] < box[3]]
    area = (target[2] - target[0]) * (target[3] - target[1])
    return bool(inside) and union_area(inside) >= area - 1e-3


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def utilization(design, sizes, halo, keepout):
    core = design["core"]
    cell_area, blocked = 0.0, []
    for component in design["components"].values():
        master = component["master"]
        if master.startswith("RM_IHPSG13"):
            box = macro_box(component, sizes)
            blocked.append(clip((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), core))
        elif not re.match(r"sg13g2_(fill|decap)", master):
            width, height = sizes[master]
            cell_area += width * height
    blocked.append(clip(keepout, core))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)
    return cell_area, free, 100 * cell_area / free


def spare_flops(design, flops):
    """Flops named as spares whose every pin is on their group's tie net, but outputs on none."""
    pins_of = defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pins_of[inst][pin] = net
    spares = set()
    for name in flops:
        group = re.match(r"(spare_g\d+)_", name)
        if not group:
            continue
        pins = pins_of.get(name, {})
        tied = all(pins.get(pin) == group.group(1) + "_tie" for pin in ("D", "CLK", "RESET_B", "SCD", "SCE"))
        if tied and "Q" not in pins and "Q_N" not in pins:
            spares.add(name)
    return spares


def trace_chain(design, start, stop):
    """Follow scan_in to scan_out through scan inputs, the lockup latch and repair buffers."""
    loads = defaultdict(list)
    driver = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            loads[net].append((inst, pin))
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if pin in ("Q", "X", "Y"):
                driver[(inst, pin)] = net
    net_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net
    components = design["components"]

    chain = []
    net = net_of.get(("PIN", start))
    while net is not None:
        frontier, scan_loads, reaches_end = [net], [], False
        while frontier:
            current = frontier.pop()
            for inst, pin in loads[current]:
                if inst == "PIN":
                    reaches_end |= pin == stop
                    continue
                master = components[inst]["master"]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    scan_loads.append(inst)
                elif master.startswith("sg13g2_dllrq") and pin == "D":
                    scan_loads.append(inst)
                elif master.startswith(PASS_CELLS) and pin == "A":
                    following = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                    if following:
                        frontier.append(following)
        if len(scan_loads) > 1:
            return chain, f"branches into {len(scan_loads)} scan inputs after {len(chain)} cells"
        if not scan_loads:
            return chain, None if reaches_end else f"stops after {len(chain)} cells"
        inst = scan_loads[0]
        chain.append(inst)
        net = net_of.get((inst, "Q"))
        if len(chain) > len(components):
            return chain, "loops"
    return chain, f"stops after {len(chain)} cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan", help="DEF after scan replacement, for the utilization at the floorplan")
    parser.add_argument("--config", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, nargs="+")
    parser.add_argument("--no-chains", action="store_true", help="the DEF is from before scan stitching")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes, layers = read_lef([args.tech_lef] + args.cell_lef)
    halo = float(settings["MACRO_HALO"])
    keepout_size = float(settings["KEEPOUT_SIZE"])
    chains_wanted = int(settings["SCAN_CHAINS"])
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    design = read_def(args.placed)
    die = design["die"]
    keepout = (die[2] - keepout_size, die[3] - keepout_size, die[2], die[3])

    # utilization
    for label, path in (("floorplan", args.floorplan), ("placed", args.placed)):
        if not path:
            continue
        stage = design if path == args.placed else read_def(path)
        cells, free, share = utilization(stage, sizes, halo, keepout)
        limit = PLACED_LIMIT if label == "placed" else UTILIZATION_LIMIT
        check(share <= limit,
              f"utilization at {label}: {cells:.0f} um2 of cells over {free:.0f} um2 free is {share:.1f}% (limit {limit:g}%)")
        if label == "placed":
            continue
        width, height = die[2] - die[0], die[3] - die[1]
        print(f"      die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")
        check(abs(width / height - 1.3) <= 0.05, "outline about 1.3 wide to 1 tall")

    # keep-out
    check(covers(design["placement_blockages"], keepout), "keep-out has a placement blockage")
    for layer in layers:
        check(covers(design["routing_blockages"].get(layer, []), keepout),
              f"keep-out has a routing blockage on {layer}")
    intruders = []
    for name, component in design["components"].items():
        if component["x"] is None:
            continue
        if component["master"].startswith("RM_IHPSG13"):
            box = macro_box(component, sizes)
        else:
            width, height = sizes.get(component["master"], (0, 0))
            box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
            intruders.append(name)
    check(not intruders, f"no cell in the keep-out ({len(intruders)} found)")

    # macros
    core = design["core"]
    boxes = {}
    for instance, orientation in MACROS.items():
        found = [(name, component) for name, component in design["components"].items()
                 if component["master"].startswith("RM_IHPSG13") and re.search(rf"{instance}\W.*u_macro", name)]
        if len(found) != 1:
            check(False, f"one macro for {instance}, found {len(found)}")
            continue
        name, component = found[0]
        check(component["orient"] == orientation,
              f"{instance} orientation {component['orient']}, expected {orientation}")
        check(component["status"] == "FIXED", f"{instance} is fixed")
        box = macro_box(component, sizes)
        check(box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3
              and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3, f"{instance} lies inside the core")
        boxes[instance] = box
    overlaps = [(a, b) for a in boxes for b in boxes if a < b
                and boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check(not overlaps, f"macros overlap nothing {overlaps or ''}")

    # pins
    expected_side = {}
    side = None
    for line in open(args.pin_order):
        line = line.strip()
        header = re.match(r"\[(\w+) \w+ \w+\]", line)
        if header:
            side = header.group(1)
        elif line and not line.startswith("#"):
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", line)
            if bus:
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                for bit in range(low, high + 1):
                    expected_side[f"{bus.group(1)}[{bit}]"] = side
            else:
                expected_side[line] = side
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        plain = name.replace("\\", "")
        wanted = next((edge for edge, prefixes in SIDES.items() if plain.startswith(prefixes)), "south")
        if expected_side.get(plain) != wanted:
            misplaced.append(f"{plain} listed {expected_side.get(plain)}")
            continue
        if pin["x"] is None:
            misplaced.append(f"{plain} unplaced")
            continue
        actual = min((abs(pin["x"] - die[0]), "west"), (abs(die[2] - pin["x"]), "east"),
                     (abs(pin["y"] - die[1]), "south"), (abs(die[3] - pin["y"]), "north"))[1]
        if actual != wanted:
            misplaced.append(f"{plain} on {actual}")
    check(not misplaced, f"pins on their sides {misplaced[:5] if misplaced else ''}")

    # routing layers
    top = settings.get("MAX_ROUTING_LAYER")
    check(top == "Metal5", f"flow routes signals up to {top}")
    allowed = layers[:layers.index("Metal5") + 1] if "Metal5" in layers else []
    high_pins = [name for name, pin in design["pins"].items()
                 if not pin["supply"] and pin["layer"] not in allowed]
    check(not high_pins, f"signal pins on Metal5 or below {high_pins[:5] if high_pins else ''}")
    high_wires = sorted({net for layer, nets in design["wired"].items() if layer not in allowed
                         for net in nets if net not in ("VDD", "VSS")})
    check(not high_wires, f"no signal wire above Metal5 {high_wires[:5] if high_wires else ''}")

    # scan chains
    if args.no_chains:
        print("note  scan chains not checked: the DEF is from before stitching")
    else:
        flops = {name for name, component in design["components"].items()
                 if component["master"].startswith("sg13g2_sdf")}
        # a spare flop (eco/spares.tcl) stays off the chains: named spare_gNNN_*, with every input
        # pin, SCE and SCD among them, on its group's tie net spare_gNNN_tie and no output net
        spares = spare_flops(design, flops)
        if spares:
            print(f"      {len(spares)} spare flops with every input tied, off the chains")
        flops -= spares
        plain = [name for name, component in design["components"].items()
                 if re.match(r"sg13g2_df", component["master"])]
        check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
        lengths, seen = [], set()
        for index in range(chains_wanted):
            chain, problem = trace_chain(design, f"scan_in[{index}]", f"scan_out[{index}]")
            members = [name for name in chain if name in flops]
            check(problem is None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]"
                  + (f": {problem}" if problem else ""))
            if chain:
                check("stage1" not in chain[-1], f"chain {index} does not end on a synchronizer's first stage")
            if index == chains_wanted - 1:
                latches = [name for name in chain if design["components"][name]["master"].startswith("sg13g2_dllrq")]
                print(f"      chain {index} holds {len(latches)} lockup latch(es)")
            lengths.append(len(members))
            seen.update(members)
        print(f"      chain lengths {lengths}")
        check(seen == flops, f"every scan flop is on a chain ({len(flops - seen)} left out)")
        if lengths and max(lengths):
            spread = (max(lengths) - min(lengths)) / max(lengths)
            check(spread <= BALANCE, f"chains balanced within {100 * BALANCE:.0f}% ({100 * spread:.1f}%)")

    print(f"{len(failures)} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
