#!/usr/bin/env python3
"""The revision checks pass a layout and views equal to the base's, and fail them with one pin moved, one
macro shifted or one grid strap cut; the utilization check fails above its limit."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
LIBERTY = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"]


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


def run(*command):
    return subprocess.run([sys.executable, *command], cwd=ROOT, capture_output=True, text=True)


def expect(result, passes, what):
    if (result.returncode == 0) != passes:
        print(result.stdout + result.stderr)
        sys.exit(f"revision checks: {what} {'failed' if passes else 'passed'}")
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
        expect(run(compare, "--base", base, "--revision", write("macro.def", layout(macro_x=10560))), False, "moved macro")
        expect(run(compare, "--base", base, "--revision", write("grid.def", layout(strap_end=1900000))), False, "cut strap")

        for name, text in (("base", abstract()), ("same", abstract()), ("moved", abstract(pin_y=1051.16))):
            write(f"{name}/pantin_cgp.lef", text)
            write(f"{name}/pin_order.cfg", "[west thr0 hist0]\ncam0_tdata[0]\n")
        views = "scripts/compare_views.py"
        base_views = os.path.join(work, "base")
        expect(run(views, "--base", base_views, "--revision", os.path.join(work, "same")), True, "equal views")
        expect(run(views, "--base", base_views, "--revision", os.path.join(work, "moved")), False, "views with a moved pin")

        cells = "".join(f"  sg13g2_sdfrbp_1 flop_{n} (\n  );\n" for n in range(24000))
        netlist = write("full.v", f"module pantin_cgp ();\n{cells}endmodule\n")
        lefs = [os.path.join(SRAM, f"{macro}.lef") for macro in MACROS]
        utilization = ["scripts/check_utilization.py", "--netlist", netlist, "--liberty", LIBERTY, "--lef", *lefs,
                       "--outline", "flow/outline.mk"]
        expect(run(*utilization, "--limit", "55"), False, "utilization of 24,000 scan flops")
        expect(run(*utilization, "--limit", "90"), True, "the same netlist against 90%")


if __name__ == "__main__":
    main()
