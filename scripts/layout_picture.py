# -----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed database
# -----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import tempfile

KLAYOUT_SCRIPT = r"""
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lef_files.split(",")
config.produce_cell_outlines = True
config.produce_special_routing = False
layout = pya.Layout()
layout.read(def_file, options)

view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    flow = os.environ.get("FLOW_HOME")
    pdk = os.environ.get("PDK_ROOT")
    if not flow or not pdk:
        sys.exit("layout_picture: FLOW_HOME and PDK_ROOT must be set")
    platform = os.path.join(flow, "platforms", "sky130hd")
    lef_files = [
        os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
        os.path.join(pdk, "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                     "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    ]

    with tempfile.TemporaryDirectory() as scratch:
        def_file = os.path.join(scratch, "layout.def")
        tcl = os.path.join(scratch, "write_def.tcl")
        with open(tcl, "w") as handle:
            handle.write(f"read_db {arguments.odb}\nwrite_def {def_file}\nexit\n")
        subprocess.run(["openroad", "-no_splash", "-exit", tcl], check=True,
                       stdout=subprocess.DEVNULL)

        script = os.path.join(scratch, "picture.py")
        with open(script, "w") as handle:
            handle.write(KLAYOUT_SCRIPT)
        height = arguments.width * 2 // 5
        subprocess.run(["klayout", "-zz", "-r", script,
                        "-rd", f"def_file={def_file}",
                        "-rd", f"lef_files={','.join(lef_files)}",
                        "-rd", f"layer_properties={os.path.join(platform, 'sky130hd.lyp')}",
                        "-rd", f"png_file={arguments.png}",
                        "-rd", f"width={arguments.width}",
                        "-rd", f"height={height}"], check=True)
    if not os.path.exists(arguments.png):
        sys.exit("layout_picture: no picture was written")


if __name__ == "__main__":
    main()
