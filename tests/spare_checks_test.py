#!/usr/bin/env python3
"""The spare checks pass a small layout whose one group is as inserted, and fail it with a spare moved, a kind
missing, an input off the tie net, an output connected, a group in a halo or more groups than the plan. The floorplan check keeps a spare
flop off the chains only while every input is tied and its output open. The picture marker refuses a picture
that does not cover the die."""
import csv
import importlib.util
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
CELL_LEF = os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")
SRAM_LEF = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x16_c2_bm_bist.lef")
GROUP = [("sg13g2_nand2_1", 2, ["A", "B"], ["Y"]), ("sg13g2_sdfrbpq_1", 1, ["D", "CLK", "RESET_B", "SCD", "SCE"], ["Q"])]
CONFIG = """export SPARE_GROUP_logic = sg13g2_nand2_1 2
export SPARE_GROUP_full = $(SPARE_GROUP_logic) \\
                          sg13g2_sdfrbpq_1 1
export SPARE_TIE = sg13g2_tielo
export SPARE_GRIDS = core 300 full core
"""
failed = 0


def cells(x=400.0, y=400.0, drop=None):
    """The group's cells as (name, master, x, y, inputs, outputs), left to right on one row."""
    placed = []
    for master, count, inputs, outputs in GROUP:
        for k in range(count):
            name = f"spare_g000_{master[7:]}_{k}"
            if name != drop:
                placed.append((name, master, x, y, inputs, outputs))
            x += 20.0
    placed.append(("spare_g000_tielo_0", "sg13g2_tielo", x, y, [], ["L_LO"]))
    return placed


def write_def(path, group, foreign=None, loaded=None, macro=(1000.0, 1000.0)):
    def dbu(v):
        return int(round(v * 1000))
    lines = ["VERSION 5.8 ;", "DESIGN pantin_cgp ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 2000000 2000000 ) ;",
             "ROW ROW_0 CoreSite 10080 396220 N DO 4000 BY 1 STEP 480 0 ;",
             f"COMPONENTS {len(group) + 2} ;",
             f"- u_thr0.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( {dbu(macro[0])} {dbu(macro[1])} ) N ;",
             "- u_logic sg13g2_inv_1 + PLACED ( 100000 100000 ) N ;"]
    for name, master, x, y, _, _ in group:
        lines.append(f"- {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += ["END COMPONENTS", "NETS 3 ;"]
    tie = ["( spare_g000_tielo_0 L_LO )"] + [f"( {name} {pin} )" for name, _, _, _, inputs, _ in group
                                             for pin in inputs if (name, pin) != foreign]
    lines.append("- spare_g000_tie " + " ".join(tie) + " + USE SIGNAL ;")
    other = ["( u_logic Y )"] + ([f"( {foreign[0]} {foreign[1]} )"] if foreign else [])
    lines.append("- logic_net " + " ".join(other) + " + USE SIGNAL ;")
    load = ["( u_logic A )"] + ([f"( {loaded[0]} {loaded[1]} )"] if loaded else [])
    lines.append("- load_net " + " ".join(load) + " + USE SIGNAL ;")
    lines += ["END NETS", "BLOCKAGES 1 ;", "- LAYER Metal1 RECT ( 1860000 1860000 ) ( 2000000 2000000 ) ;",
              "END BLOCKAGES", "END DESIGN"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_list(path, group, moved=None):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "cell", "x_um", "y_um", "orient", "status"])
        for name, master, x, y, _, _ in group:
            writer.writerow([name, master, f"{x + (5.0 if name == moved else 0.0):.3f}", f"{y:.3f}", "R0", "FIRM"])


def expect(label, code, output, passes, says=None):
    global failed
    good = (code == 0) == passes and (says is None or says in output)
    print(f"{'pass' if good else 'FAIL'}  {label}: exit {code}, expected {'0' if passes else 'a failure'}")
    if not good:
        print(output)
        failed += 1


def write_used(folder, used):
    path = os.path.join(folder, "used.csv")
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["instance", "cell", "role"])
        for name, master in used:
            writer.writerow([name, master, "test"])
    return path


def check_spares(folder, listed, inserted, final, used=None, extra=()):
    paths = {}
    for name, writer in (("list.csv", listed), ("inserted.def", inserted), ("final.def", final)):
        paths[name] = os.path.join(folder, name)
        writer(paths[name])
    config = os.path.join(folder, "config.mk")
    with open(config, "w") as out:
        out.write(CONFIG)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_spares.py"),
                             "--list", paths["list.csv"], "--inserted", paths["inserted.def"],
                             "--def", paths["final.def"], "--floorplan", paths["final.def"], "--config", config,
                             "--cell-lef", CELL_LEF, SRAM_LEF] + (["--used", write_used(folder, used)] if used else [])
                            + list(extra),
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    with tempfile.TemporaryDirectory() as folder:
        group = cells()
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group),
                                    lambda p: write_def(p, group))
        expect("group as inserted", code, output, True)
        code, output = check_spares(folder, lambda p: write_list(p, group, moved="spare_g000_nand2_1_1"),
                                    lambda p: write_def(p, group), lambda p: write_def(p, group))
        expect("one spare moved", code, output, False, "FAIL  every spare keeps its master, place")
        short = cells(drop="spare_g000_nand2_1_1")
        code, output = check_spares(folder, lambda p: write_list(p, short), lambda p: write_def(p, short),
                                    lambda p: write_def(p, short))
        expect("one kind short", code, output, False, "FAIL  each of 1 groups holds the cells of one kind")
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group),
                                    lambda p: write_def(p, group, foreign=("spare_g000_sdfrbpq_1_0", "SCE")))
        expect("flop's SCE off the tie net", code, output, False, "FAIL  inputs on the group's tie net")
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group),
                                    lambda p: write_def(p, group, loaded=("spare_g000_nand2_1_0", "Y")))
        expect("an output connected", code, output, False, "FAIL  inputs on the group's tie net")
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group),
                                    lambda p: write_def(p, group, macro=(430.0, 415.0)))
        expect("group in a halo", code, output, False, "FAIL  no spare in a macro halo")
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group),
                                    lambda p: write_def(p, group), extra=["--at-most", "full=1"])
        expect("groups within the plan", code, output, True)
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group),
                                    lambda p: write_def(p, group), extra=["--at-most", "full=0"])
        expect("more groups than the plan", code, output, False, "FAIL  1 full groups, at most 0 by the plan")

        # a metal-only change that used one spare
        used = [("spare_g000_nand2_1_0", "sg13g2_nand2_1")]
        left = cells(drop="spare_g000_nand2_1_0")
        final = lambda p: write_def(p, group, loaded=("spare_g000_nand2_1_0", "Y"))
        code, output = check_spares(folder, lambda p: write_list(p, left), lambda p: write_def(p, group), final,
                                    used=used)
        expect("spare used by a change", code, output, True)
        code, output = check_spares(folder, lambda p: write_list(p, left), lambda p: write_def(p, group), final)
        expect("used spare not named", code, output, False, "FAIL  the list names the")
        code, output = check_spares(folder, lambda p: write_list(p, group), lambda p: write_def(p, group), final,
                                    used=used)
        expect("used spare still listed", code, output, False, "FAIL  the 1 used spares were inserted")

        # the floorplan check's spare rule
        spec = importlib.util.spec_from_file_location("check_floorplan", os.path.join(ROOT, "scripts", "check_floorplan.py"))
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        flop = "spare_g000_sdfrbpq_1_0"
        tied = {"spare_g000_tie": [(flop, pin) for pin in ("D", "CLK", "RESET_B", "SCD", "SCE")]}
        cases = [("spare flop tied", tied, {flop}),
                 ("spare flop with SCE on scan_en", {"spare_g000_tie": tied["spare_g000_tie"][:4],
                                                     "scan_en": [(flop, "SCE")]}, set()),
                 ("spare flop with Q on a net", dict(tied, q_net=[(flop, "Q")]), set()),
                 ("design flop on a tie net", {"spare_g000_tie": [("u_core.flop", pin) for pin in
                                                                  ("D", "CLK", "RESET_B", "SCD", "SCE")]}, set())]
        for label, nets, wanted in cases:
            names = {inst for terminals in nets.values() for inst, _ in terminals}
            found = module.spare_flops({"nets": nets}, names)
            expect(label, 0 if found == wanted else 1, f"found {found}, wanted {wanted}", True)

        # the picture marker
        picture = os.path.join(folder, "picture.png")
        subprocess.run(["convert", "-size", "100x40", "xc:black", picture], check=True)
        listed = os.path.join(folder, "list.csv")
        write_list(listed, group)
        final = os.path.join(folder, "final.def")
        write_def(final, group)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mark_spares.py"), "--image", picture,
                                 "--list", listed, "--def", final, "--cell-lef", CELL_LEF,
                                 "-o", os.path.join(folder, "out.png")], capture_output=True, text=True)
        expect("picture not of the die", result.returncode, result.stdout + result.stderr, False, "does not cover")
        subprocess.run(["convert", "-size", "100x100", "xc:black", picture], check=True)
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "mark_spares.py"), "--image", picture,
                                 "--list", listed, "--def", final, "--cell-lef", CELL_LEF,
                                 "-o", os.path.join(folder, "out.png")], capture_output=True, text=True)
        expect("picture of the die", result.returncode, result.stdout + result.stderr, True, "marked 1 spare groups")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
