#!/usr/bin/env python3
"""The floorplan check passes a small DEF laid out by the rules and fails it with one macro turned, one pin moved
or placed cells over the placed limit."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
SIZES = {"cal": (784480, 191340), "hist": (416640, 191340), "thr": (236800, 118780)}
MASTERS = {"cal": "RM_IHPSG13_1P_512x64_c2_bm_bist", "hist": "RM_IHPSG13_1P_512x32_c2_bm_bist",
           "thr": "RM_IHPSG13_1P_256x16_c2_bm_bist"}
DIE = (1660800, 1285200)
CORE = (10080, 11340, 1650720, 1273860)
FLOP = "sg13g2_sdfrbp_2"


def write_def(path, turned=None, moved=None, cells=0):
    x0, y0, x1, y1 = CORE
    middle = (y0 + y1) // 2
    cal_x = DIE[0] - 140000 - 20000 - SIZES["cal"][0]
    macros = {
        "hist0": ("hist", x0, y1 - SIZES["hist"][1], "N"),
        "cal0": ("cal", cal_x, y1 - SIZES["cal"][1], "N"),
        "thr0": ("thr", x0, middle + 10000, "FS"),
        "thr1": ("thr", x0, middle - 10000 - SIZES["thr"][1], "N"),
        "cal1": ("cal", cal_x, y0 + SIZES["cal"][1] + 190000, "FS"),
        "hist1": ("hist", x0, y0, "FS"),
        "outq": ("cal", x1 - SIZES["cal"][0], y0, "FS"),
    }
    pins = {"cam0_tvalid": ("Metal3", 0, 900000), "cam1_tvalid": ("Metal3", 0, 300000),
            "pts_tvalid": ("Metal3", DIE[0], 300000), "clk": ("Metal2", 640000, 0)}
    if moved:
        pins[moved] = ("Metal2", 600000, 0)
    keepout = f"( {DIE[0] - 140000} {DIE[1] - 140000} ) ( {DIE[0]} {DIE[1]} )"
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    rows = (y1 - y0) // 3780
    with open(path, "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN pantin_cgp ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write(f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;\n")
        out.write(f"ROW ROW_0 CoreSite {x0} {y0} N DO {(x1 - x0) // 480} BY 1 STEP 480 0 ;\n")
        out.write(f"ROW ROW_1 CoreSite {x0} {y0 + (rows - 1) * 3780} N DO {(x1 - x0) // 480} BY 1 STEP 480 0 ;\n")
        out.write(f"COMPONENTS {len(macros) + cells} ;\n")
        for name, (kind, x, y, orient) in macros.items():
            if name == turned:
                orient = "N" if orient == "FS" else "FS"
            out.write(f"- u_{name}.u_macro {MASTERS[kind]} + FIXED ( {x} {y} ) {orient} ;\n")
        for index in range(cells):
            out.write(f"- cell{index} {FLOP} + PLACED ( {x0 + 700000} {y0} ) N ;\n")
        out.write("END COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n")
        for name, (layer, x, y) in pins.items():
            out.write(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                      f"  + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {x} {y} ) N ;\n")
        out.write("END PINS\n")
        out.write(f"BLOCKAGES {len(layers) + 1} ;\n")
        for layer in layers:
            out.write(f"- LAYER {layer} RECT {keepout} ;\n")
        out.write(f"- PLACEMENT RECT {keepout} ;\nEND BLOCKAGES\nEND DESIGN\n")


def check(path):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "--def", path,
               "--config", os.path.join(ROOT, "flow", "config.mk"),
               "--pin-order", os.path.join(ROOT, "flow", "pin_order.cfg"),
               "--tech-lef", os.path.join(PLATFORM, "sg13g2_tech.lef"),
               "--cell-lef", os.path.join(PLATFORM, "sg13g2_stdcell.lef")]
    command += [os.path.join(SRAM, f"{master}.lef") for master in MASTERS.values()]
    command.append("--no-chains")
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    cases = [
        ("as laid out", {}, 0, None),
        ("cal1 turned", {"turned": "cal1"}, 1, "FAIL  cal1 orientation N, expected FS"),
        ("pts_tvalid moved south", {"moved": "pts_tvalid"}, 1, "FAIL  pins on their sides"),
    ]
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        # placed cells just under and just over the placed limit
        path = os.path.join(folder, "empty.def")
        write_def(path)
        free = float(re.search(r"over (\d+) um2 free", check(path)[1]).group(1))
        lef = open(os.path.join(PLATFORM, "sg13g2_stdcell.lef")).read()
        width, height = map(float, re.search(rf"MACRO {FLOP}\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S).groups())
        for share, expected in ((58.6, 0), (59.0, 1)):
            count = int(share / 100 * free / (width * height))
            cases.append((f"placed cells at {share}%", {"cells": count}, expected,
                          None if expected == 0 else "FAIL  utilization at placed"))
        for label, change, expected, message in cases:
            path = os.path.join(folder, "case.def")
            write_def(path, **change)
            code, output = check(path)
            good = code == expected and (message is None or message in output)
            print(f"{'pass' if good else 'FAIL'}  {label}: exit {code}, expected {expected}")
            if not good:
                print(output)
                failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
