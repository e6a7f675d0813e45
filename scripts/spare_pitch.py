#!/usr/bin/env python3
"""Delay that a metal-only change through a spare cell adds, against the distance to the spare group.

Writes the tables of the specification's section Spare cells. A change point at Manhattan distance d
from a group gets two new nets of length d: the source drives one to the spare cell, and the spare
cell drives the other back to the sink. The added delay is the source's delay increase for the
extra wire, the spare cell's own delay into the second net and a pin, and both nets' wire delay
(Elmore, from the flow's signal wire RC). A spare flop's clock pin joins the nearest clock leaf net;
the table gives the delay increase of the leaf buffer for that wire and pin, which moves every sink
of the leaf, and the wire delay to the spare flop. Delays are NLDM table lookups, bilinear, with
linear extrapolation beyond a table's last point, as static timing does; the larger of rise and
fall counts. The leakage of a group is the library's cell leakage (its mean over states) and the
largest of its state values, summed over the group given by --group (master and count).

    python3 scripts/spare_pitch.py --platform $FLOW_HOME/platforms/ihp-sg13g2
"""
import argparse
import re
import sys

CORNERS = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
LEAKAGE_CORNERS = {"typ": "sg13g2_stdcell_typ_1p20V_25C.lib", "slow": "sg13g2_stdcell_slow_1p08V_125C.lib"}


def fail(message):
    sys.exit("spare_pitch: " + message)


def block_at(text, start):
    """The text of the brace block that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:i]
    fail("unbalanced braces")


def cell_text(lib, cell):
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), lib)
    if not match:
        fail("cell %s is not in the library" % cell)
    return block_at(lib, match.end())


def pin_text(cell, pin):
    match = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), cell)
    if not match:
        fail("pin %s is not in the cell" % pin)
    return block_at(cell, match.end())


def pin_cap(lib, cell, pin):
    match = re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_text(cell_text(lib, cell), pin))
    if not match:
        fail("%s/%s has no capacitance" % (cell, pin))
    return float(match.group(1))


def numbers(text):
    return [float(v) for v in re.findall(r"-?[0-9.]+(?:[eE][+-]?[0-9]+)?", text)]


def table(arc, name):
    match = re.search(r"\b%s\s*\([^)]*\)" % name, arc)
    if not match:
        fail("no %s table" % name)
    body = block_at(arc, match.end())
    index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(([^)]*)\)", body).group(1))
    values = numbers(re.search(r"values\s*\((.*)\)", body, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        fail("%s table of %d values for %d x %d" % (name, len(values), len(index_1), len(index_2)))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def segment(axis, x):
    for i in range(len(axis) - 1):
        if x <= axis[i + 1] or i == len(axis) - 2:
            return i, (x - axis[i]) / (axis[i + 1] - axis[i])
    fail("an axis of one point")


def lookup(tab, slew, load):
    index_1, index_2, rows = tab
    i, u = segment(index_1, slew)
    j, v = segment(index_2, load)
    low = rows[i][j] + v * (rows[i][j + 1] - rows[i][j])
    high = rows[i + 1][j] + v * (rows[i + 1][j + 1] - rows[i + 1][j])
    return low + u * (high - low)


def arc_text(lib, cell, output, related):
    pin = pin_text(cell_text(lib, cell), output)
    for match in re.finditer(r"\btiming\s*\(\s*\)", pin):
        arc = block_at(pin, match.end())
        if re.search(r"related_pin\s*:\s*\"%s\"" % re.escape(related), arc):
            return arc
    fail("%s has no arc %s to %s" % (cell, related, output))


def delay(lib, cell, output, related, slew, load):
    arc = arc_text(lib, cell, output, related)
    return max(lookup(table(arc, "cell_rise"), slew, load), lookup(table(arc, "cell_fall"), slew, load))


def wire_rc(platform):
    with open(platform + "/setRC.tcl") as stream:
        text = stream.read()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        fail("no signal wire RC in setRC.tcl")
    return float(match.group(1)), float(match.group(2))  # kohm/um, pF/um


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--distances", type=float, nargs="+", default=[25, 50, 75, 100, 150, 200])
    parser.add_argument("--slew", type=float, default=0.2, help="input slew at the slow corner, ns")
    parser.add_argument("--fast-slew", type=float, default=0.08, help="input slew at the fast corner, ns")
    parser.add_argument("--group", nargs="+", default=[], help="the group: master count ...")
    parser.add_argument("--groups", type=int, default=0, help="number of groups, for the leakage total")
    parser.add_argument("--source-load", type=float, default=0.008, help="source's own load, pF")
    args = parser.parse_args()
    r_um, c_um = wire_rc(args.platform)
    print("signal wire: %.3f ohm/um, %.4f fF/um (setRC.tcl)" % (r_um * 1e3, c_um * 1e3))
    spares = [("sg13g2_nand2_1", "Y", "A"), ("sg13g2_nor2_1", "Y", "A"), ("sg13g2_inv_1", "Y", "A"),
              ("sg13g2_xor2_1", "X", "A"), ("sg13g2_xnor2_1", "Y", "A"), ("sg13g2_mux2_1", "X", "S"),
              ("sg13g2_a21oi_1", "Y", "A1"), ("sg13g2_o21ai_1", "Y", "A1"), ("sg13g2_buf_4", "X", "A")]
    source = ("sg13g2_a22oi_1", "Y", "A1")
    for corner, name in CORNERS.items():
        with open(args.platform + "/lib/" + name) as stream:
            lib = stream.read()
        slew = args.slew if corner == "slow" else args.fast_slew
        receiver = pin_cap(lib, "sg13g2_nand2_1", "A")
        base = delay(lib, *source, slew, args.source_load)
        print("\n%s corner, input slew %.2f ns; added delay (ns) of a spare at distance d (um), "
              "source %s with %.0f fF" % (corner, slew, source[0], args.source_load * 1e3))
        print("%-16s" % "spare" + "".join("%8.0f" % d for d in args.distances))
        for cell, output, related in spares:
            row = []
            for d in args.distances:
                wire_c = c_um * d
                elmore = 0.5 * r_um * d * wire_c + r_um * d * receiver  # kohm * pF = ns
                added = (delay(lib, *source, slew, args.source_load + wire_c) - base
                         + delay(lib, cell, output, related, slew, wire_c + receiver) + 2 * elmore)
                row.append(added)
            print("%-16s" % cell + "".join("%8.3f" % v for v in row))
        # a gate whose output a buf_4 beside it drives back, and an inverted select into 16 mux2 S pins
        # spread over 80 um of wire
        buffer_pin = pin_cap(lib, "sg13g2_buf_4", "A")
        select_pin = pin_cap(lib, "sg13g2_mux2_1", "S")
        for label, cell, output, related in (("nand2_1 + buf_4", "sg13g2_nand2_1", "Y", "A"),
                                             ("xor2_1 + buf_4", "sg13g2_xor2_1", "X", "A")):
            row = []
            for d in args.distances:
                wire_c = c_um * d
                gate = delay(lib, cell, output, related, slew, 5 * c_um + buffer_pin)
                buffered = delay(lib, "sg13g2_buf_4", "X", "A", slew, wire_c + receiver)
                added = (delay(lib, *source, slew, args.source_load + wire_c) - base + gate + buffered
                         + 2 * (0.5 * r_um * d * wire_c + r_um * d * receiver))
                row.append(added)
            print("%-16s" % label + "".join("%8.3f" % v for v in row))
        row = []
        for d in args.distances:
            wire_c = c_um * d
            fanout = 16 * select_pin + 80 * c_um
            added = (delay(lib, *source, slew, args.source_load + wire_c) - base
                     + delay(lib, "sg13g2_inv_1", "Y", "A", slew, wire_c + fanout)
                     + 0.5 * r_um * d * wire_c + r_um * d * receiver + 0.5 * r_um * (d + 80) * (wire_c + fanout))
            row.append(added)
        print("%-16s" % "inv_1 to 16 S" + "".join("%8.3f" % v for v in row))
        clock_pin = pin_cap(lib, "sg13g2_sdfrbpq_1", "CLK")
        print("\n%s corner: a spare flop's clock pin (%.1f fF) on a leaf net at distance d (um); "
              "leaf buffer with 8 sinks and 50 um of wire" % (corner, clock_pin * 1e3))
        print("%-24s" % "leaf buffer" + "".join("%8.0f" % d for d in args.distances))
        for leaf in ("sg13g2_buf_2", "sg13g2_buf_8"):
            leaf_load = 8 * clock_pin + 50 * c_um
            before = delay(lib, leaf, "X", "A", slew, leaf_load)
            shift = [delay(lib, leaf, "X", "A", slew, leaf_load + c_um * d + clock_pin) - before
                     for d in args.distances]
            print("%-24s" % (leaf + " sinks move") + "".join("%8.3f" % v for v in shift))
            own = [s + 0.5 * r_um * d * c_um * d + r_um * d * clock_pin for s, d in zip(shift, args.distances)]
            print("%-24s" % (leaf + " spare flop") + "".join("%8.3f" % v for v in own))

    if len(args.group) % 2:
        fail("--group wants pairs of master and count")
    group = [(args.group[i], int(args.group[i + 1])) for i in range(0, len(args.group), 2)]
    for corner, name in LEAKAGE_CORNERS.items():
        if not group:
            break
        with open(args.platform + "/lib/" + name) as stream:
            lib = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"1pW"', lib)
        if not unit:
            fail("the %s library's leakage unit is not 1pW" % corner)
        mean = high = 0.0
        for master, count in group:
            text = cell_text(lib, master)
            match = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", text)
            if not match:
                fail("%s has no cell_leakage_power" % master)
            states = [float(v) for v in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([0-9.eE+-]+)", text)]
            mean += count * float(match.group(1))
            high += count * max(states + [float(match.group(1))])
        print("\n%s corner leakage: %.2f nW a group (largest states %.2f nW); %d groups %.3f uW (%.3f uW)"
              % (corner, mean / 1e3, high / 1e3, args.groups, args.groups * mean / 1e6, args.groups * high / 1e6))


if __name__ == "__main__":
    main()
