#!/usr/bin/env python3
"""The revision checks pass a layout and views equal to the base's, and fail them with one pin moved, one
macro shifted or one grid strap cut; the utilization check fails above its limit. The abstract check passes
the abstract that flow/handoff/abstract_lef.py makes, and fails a bloated one, an obstruction in the keep-out
and a TopMetal1 obstruction over a supply pin. The layout growth report counts a hold buffer and stops on an
unknown cell."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]
PLATFORM_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
TECH_LEF = os.path.join(PLATFORM_LEF, "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef")


def layout(pin_y=900000, macro_x=10080, strap_end=2000000):
    return f"""VERSION 5.8 ;
DESIGN pantin_cgp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2172960 1678320 ) ;
ROW ROW_1 CoreSite 10080 11340 FS DO 4485 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_hist1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( {macro_x} 11340 ) FS ;
    - u_logic sg13g2_inv_1 + PLACED ( 500000 500000 ) N ;
END COMPONENTS
PINS 2 ;
    - cam0_tvalid + NET cam0_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 {pin_y} ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000000 360 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 2032960 1538320 ) ( 2172960 1678320 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 2200 + SHAPE STRIPE ( 1382340 187440 ) ( {strap_end} 187440 )
      NEW Metal5 2200 + SHAPE STRIPE ( 1382340 164760 ) ( 2158300 164760 ) ;
END SPECIALNETS
END DESIGN
"""


def abstract(pin_y=1050.74):
    return f"""VERSION 5.8 ;
MACRO pantin_cgp
  CLASS BLOCK ;
  SIZE 2172.96 BY 1678.32 ;
  PIN cam0_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 {pin_y} 0.72 {pin_y + 0.2:.2f} ;
    END
  END cam0_tdata[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1000 0 1000.2 0.72 ;
    END
  END clk
  OBS
    LAYER Metal1 ;
     RECT  0 0 2172.96 1678.32 ;
  END
END pantin_cgp
END LIBRARY
"""


def block(top_wire=False):
    """A final DEF with the block's supply straps on TopMetal1 (pins VDD and VSS, a via down to Metal5 on
    each), a clock pin and wire, and, if asked, a signal wire of the block's own on TopMetal1."""
    wire = "\n      NEW TopMetal1 ( 500000 600000 ) ( 500000 700000 )" if top_wire else ""
    return f"""VERSION 5.8 ;
DESIGN pantin_cgp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2172960 1678320 ) ;
VIAS 1 ;
    - via5_6_2200_2200_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 470 470 420  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 1 ;
    - u_logic sg13g2_inv_1 + PLACED ( 500000 500000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -827980 ) ( 1100 828100 )
        + FIXED ( 61480 839100 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -827980 ) ( 1100 828100 )
        + FIXED ( 99280 839100 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1000000 360 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 61480 11120 ) ( 61480 1667200 )
      NEW Metal5 2200 + SHAPE STRIPE ( 20000 187440 ) ( 2000000 187440 )
      NEW Metal5 0 + SHAPE STRIPE ( 61480 187440 ) via5_6_2200_2200_2_2_840_840 ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 99280 11120 ) ( 99280 1667200 )
      NEW Metal5 2200 + SHAPE STRIPE ( 20000 210120 ) ( 2000000 210120 )
      NEW Metal5 0 + SHAPE STRIPE ( 99280 210120 ) via5_6_2200_2200_2_2_840_840 ;
END SPECIALNETS
NETS 2 ;
    - clk ( PIN clk ) ( u_logic A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000000 360 ) ( * 500000 ) Via1_XY
      NEW Metal1 ( 1000000 500000 ) ( 500240 * ) ;
    - _top_ ( u_logic Y ) + USE SIGNAL
      + ROUTED Metal3 ( 500480 500000 ) ( 520000 * ){wire} ;
END NETS
END DESIGN
"""


def bloated():
    """The abstract as write_abstract_lef -bloat_occupied_layers writes it, as in release 1.0."""
    obstructions = "".join(f"    LAYER {layer} ;\n     RECT  0 0 2172.96 1678.32 ;\n"
                           for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"))
    return f"""VERSION 5.8 ;
MACRO pantin_cgp
  CLASS BLOCK ;
  SIZE 2172.96 BY 1678.32 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  60.38 11.12 62.58 1667.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  98.18 11.12 100.38 1667.2 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  999.9 0 1000.1 0.72 ;
    END
  END clk
  OBS
{obstructions}  END
END pantin_cgp
END LIBRARY
"""


def obstructed(text, layer, rect):
    """An abstract with one more obstruction."""
    return text.replace("  OBS\n", f"  OBS\n    LAYER {layer} ;\n     RECT  {rect} ;\n", 1)


def run(*command):
    return subprocess.run([sys.executable, *command], cwd=ROOT, capture_output=True, text=True)


def expect(result, passes, what, says=None):
    """The check passes or fails as it should, and a failure names its case (says)."""
    if (result.returncode == 0) != passes or (says and says not in result.stdout):
        print(result.stdout + result.stderr)
        sys.exit(f"revision checks: {what} {'failed' if passes else 'passed'}"
                 + (f" or did not say '{says}'" if says and says not in result.stdout else ""))
    print(f"{what}: {'passes' if passes else 'fails'} as it should")


def main():
    with tempfile.TemporaryDirectory() as work:
        def write(name, text):
            path = os.path.join(work, name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as out:
                out.write(text)
            return path

        base = write("base.def", layout())
        compare = "scripts/compare_layouts.py"
        expect(run(compare, "--base", base, "--revision", write("same.def", layout())), True, "equal layout")
        expect(run(compare, "--base", base, "--revision", write("pin.def", layout(pin_y=900420))), False, "moved pin")
        renamed = layout().replace("- cam0_tvalid + NET cam0_tvalid", "- cam0_tvalid + NET hold_net_1")
        expect(run(compare, "--base", base, "--revision", write("net.def", renamed)), True,
               "port net renamed by a repair buffer")
        expect(run(compare, "--base", base, "--revision", write("macro.def", layout(macro_x=10560))), False, "moved macro")
        expect(run(compare, "--base", base, "--revision", write("grid.def", layout(strap_end=1900000))), False, "cut strap")

        for name, text in (("base", abstract()), ("same", abstract()), ("moved", abstract(pin_y=1051.16))):
            write(f"{name}/pantin_cgp.lef", text)
            write(f"{name}/pin_order.cfg", "[west thr0 hist0]\ncam0_tdata[0]\n")
        views = "scripts/compare_views.py"
        base_views = os.path.join(work, "base")
        expect(run(views, "--base", base_views, "--revision", os.path.join(work, "same")), True, "equal views")
        expect(run(views, "--base", base_views, "--revision", os.path.join(work, "moved")), False, "views with a moved pin")

        # the abstract: made from the bloated one and the final DEF, then spoiled one case at a time
        def views(name, lef, layout):
            write(f"{name}/pantin_cgp.lef", lef)
            write(f"{name}/pantin_cgp.def", layout)
            return os.path.join(work, name)

        libraries = ["--config", "flow/config.mk", "--tech-lef", TECH_LEF, "--cell-lef", CELL_LEF]
        check = ["scripts/check_abstract.py", *libraries, "--views"]
        made = run("flow/handoff/abstract_lef.py", "--raw", write("raw.lef", bloated()),
                   "--def", write("block.def", block()), *libraries, "-o", os.path.join(work, "made.lef"))
        expect(made, True, "abstract from the bloated one")
        good = open(os.path.join(work, "made.lef")).read()
        expect(run(*check, views("good", good, block())), True, "abstract with TopMetal2 and the keep-out free")
        expect(run(*check, views("bloated", bloated(), block())), False, "bloated abstract (release 1.0)",
               says="no OBS on TopMetal2: FAIL")
        expect(run(*check, views("corner", obstructed(good, "Metal3", "2100 1600 2110 1610"), block())), False,
               "abstract with an obstruction in the keep-out", says="no OBS in the keep-out on any layer: FAIL")
        expect(run(*check, views("strap", obstructed(good, "TopMetal1", "50 500 70 520"), block())), False,
               "abstract with TopMetal1 over a supply pin", says="OBS over the supply pins: FAIL")
        made = run("flow/handoff/abstract_lef.py", "--raw", os.path.join(work, "raw.lef"),
                   "--def", write("wired.def", block(top_wire=True)), *libraries, "-o", os.path.join(work, "wired.lef"))
        expect(made, True, "abstract of a block with a TopMetal1 wire of its own")
        wired = open(os.path.join(work, "wired.lef")).read()
        if "LAYER TopMetal1 ;\n     RECT  499.18 599.18 500.82 700.82 ;" not in wired:
            print(wired)
            sys.exit("revision checks: the TopMetal1 wire is not obstructed as it lies")
        expect(run(*check, views("wired", wired, block(top_wire=True))), True, "the same with that wire obstructed")
        expect(run(*check, views("unwired", good, block(top_wire=True))), False, "the same with that wire left open",
               says="OBS cover the block's other TopMetal1 shapes: FAIL")

        cells = "".join(f"  sg13g2_sdfrbp_1 flop_{n} (\n  );\n" for n in range(24000))
        netlist = write("full.v", f"module pantin_cgp ();\n{cells}endmodule\n")
        lefs = [os.path.join(SRAM, f"{macro}.lef") for macro in MACROS]
        utilization = ["scripts/check_utilization.py", "--netlist", netlist, "--liberty", LIBERTY, "--lef", *lefs,
                       "--outline", "flow/outline.mk"]
        expect(run(*utilization, "--limit", "55"), False, "utilization of 24,000 scan flops")
        expect(run(*utilization, "--limit", "90"), True, "the same netlist against 90%")

        # layout growth: a hold buffer and a resized gate are counted, an unknown cell stops the report
        synthesized = write("synth.v", "module pantin_cgp ();\n  sg13g2_inv_1 _01_ (\n  );\n"
                            "  sg13g2_dfrbp_1 flop (\n  );\nendmodule\n")
        laid_out = write("layout.v", "module pantin_cgp ();\n  sg13g2_inv_4 _01_ (\n  );\n"
                         "  sg13g2_sdfrbp_1 flop (\n  );\n  sg13g2_dlygate4sd3_1 hold12 (\n  );\nendmodule\n")
        growth = ["scripts/layout_growth.py", "--liberty", LIBERTY, "--synth", synthesized]
        expect(run(*growth, "--layout", laid_out), True, "layout growth of one hold buffer", says="added: hold repair")
        unknown = write("unknown.v", "module pantin_cgp ();\n  sg13g2_none_1 hold12 (\n  );\nendmodule\n")
        expect(run(*growth, "--layout", unknown), False, "layout growth with an unknown cell")


if __name__ == "__main__":
    main()
