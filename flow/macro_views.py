#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# macro_views.py
# Run-time SRAM views and corner wire RC
# -----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Platform wire RC (sky130hd setRC.tcl), taken as the nominal corner
NOMINAL_RC = {
    "li1":  (7.176e-02, 1.499e-04),
    "met1": (8.929e-04, 1.72375e-04),
    "met2": (8.929e-04, 1.36233e-04),
    "met3": (1.567e-04, 2.14962e-04),
    "met4": (1.567e-04, 1.48128e-04),
    "met5": (1.781e-05, 1.54087e-04),
}
VIA_RESISTANCE = {
    "mcon": 9.249146e-3,
    "via":  4.5e-3,
    "via2": 3.368786e-3,
    "via3": 0.376635e-3,
    "via4": 0.00580e-3,
}
RULE_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def liberty_without_pin_slew(text):
    # The SRAM view puts 0.04 ns on its address and mask buses, which no cell
    # can drive at the slow corner. The SDC holds these pins instead.
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:", line)]
    if len(lines) - len(kept) == 0:
        sys.exit(f"{SRAM}: no pin max_transition found in the Liberty view")
    return "".join(kept)


def lef_with_gate_area(text, area):
    # The kit's LEF carries no antenna data, so the router would leave long
    # nets into the SRAM unprotected. Each input gets a gate area.
    output = []
    pins = 0
    for line in text.splitlines(keepends=True):
        output.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            output.append(f"{indent}ANTENNAGATEAREA {area} ;\n")
            pins += 1
    if pins == 0:
        sys.exit(f"{SRAM}: no input pins found in the LEF view")
    text = "".join(output)
    return re.sub(r"^VERSION 5\.4 ;", "VERSION 5.7 ;", text, flags=re.M), pins


def rule_tables(path):
    # Resistance and capacitance per um of a minimum-width wire over the
    # substrate, at twice its width from each neighbour, from OpenRCX rules
    text = pathlib.Path(path).read_text()
    tables = {}
    pattern = r"Metal (\d+) (RESOVER|OVER) 0\nDIST count \d+ width ([\d.]+)\n(.*?)END DIST"
    for number, kind, width, body in re.findall(pattern, text, flags=re.S):
        rows = [[float(value) for value in line.split()] for line in body.strip().splitlines()]
        layer = RULE_LAYERS[int(number) - 1]
        if kind == "RESOVER":
            tables.setdefault(layer, {})["resistance"] = rows[0][3]
        else:
            spacing = 2 * float(width)
            row = min(rows[:-1], key=lambda row: abs(row[0] - spacing))
            tables.setdefault(layer, {})["capacitance"] = 2 * row[1] + row[2]
    return tables


def layer_rc(rules_nominal, corners):
    nominal = rule_tables(rules_nominal)
    lines = []
    for corner, rules in corners:
        scaled = rule_tables(rules)
        lines.append(f"# {corner}: {pathlib.Path(rules).name}")
        for layer, (resistance, capacitance) in NOMINAL_RC.items():
            r_scale = scaled[layer]["resistance"] / nominal[layer]["resistance"]
            c_scale = scaled[layer]["capacitance"] / nominal[layer]["capacitance"]
            lines.append(
                f"set_layer_rc -corner {corner} -layer {layer:4} "
                f"-resistance {resistance * r_scale:.5e} -capacitance {capacitance * c_scale:.5e}"
            )
        for via, resistance in VIA_RESISTANCE.items():
            lines.append(f"set_layer_rc -corner {corner} -via {via:4} -resistance {resistance:.5e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -layers {{met2 met3}}")
        lines.append(f"set_wire_rc -corner {corner} -clock  -layers {{met3 met4}}")
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", required=True, help="sky130A folder")
    parser.add_argument("--out", required=True, help="folder for the views")
    parser.add_argument("--gate-area", default="0.06")
    parser.add_argument("--corners", nargs="+", default=["slow:max", "fast:min"],
                        help="CORNER:RULES pairs, RULES one of min, nom, max")
    args = parser.parse_args()

    pdk = pathlib.Path(args.pdk)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    macros = pdk / "libs.ref" / "sky130_sram_macros"
    liberty = macros / "lib" / f"{SRAM}_TT_1p8V_25C.lib"
    (out / liberty.name).write_text(liberty_without_pin_slew(liberty.read_text()))

    lef, pins = lef_with_gate_area((macros / "lef" / f"{SRAM}.lef").read_text(), args.gate_area)
    (out / f"{SRAM}.lef").write_text(lef)

    rules = pdk / "libs.tech" / "openlane"
    corners = []
    for pair in args.corners:
        corner, kind = pair.split(":")
        corners.append((corner, rules / f"rules.openrcx.sky130A.{kind}.calibre"))
    (out / "layer_rc.tcl").write_text(layer_rc(rules / "rules.openrcx.sky130A.nom.calibre", corners))

    print(f"{out}: {liberty.name}, {SRAM}.lef ({pins} input pins), layer_rc.tcl")


if __name__ == "__main__":
    main()
