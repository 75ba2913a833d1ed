#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_liberty.py
# Port figures and supply pins of the timing model
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

CHECKS    = {"setup_rising": "setup", "hold_rising": "hold"}
OUTPUT    = "rising_edge"
AGREEMENT = 0.001              # plain check figure against write_timing_model, ns


def fail(message):
    sys.exit(f"handoff_liberty: {message}")


def read_figures(path):
    checks = {}
    outputs = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        key = (row["port"], row["clock"], row["check"], row["edge"])
        if row["check"] == "output":
            outputs[key] = (float(row["plain"]), float(row["load"]))
        else:
            checks[key] = (float(row["plain"]), float(row["derated"]))
    if not checks or not outputs:
        fail(f"{path} lacks port checks or clock-to-output figures")
    return checks, outputs


def interpolate(index, values, load):
    """Linear in load, and beyond the ends from the end segments."""
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


def numbers(text):
    return [float(value) for value in text.split(",")]


def supply_pins(text, supplies):
    """Supply pins as pg_pin groups, with the library's voltage map."""
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not voltage:
        fail("the model has no nom_voltage")
    maps = []
    for name, kind in supplies.items():
        pattern = rf'^(\s*)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}}\n'
        level = voltage.group(1) if kind == "primary_power" else "0.0"
        replacement = rf'\1pg_pin("{name}") {{\n\1  voltage_name : {name};\n\1  pg_type : {kind};\n\1}}\n'
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if count != 1:
            fail(f"the model has no plain input pin {name} to turn into a supply pin")
        maps.append(f"  voltage_map ({name}, {level});\n")
    return text[:voltage.end()] + "\n" + "".join(maps) + text[voltage.end():]


def main():
    parser = argparse.ArgumentParser(description="Port figures and supply pins of the timing model")
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model")
    parser.add_argument("--figures", required=True, help="port figures from handoff_model.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--power", default="VPWR")
    parser.add_argument("--ground", default="VGND")
    args = parser.parse_args()

    checks, outputs = read_figures(args.figures)
    lines = open(args.model).read().splitlines(keepends=True)

    # =========================================================================
    # Setup, hold and clock to output
    # =========================================================================

    # Check arcs take the derated figure. Output tables move by one offset
    # each, so that they give the plain figure at the pin capacitance plus
    # the SDC's load, and keep the driver's slope around it.
    pin = capacitance = related = kind = table = index = None
    used = set()
    kept = []
    largest = {"check": (0.0, None), "output": (0.0, None)}
    for number, line in enumerate(lines):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin, capacitance, related, kind = match.group(1), None, None, None
        elif pin and capacitance is None and (match := re.match(r"\s*capacitance : ([0-9.]+);", line)):
            capacitance = float(match.group(1))
        elif re.match(r"\s*timing\(\)", line):
            related, kind = None, None
        elif match := re.match(r'\s*related_pin : "([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type : (\w+)", line):
            kind = match.group(1)
            if kind not in CHECKS and kind != OUTPUT and re.search(r"setup|hold|recovery|removal|edge", kind):
                fail(f"{pin}: timing type {kind} is not one this script handles")
        elif match := re.match(r"\s*(\w+)\((?:scalar|\w+)\)\s*\{", line):
            table, index = match.group(1), None
        elif match := re.match(r'\s*index_1\("([^"]+)"\)', line):
            index = numbers(match.group(1))
        elif match := re.match(r'(\s*values\(")([^"]+)("\);.*)', line, re.S):
            head, body, tail = match.groups()
            if kind in CHECKS and table in ("rise_constraint", "fall_constraint"):
                key = (pin, related, CHECKS[kind], table.split("_")[0])
                if key not in checks:
                    kept.append(" ".join(key))
                    continue
                plain, derated = checks[key]
                value = float(body)
                if abs(plain - value) > AGREEMENT:
                    fail(f"{' '.join(key)}: write_timing_model gives {value:.5f} ns, the worst check {plain:.5f} ns")
                lines[number] = f"{head}{derated:.5f}{tail}"
                change = derated - value
            elif kind == OUTPUT and table in ("cell_rise", "cell_fall"):
                key = (pin, related, "output", table.split("_")[1])
                if key not in outputs or index is None or capacitance is None:
                    fail(f"{' '.join(key)}: no clock-to-output figure, load axis or pin capacitance")
                plain, load = outputs[key]
                values = numbers(body)
                change = plain - interpolate(index, values, capacitance + load)
                lines[number] = f"{head}{','.join(f'{value + change:.5f}' for value in values)}{tail}"
            else:
                continue
            used.add(key)
            group = "output" if key[2] == "output" else "check"
            if abs(change) > abs(largest[group][0]):
                largest[group] = (change, key)

    missing = sorted((set(checks) | set(outputs)) - used)
    if missing:
        fail(f"{len(missing)} port figures have no arc in the model, first {' '.join(missing[0])}")
    for group, label in (("check", "setup and hold arcs derated"), ("output", "clock-to-output tables moved")):
        count = sum(1 for key in used if (key[2] == "output") == (group == "output"))
        change, key = largest[group]
        print(f"handoff_liberty: {count} {label}, largest change {change:+.3f} ns at "
              f"{' '.join(key) if key else 'none'}")
    for arc in kept:
        print(f"handoff_liberty: kept as written, no clocked check in the block: {arc}")

    # =========================================================================
    # Library
    # =========================================================================

    text = "".join(lines)
    text = supply_pins(text, {args.power: "primary_power", args.ground: "primary_ground"})
    note = ("Generated by OpenROAD write_timing_model and flow/handoff_liberty.py. Setup and hold carry "
            "the block's derates, delays are plain and fit at the SDC's load. SRAM figures rest on its "
            "typical view.")
    text, count = re.subn(r'^(\s*comment\s*:\s*)"[^"]*";', rf'\1"{note}";', text, count=1, flags=re.M)
    if count != 1:
        fail("the model has no comment attribute")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
