#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with gatesyn's reference and eqcheck."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_port(source, target, port):
    """Copy the netlist with the port made an inner wire, as the reference lacks it."""
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"wire\1 {port};", text)
    if count != 1:
        sys.exit(f"equiv: no output declaration of {port} in {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hints", required=True, nargs="+", help="the synthesis run's stages and hints folders")
    parser.add_argument("--lib", nargs="+", required=True, help="standard cells first, then macros")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600")
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(work, folder))
    hints = []
    for folder in args.hints:
        hints.append(f"net/{os.path.basename(folder)}")
        shutil.copytree(folder, os.path.join(work, hints[-1]))
    rtl = [os.path.realpath(path) for path in args.rtl]
    libs = [os.path.realpath(path) for path in args.lib]

    reference = ["gatesyn", "ref", "--top", "pantin_cgp", "--remove-port", "scan_out",
                 "--findings", "ref/findings.txt", "-o", "ref/ref.v"]
    for lib in libs:
        reference += ["--lib", lib]
    subprocess.run(reference + rtl, cwd=work, check=True)
    findings = open(os.path.join(work, "ref", "findings.txt")).read()
    loose = sorted(set(re.findall(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M)))

    strip_port(args.netlist, os.path.join(work, "net", "net.v"), "scan_out")

    job = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        "verilog_design1_top: 'pantin_cgp'",
        "verilog_design2_top: 'pantin_cgp'",
        f"liberty_files: [{', '.join(repr(lib) for lib in libs)}]",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, presetn: 0}",
        "reset_cycles: 4",
        f"hints: [{', '.join(repr(hint) for hint in hints)}]",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(os.path.join(work, "job.yaml"), "w").write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print(f"equiv: eqcheck exit {result.returncode} (0 proves the netlist equal)")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
