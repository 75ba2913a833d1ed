# -----------------------------------------------------------------------------
# layout_picture.py
# PNG picture of a placed or routed database by unit
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Unit colours, first match wins
UNITS = [
    ("SRAM",        r"u_sram/u_macro$",                 0x5070c0),
    ("front",       r"^u_(input|convert|coordinate|router)/", 0xe08030),
    ("control",     r"^u_(registers|control_port|core_reset_sync|ctl_reset_sync)/", 0xc040c0),
    ("sweep",       r"^u_sweep/",                       0xe03030),
    ("bank even",   r"^bank\\?\[[02468]\\?\]\.u_bank/", 0x30a050),
    ("bank odd",    r"^bank\\?\[[13579]\\?\]\.u_bank/", 0x70c0a0),
    ("clock",       r"^(clkbuf|clkload|cts)|clknet",      0x202020),
    ("other",       r"",                                0x909090),
]

# Spare clusters over the rest in grey
SPARES = [
    ("SRAM",        r"u_sram/u_macro$",                 0x5070c0),
    ("spare",       r"^spare_",                         0xd00000),
    ("other",       r"",                                0xc8c8c8),
]

DUMP_SCRIPT = r"""
import json
import sys
import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
boxes = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    box = inst.getBBox()
    boxes.append([inst.getName(), master.getName(), box.xMin() / scale, box.yMin() / scale,
                  box.xMax() / scale, box.yMax() / scale])
die = block.getDieArea()
with open(sys.argv[2], "w") as handle:
    json.dump({"die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
               "boxes": boxes}, handle)
"""

DRAW_SCRIPT = r"""
import json
import pya

data = json.load(open(dump_file))
units = json.load(open(units_file))
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("trac")
layers = [layout.layer(index + 1, 0) for index in range(len(units))]
die = data["die"]
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.DBox(*die))
for name, master, x1, y1, x2, y2 in data["boxes"]:
    unit = int(master)
    top.shapes(layers[unit]).insert(pya.DBox(x1, y1, x2, y2))

overflow = layout.layer(101, 0)
for box in data["congestion"]:
    top.shapes(overflow).insert(pya.DBox(*box))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
properties = pya.LayerPropertiesNode()
properties.source = "100/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)
for index, (label, colour) in enumerate(units):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = pya.LayerPropertiesNode()
properties.source = "101/0"
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
view.save_image(png_file, int(width), int(height))
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--congestion", help="global-route congestion report to overlay")
    parser.add_argument("--spares", action="store_true", help="spare cells in red, other cells in grey")
    arguments = parser.parse_args()
    units = SPARES if arguments.spares else UNITS
    if not os.path.exists(arguments.odb):
        sys.exit(f"layout_picture: {arguments.odb} is missing")

    with tempfile.TemporaryDirectory() as scratch:
        dump_file = os.path.join(scratch, "boxes.json")
        dump_script = os.path.join(scratch, "dump.py")
        with open(dump_script, "w") as handle:
            handle.write(DUMP_SCRIPT)
        subprocess.run(["openroad", "-python", "-no_splash", "-exit", dump_script,
                        arguments.odb, dump_file], check=True, stdout=subprocess.DEVNULL)

        # Unit index of each instance
        data = json.load(open(dump_file))
        patterns = [re.compile(pattern) for _, pattern, _ in units]
        for box in data["boxes"]:
            name = box[0]
            box[1] = next(index for index, pattern in enumerate(patterns) if pattern.search(name))
        data["congestion"] = []
        if arguments.congestion:
            text = open(arguments.congestion).read()
            for match in re.finditer(r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
                data["congestion"].append([float(value) for value in match.groups()[1:]])
            if not data["congestion"]:
                sys.exit(f"layout_picture: no overflow found in {arguments.congestion}")
        with open(dump_file, "w") as handle:
            json.dump(data, handle)
        units_file = os.path.join(scratch, "units.json")
        with open(units_file, "w") as handle:
            json.dump([[label, colour] for label, _, colour in units], handle)

        draw_script = os.path.join(scratch, "draw.py")
        with open(draw_script, "w") as handle:
            handle.write(DRAW_SCRIPT)
        die = data["die"]
        height = int(arguments.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
        subprocess.run(["klayout", "-zz", "-r", draw_script,
                        "-rd", f"dump_file={dump_file}",
                        "-rd", f"units_file={units_file}",
                        "-rd", f"png_file={arguments.png}",
                        "-rd", f"width={arguments.width}",
                        "-rd", f"height={height}"], check=True)
    if not os.path.exists(arguments.png):
        sys.exit("layout_picture: no picture was written")
    print("layout_picture: " + ", ".join(label for label, _, _ in units))


if __name__ == "__main__":
    main()
