#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty
import netlist as verilog

HERE = os.path.dirname(os.path.abspath(__file__))
SCAN_DATA_PINS = ("SCD", "SD", "SI")
OWN_MODELS = ("sg13g2_slgcp_1", "sg13g2_dllrq_1")
BALANCE = 0.10


def fail(message):
    print(f"scan_shift: FAIL: {message}")
    sys.exit(1)


class Design:
    def __init__(self, netlist_path, liberty_paths):
        self.netlist = verilog.read(netlist_path)
        used = {instance.cell for instance in self.netlist.instances}
        self.cells = liberty.read_cells(liberty_paths, used)
        missing = sorted(used - set(self.cells))
        if missing:
            fail(f"no Liberty view for {', '.join(missing)}")

        # union of nets joined by assign
        self.parent = {}
        for left, right in self.netlist.aliases:
            self.parent[self.root(left)] = self.root(right)

        self.loads = {}
        for instance in self.netlist.instances:
            inputs = set(self.cells[instance.cell].inputs())
            for pin, nets in instance.pins.items():
                if pin in inputs and len(nets) == 1:
                    self.loads.setdefault(self.root(nets[0]), []).append((instance, pin))

        self.output_port = {}
        for name, (direction, _) in self.netlist.ports.items():
            if direction == "output" and name == "scan_out":
                for bit in verilog.port_bits(self.netlist, name):
                    self.output_port.setdefault(self.root(bit), []).append(bit)

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def kind(self, instance):
        cell = self.cells[instance.cell]
        if cell.ff:
            return "scan" if any(pin in instance.pins for pin in SCAN_DATA_PINS) else "flop"
        if cell.latch:
            return "latch"
        inputs, outputs = cell.inputs(), cell.outputs()
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell.functions:
            function = re.sub(r"\s+", "", cell.functions[outputs[0]])
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})", f"({inputs[0]})'"):
                return "inverter"
        return "logic"

    def output_net(self, instance, pin):
        nets = instance.pins.get(pin)
        return self.root(nets[0]) if nets else None

    def next_links(self, net):
        # scan inputs and scan outputs behind buffers, inverters and latches
        found = []
        pending = [(net, 0, ())]
        seen = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_port.get(net, []):
                found.append(("port", port, inversions, latches))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind(instance)
                cell = self.cells[instance.cell]
                if kind == "scan" and pin in SCAN_DATA_PINS:
                    found.append(("flop", instance, inversions, latches))
                elif kind in ("buffer", "inverter"):
                    output = self.output_net(instance, cell.outputs()[0])
                    if output:
                        pending.append((output, inversions + (kind == "inverter"), latches))
                elif kind == "latch" and cell.latch[0].attributes.get("data_in") == pin:
                    output = self.output_net(instance, cell.outputs()[0])
                    if output:
                        pending.append((output, inversions, latches + (instance.name,)))
        return found


def spare_flop(design, instance):
    """An unused spare flop: named spare_gNNN_*, every input on the net spare_gNNN_tie, no output net."""
    group = re.match(r"(spare_g\d+)_", instance.name)
    if not group:
        return False
    cell = design.cells[instance.cell]
    tie = design.root(group.group(1) + "_tie")
    for pin in cell.inputs():
        nets = instance.pins.get(pin)
        if not nets or len(nets) != 1 or design.root(nets[0]) != tie:
            return False
    return not any(instance.pins.get(pin) for pin in cell.outputs())


def trace(design, chains):
    results = []
    on_chain = {}
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        net = design.root(start)
        length = 0
        inversions = 0
        latches = []
        names = []
        while True:
            links = design.next_links(net)
            if not links:
                return results, f"chain {chain} breaks after {length} flops (net {net})"
            if len(links) > 1:
                ends = ", ".join(link[1] if link[0] == "port" else link[1].name for link in links[:4])
                return results, f"chain {chain} forks after {length} flops into {ends}"
            kind, target, link_inversions, link_latches = links[0]
            inversions += link_inversions
            latches.extend(link_latches)
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    return results, f"chain {chain} from {start} ends at {target}"
                break
            if target.name in on_chain:
                return results, f"flop {target.name} is on chains {on_chain[target.name]} and {chain}"
            on_chain[target.name] = chain
            names.append(target.name)
            length += 1
            net = design.output_net(target, "Q")
            if net is None:
                return results, f"chain {chain} stops at {target.name}, whose Q is open"
        results.append({"chain": chain, "length": length, "inverting": inversions % 2 == 1,
                        "latches": latches, "first": names[0] if names else "", "last": names[-1] if names else ""})
    scan_flops = [i.name for i in design.netlist.instances if design.kind(i) == "scan"]
    plain_flops = [i.name for i in design.netlist.instances if design.kind(i) == "flop"]
    if plain_flops:
        return results, f"{len(plain_flops)} flops are not scan flops, for example {plain_flops[0]}"
    spares = {i.name for i in design.netlist.instances if design.kind(i) == "scan" and spare_flop(design, i)}
    outside = [name for name in scan_flops if name not in on_chain and name not in spares]
    if spares:
        print(f"scan_shift: {len(spares)} spare flops with every input on their group's tie net, off the chains")
    if outside:
        return results, f"{len(outside)} scan flops are on no chain, for example {outside[0]}"
    return results, None


def flow_lengths(paths):
    lengths = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                match = re.search(r"FLW-0911\] scan chain (\d+): (\d+) flops", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# cell models
def cell_model(cell):
    lines = []
    ports = []
    for name, direction, width in cell.ports:
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        ports.append(f"  {'input' if direction == 'input' else 'output'} wire {range_text}{name}")
    lines.append(f"module {cell.name} (\n" + ",\n".join(ports) + "\n);")
    if cell.ff:
        ff = cell.ff[0]
        state = ff.args[0]
        clock = liberty.to_verilog(ff.attributes["clocked_on"])
        data = liberty.to_verilog(ff.attributes["next_state"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire clock_in = {clock};")
        if "clear" in ff.attributes or "preset" in ff.attributes:
            if "clear" in ff.attributes and "preset" in ff.attributes:
                raise ValueError(f"{cell.name}: flop with clear and preset")
            reset = liberty.to_verilog(ff.attributes.get("clear", ff.attributes.get("preset")))
            value = "1'b0" if "clear" in ff.attributes else "1'b1"
            lines.append(f"  wire reset_in = {reset};")
            lines.append("  always @(posedge clock_in or posedge reset_in)")
            lines.append(f"    if (reset_in) {state} <= {value};")
            lines.append(f"    else {state} <= {data};")
        else:
            lines.append(f"  always @(posedge clock_in) {state} <= {data};")
        if len(ff.args) > 1:
            lines.append(f"  wire {ff.args[1]} = ~{state};")
    elif cell.latch or cell.statetable:
        raise ValueError(f"{cell.name}: latch or state table without its own model")
    for pin, function in cell.functions.items():
        lines.append(f"  assign {pin} = {liberty.to_verilog(function)};")
    for name, direction, width in cell.ports:
        if direction != "input" and name not in cell.functions:
            lines.append(f"  assign {name} = 'x;")
    lines.append("endmodule\n")
    return "\n".join(lines)


def prepare(arguments):
    design = Design(arguments.netlist, arguments.liberty)
    os.makedirs(arguments.work, exist_ok=True)
    chains, problem = trace(design, arguments.chains)

    report = {"netlist": os.path.abspath(arguments.netlist), "chains": chains, "problem": problem,
              "flow": flow_lengths(arguments.flow_log)}
    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump(report, handle, indent=1)
    if problem:
        fail(problem)

    # models of the used cells, the clock gate and lockup latch excepted
    models = os.path.join(arguments.work, "cells.v")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted({instance.cell for instance in design.netlist.instances}):
            if name not in OWN_MODELS:
                handle.write(cell_model(design.cells[name]))

    longest = max(chain["length"] for chain in chains)
    search = longest + longest // 4 + 8
    with open(os.path.join(arguments.work, "chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
        handle.write(f"localparam int SEARCH = {search};\n")
        handle.write(f"localparam int COMPARED = {arguments.compared};\n")
        handle.write(f"localparam int CYCLES = {search + arguments.compared};\n")
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.work)}\n")
        for path in (os.path.abspath(models), os.path.join(HERE, "own_cells.v"), os.path.abspath(arguments.netlist),
                     os.path.join(HERE, "scan_shift_tb.sv")):
            handle.write(path + "\n")
    print(f"scan_shift: {len(chains)} chains traced in {arguments.netlist} "
          f"({len(design.netlist.instances)} instances)")


def judge(arguments):
    with open(os.path.join(arguments.work, "chains.json")) as handle:
        report = json.load(handle)
    failures = []
    if report["problem"]:
        failures.append(report["problem"])
    log = os.path.join(arguments.work, "sim.log")
    if not os.path.exists(log):
        failures.append("no simulation log")
        text = ""
    else:
        with open(log, errors="replace") as handle:
            text = handle.read()
    if arguments.exit_code != 0:
        failures.append(f"simulation exit code {arguments.exit_code}")

    measured = {}
    mismatches = {}
    for match in re.finditer(r"^SCAN chain (\d+) expected (\d+) measured (-?\d+) mismatches (\d+) unknown (\d+)$",
                             text, re.M):
        chain = int(match.group(1))
        measured[chain] = int(match.group(3))
        mismatches[chain] = int(match.group(4)) + int(match.group(5))
    if "SCAN done" not in text:
        failures.append("simulation did not finish")

    flow = {int(key): value for key, value in report["flow"].items()}
    print(f"netlist {report['netlist']}")
    print(f"{'chain':>5} {'traced':>7} {'flow':>6} {'simulated':>9} {'errors':>6}  verdict")
    lengths = []
    for chain in report["chains"]:
        index = chain["chain"]
        traced = chain["length"]
        lengths.append(traced)
        problems = []
        if chain["inverting"]:
            problems.append("inverting")
        if index in flow and flow[index] != traced:
            problems.append(f"flow reports {flow[index]}")
        if measured.get(index) != traced:
            problems.append("simulated length differs")
        if mismatches.get(index, 1):
            problems.append("pattern not returned")
        verdict = "PASS" if not problems else "FAIL (" + ", ".join(problems) + ")"
        if problems:
            failures.append(f"chain {index}: " + ", ".join(problems))
        print(f"{index:>5} {traced:>7} {flow.get(index, '-'):>6} {measured.get(index, '-'):>9} "
              f"{mismatches.get(index, '-'):>6}  {verdict}")
    if not flow:
        print("no chain report of the flow found, lengths compared with the simulation only")
    if lengths:
        spread = max(lengths) / max(min(lengths), 1) - 1
        print(f"balance: longest {max(lengths)}, shortest {min(lengths)}, {100 * spread:.1f}% apart "
              f"(limit {100 * BALANCE:.0f}%)")
        if spread > BALANCE:
            failures.append("chains are not balanced within 10%")
    if len(lengths) != arguments.chains:
        failures.append(f"{len(lengths)} of {arguments.chains} chains traced")
    if failures:
        for failure in failures:
            print(f"scan_shift: FAIL: {failure}")
        sys.exit(1)
    print("scan_shift: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", nargs="+", default=[])
    parser.add_argument("--flow-log", nargs="*", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--compared", type=int, default=256)
    parser.add_argument("--exit-code", type=int, default=0)
    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
