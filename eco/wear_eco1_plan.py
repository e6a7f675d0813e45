#!/usr/bin/env python3
import argparse
import csv
import re
import sys

OUTPUTS = {"Q", "Q_N", "Y", "X", "L_HI", "L_LO", "GCLK"}
FLOP = "sg13g2_sdfrbpq_1"
FAR_CLOCK_UM = 100.0
MAX_FANOUT = 8

# the changed registers, each beside the register of its own stage that places it
STAGES = ["macro_info", "capture_info", "interpolate_info", "slope_info", "divisor_info"] + \
         [f"g_divide[{i}].info" for i in range(1, 8)] + ["height_info", "product_info"]
CHAIN = [("u_matcher.result_layer", "u_matcher.result_marker"),
         ("u_triangulate.request_layer", "u_triangulate.request_info[53]")]
for index, stage in enumerate(STAGES):
    CHAIN.append((f"u_triangulate.layer_pipe[{index}]", f"u_triangulate.{stage}[53]"))
CHAIN.append(("u_triangulate.point_layer", "u_triangulate.point_marker"))


def fail(message):
    sys.exit(f"wear_eco1_plan: {message}")


def read_netlist(path):
    text = open(path).read()
    cells, driver, loads = {}, {}, {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        kind, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return cells, driver, loads


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000, int(match.group(4)) / 1000)
    return places


def registers(path):
    names = set()
    for match in re.finditer(r"^\s*sg13g2_\w*df\w*\s+\\?(\S+?)\$_", open(path).read(), re.M):
        names.add(match.group(1))
    return names


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--used", required=True)
    arguments = parser.parse_args()

    # the change's registers are those that its synthesis adds
    added = sorted(registers(arguments.after) - registers(arguments.before))
    removed = sorted(registers(arguments.before) - registers(arguments.after))
    planned = sorted(name for name, _ in CHAIN)
    if removed or added != planned:
        fail(f"synthesis adds {added} and removes {removed}, the plan adds {planned}")

    cells, driver, loads = read_netlist(arguments.netlist)
    places = read_places(arguments.def_path)
    spares = list(csv.DictReader(open(arguments.spares)))
    for spare in spares:
        name = spare["instance"]
        if name not in places:
            fail(f"spare {name} is not in the final layout")
        spare["place"] = (float(spare["x_um"]), float(spare["y_um"]))
    taken = set()

    def register(name):
        for cell, (kind, pins) in cells.items():
            if cell.startswith(name + "$_") and "D" in pins:
                return cell, pins
        fail(f"no register {name} in the final netlist")

    def nearest(kind, place):
        options = [s for s in spares if s["cell"] == kind and s["instance"] not in taken and s["instance"] in cells]
        if not options:
            fail(f"no spare {kind} is left")
        best = min(options, key=lambda s: (distance(s["place"], place), s["instance"]))
        taken.add(best["instance"])
        return best

    # the net that holds a register: the AND term of the a21o before it that takes its own Q
    def hold_net(name):
        cell, pins = register(name)
        source, _ = driver[pins["D"]]
        kind, gate = cells[source]
        # the hold is an and-or of the register's own Q (an a21o, or an a22oi and an inverter
        # after the repair rebuilds it), and the and-input pins are interchangeable
        if kind == "sg13g2_inv_1" and gate["A"] in driver:
            source, _ = driver[gate["A"]]
            kind, gate = cells[source]
            pairs = [("A1", "A2"), ("B1", "B2")] if kind == "sg13g2_a22oi_1" else []
        else:
            pairs = [("A1", "A2")] if kind == "sg13g2_a21o_1" else []
        for first, second in pairs:
            if gate[first] == pins["Q"]:
                return gate[second]
            if gate[second] == pins["Q"]:
                return gate[first]
        fail(f"{name} is not held by an and-or of its own Q ({kind} {source})")

    # the clock gate behind a leaf net
    def clock_root(net):
        seen = 0
        while net in driver and seen < 20:
            source, _ = driver[net]
            kind, pins = cells[source]
            if "lgcp" in kind or "dlgcp" in kind:
                return source
            net = pins.get("A") or pins.get("CLK")
            seen += 1
        return net

    leaf_root = {}
    same_root = {}
    for cell, (kind, pins) in cells.items():
        if kind.startswith("sg13g2_sdfrbpq") and not cell.startswith("spare_"):
            root = leaf_root.setdefault(pins["CLK"], clock_root(pins["CLK"]))
            same_root.setdefault(root, []).append(cell)

    edits = []
    used = []

    gained = {}

    def connect(instance, pin, net):
        edits.append(f"eco_connect {{{instance}}} {pin} {{{net}}}")
        if pin not in OUTPUTS:
            gained[net] = gained.get(net, 0) + 1

    def use(spare, role, joins):
        used.append({"instance": spare["instance"], "cell": spare["cell"], "role": role, "joins": joins,
                     "x_um": spare["place"][0], "y_um": spare["place"][1],
                     "distance_um": round(distance(spare["place"], places[joins]), 1)})

    # new registers, nearest spare flop to the register of the same stage, in the order of the pipeline
    flops = []
    added_loads = {}
    for name, anchor in CHAIN:
        anchor_cell, anchor_pins = register(anchor)
        spare = nearest(FLOP, places[anchor_cell])
        root = leaf_root[anchor_pins["CLK"]]
        neighbours = sorted(same_root[root], key=lambda c: (distance(places[c], spare["place"]), c))
        nets = {}
        for pin in ("CLK", "RESET_B", "SCE"):
            for neighbour in neighbours:
                net = cells[neighbour][1][pin]
                if len(loads.get(net, [])) + added_loads.get(net, 0) < MAX_FANOUT:
                    nets[pin] = (net, neighbour)
                    added_loads[net] = added_loads.get(net, 0) + 1
                    break
        flops.append({"name": name, "spare": spare, "anchor": anchor_cell, "nets": nets})
        use(spare, name, anchor_cell)
    for flop in flops:
        flop["q"] = "eco1_" + re.sub(r"[^a-z0-9]+", "_", flop["name"].split(".", 1)[1]).strip("_")
        edits.append(f"eco_net {{{flop['q']}}}")
        connect(flop["spare"]["instance"], "Q", flop["q"])
        connect(flop["spare"]["instance"], "RESET_B", flop["nets"]["RESET_B"][0])
        connect(flop["spare"]["instance"], "SCE", flop["nets"]["SCE"][0])
        clock, neighbour = flop["nets"]["CLK"]
        gap = distance(places[neighbour], flop["spare"]["place"])
        if gap > FAR_CLOCK_UM:
            buffer = nearest("sg13g2_buf_4", places[neighbour])
            use(buffer, f"clock of {flop['name']}", neighbour)
            connect(buffer["instance"], "A", clock)
            clock = flop["q"] + "_clock"
            edits.append(f"eco_net {{{clock}}}")
            connect(buffer["instance"], "X", clock)
        connect(flop["spare"]["instance"], "CLK", clock)
        flop["gap"] = gap

    # result_layer: written with the result's track, to 1 unless the state is CONTACT_CHAIN (010)
    state = [register(f"u_matcher.state[{i}]") for i in range(3)]
    centre = (sum(places[c][0] for c, _ in state) / 3, sum(places[c][1] for c, _ in state) / 3)
    track_cell, _ = register("u_matcher.result_track[0]")
    nor = nearest("sg13g2_nor2_1", centre)
    nand = nearest("sg13g2_nand2_1", centre)
    select = nearest("sg13g2_mux2_1", places[track_cell])
    use(nor, "state[2] nor state[0]", state[2][0])
    use(nand, "state != CONTACT_CHAIN", state[1][0])
    use(select, "result_layer hold", track_cell)
    for net in ("eco1_state_2_nor_0", "eco1_not_contact_chain", "eco1_result_layer_next"):
        edits.append(f"eco_net {{{net}}}")
    connect(nor["instance"], "A", state[2][1]["Q"])
    connect(nor["instance"], "B", state[0][1]["Q"])
    connect(nor["instance"], "Y", "eco1_state_2_nor_0")
    connect(nand["instance"], "A", "eco1_state_2_nor_0")
    connect(nand["instance"], "B", state[1][1]["Q"])
    connect(nand["instance"], "Y", "eco1_not_contact_chain")
    connect(select["instance"], "A0", "eco1_not_contact_chain")
    connect(select["instance"], "A1", flops[0]["q"])
    connect(select["instance"], "S", hold_net("u_matcher.result_track[0]"))
    connect(select["instance"], "X", "eco1_result_layer_next")
    connect(flops[0]["spare"]["instance"], "D", "eco1_result_layer_next")

    # request stage: taken on accept, as the rest of the request
    request_cell, _ = register("u_triangulate.request_info[53]")
    accept = nearest("sg13g2_mux2_1", flops[1]["spare"]["place"])
    use(accept, "request_layer hold", request_cell)
    edits.append("eco_net {eco1_request_layer_next}")
    connect(accept["instance"], "A0", flops[0]["q"])
    connect(accept["instance"], "A1", flops[1]["q"])
    connect(accept["instance"], "S", hold_net("u_triangulate.request_info[53]"))
    connect(accept["instance"], "X", "eco1_request_layer_next")
    connect(flops[1]["spare"]["instance"], "D", "eco1_request_layer_next")

    # the rest of the pipeline shifts on every edge of its gated clock
    for previous, flop in zip(flops[1:], flops[2:]):
        connect(flop["spare"]["instance"], "D", previous["q"])

    # compare: worn only on the contact layer (the multiplexer's A1 stays on its group's tie-low)
    worn_cell, worn_pins = register("u_rotate.partial_worn")
    compare = nearest("sg13g2_mux2_1", places[worn_cell])
    use(compare, "worn on the contact layer", worn_cell)
    group = re.match(r"(spare_g\d+)_", compare["instance"]).group(1)
    tie_cell = next(s for s in spares if s["instance"] == group + "_tielo_0")
    taken.add(tie_cell["instance"])
    use(tie_cell, "constant 0 of the compare's A1", worn_cell)
    edits.append("eco_net {eco1_partial_worn_next}")
    connect(compare["instance"], "A0", worn_pins["D"])
    connect(compare["instance"], "S", flops[-1]["q"])
    connect(compare["instance"], "X", "eco1_partial_worn_next")
    connect(worn_cell, "D", "eco1_partial_worn_next")

    # scan: the new flops join the chain of the request stage's register, after it, in pipeline order
    after_cell, after_pins = register("u_triangulate.request_info[53]")
    successors = [(c, p) for c, p in loads.get(after_pins["Q"], []) if p == "SCD"]
    if len(successors) != 1:
        fail(f"{after_cell} feeds {len(successors)} scan inputs")
    successor, _ = successors[0]
    connect(flops[0]["spare"]["instance"], "SCD", after_pins["Q"])
    for previous, flop in zip(flops, flops[1:]):
        connect(flop["spare"]["instance"], "SCD", previous["q"])
    connect(successor, "SCD", flops[-1]["q"])

    # chain lengths from the scan inputs, with the new flops counted. Each SCD is traced back through
    # buffers, inverters, delay cells and lockup latches to the flop or port that feeds it.
    follower = {}
    for cell, (kind, pins) in cells.items():
        if "SCD" not in pins or cell.startswith("spare_"):
            continue
        net = pins["SCD"]
        while net in driver and cells[driver[net][0]][0].startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv",
                                                                     "sg13g2_dllrq")):
            pins_before = cells[driver[net][0]][1]
            net = pins_before["A"] if "A" in pins_before else pins_before["D"]
        source = driver[net][0] if net in driver else net
        follower[source] = cell
    chain_of = None
    lengths = {}
    for index in range(64):
        port = f"scan_in[{index}]"
        if port not in follower:
            break
        cell, count = follower[port], 0
        while cell is not None:
            count += 1
            if cell == after_cell:
                chain_of = index
            cell = follower.get(cell)
        lengths[index] = count
    if chain_of is None:
        fail(f"{after_cell} is on no chain traced from the scan inputs")
    new_lengths = dict(lengths)
    new_lengths[chain_of] += len(flops)

    # no net that gains a pin may pass the library's fanout limit
    for net, count in sorted(gained.items()):
        if len(loads.get(net, [])) + count > MAX_FANOUT:
            fail(f"net {net} would drive {len(loads.get(net, [])) + count} pins, more than {MAX_FANOUT}")

    with open(arguments.tcl, "w") as handle:
        handle.write("# written by eco/wear_eco1_plan.py from the wear revision's final netlist and spare list\n")
        handle.write("\n".join(edits) + "\n")
        for index, length in sorted(new_lengths.items()):
            handle.write(f"utl::info FLW 911 \"scan chain {index}: {length} flops\"\n")
    with open(arguments.used, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "cell", "role", "joins", "x_um", "y_um", "distance_um"])
        writer.writeheader()
        writer.writerows(used)
    for row in used:
        print(f"{row['instance']:32s} {row['cell']:22s} {row['distance_um']:7.1f} um  {row['role']}")
    far = [f for f in flops if f["gap"] > FAR_CLOCK_UM]
    print(f"{len(flops)} flops, {len(used)} spares; {len(far)} clocked through a buffer; "
          f"chain {chain_of}: {lengths[chain_of]} to {new_lengths[chain_of]} flops")


if __name__ == "__main__":
    main()
