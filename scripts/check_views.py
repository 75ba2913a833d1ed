#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Hand-off views read back against the routed block
# -----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from handoff_sdc import flatten  # noqa: E402
from openroad_sessions import run_sessions  # noqa: E402

CELL_LIBS    = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
TECH_LEF     = "sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef"
SRAM_MASTER  = "sky130_sram_2kbyte_1rw1r_32x512_8"
OBSTRUCTED   = {"li1", "met1", "met2", "met3", "met4"}
SUPPLY_LAYER = "met5"
TOLERANCE    = 0.005           # Liberty figure against the block, ns

# The Liberty holds 10 fs, and a faithful view agrees to 0.01 ps on run5.
# A view timed with another corner's SPEF is off by 156 ps or more at ss,
# so 5 ps leaves room for rounding and still finds a wrong input.

# Corner name, nominal voltage and temperature, from the fastest RC up
CORNERS = {
    "ff_n40C_1v95": (1.95, -40.0),
    "tt_025C_1v80": (1.80, 25.0),
    "ss_100C_1v60": (1.60, 100.0),
}

FIGURES = ["setup", "hold", "clock to output, late", "clock to output, early"]

# Both sides are timed by one method. The uncertainty is set to 0, so a
# setup figure is the period less the port arrival and the slack, and a hold
# figure the port arrival less the slack. Clock to output is the arrival at
# the port from the clock edge at the block's clock pin.
MEASURE = """
proc worst_check {{kind ends}} {{
  set worst ""
  foreach end $ends {{
    if {{[$end $kind] && ($worst eq "" || [$end slack] < [$worst slack])}} {{
      set worst $end
    }}
  }}
  return $worst
}}

proc through_sram {{end}} {{
  global sram_instances
  foreach point [get_property $end points] {{
    set name [get_full_name [get_property $point pin]]
    if {{[info exists sram_instances([file dirname $name])]}} {{
      return 1
    }}
  }}
  return 0
}}

proc port_figures {{}} {{
  global sram_instances
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == {sram}"] {{
    set sram_instances([get_full_name $cell]) 1
  }}
  foreach port [all_inputs -no_clocks] {{
    foreach clock [all_clocks] {{
      set period [get_property $clock period]
      foreach {{check delay}} {{setup max hold min}} {{
        foreach edge {{rise fall}} {{
          set worst [worst_check is_check [find_timing_paths -${{edge}}_from $port -to $clock -path_delay $delay]]
          if {{$worst eq ""}} continue
          set start [get_property [lindex [get_property $worst points] 0] arrival]
          set slack [sta::time_sta_ui [$worst slack]]
          set figure [expr {{$check eq "setup" ? $period - $start - $slack : $start - $slack}}]
          puts "figure [get_full_name $port] [get_name $clock] $check $edge $figure [through_sram $worst]"
        }}
      }}
    }}
  }}
  foreach port [all_outputs] {{
    foreach clock [all_clocks] {{
      foreach {{check delay}} {{late max early min}} {{
        foreach edge {{rise fall}} {{
          set worst [worst_check is_output_delay [find_timing_paths -from $clock -${{edge}}_to $port -path_delay $delay]]
          if {{$worst eq ""}} continue
          set figure [sta::time_sta_ui [$worst data_arrival_time]]
          puts "figure [get_full_name $port] [get_name $clock] $check $edge $figure [through_sram $worst]"
        }}
      }}
    }}
  }}
}}
"""

BLOCK = """read_liberty {cell_lib}
read_liberty {sram_lib}
read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_clock_uncertainty 0 [all_clocks]
suppress_message STA 1010
{measure}
port_figures

set block [ord::get_db_block]
set die   [$block getDieArea]
puts "cell [$block getName]"
puts "size [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
foreach bterm [$block getBTerms] {{
  puts "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}
puts "end"
"""

# The SDC derates the SRAM's library cell, so the SRAM view is read here too.
# Without it the derate list is empty and the SRAM derate falls on the block.
MODEL = """read_lef {tech_lef}
read_lef {lef}
read_liberty {lib}
read_liberty {sram_lib}
read_verilog {wrapper}
link_design views_top
set ::clock_tree_built 1
read_sdc {sdc}
set_clock_uncertainty 0 [all_clocks]
suppress_message STA 1010
{measure}
port_figures

set master [[ord::get_db] findMaster {cell}]
puts "macro [$master getType] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
set shapes {{}}
foreach mterm [$master getMTerms] {{
  set layers {{}}
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      set layer [[$box getTechLayer] getName]
      lappend layers $layer
      if {{[$mterm getSigType] eq "SIGNAL"}} {{
        lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }}
    }}
  }}
  puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [join [lsort $layers] ,]"
}}
foreach box [$master getObstructions] {{
  set layer [[$box getTechLayer] getName]
  puts "obstruction $layer"
  foreach shape $shapes {{
    lassign $shape name pin_layer x0 y0 x1 y1
    if {{$pin_layer eq $layer && [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}} {{
      puts "covered $name $layer"
    }}
  }}
}}
puts "end"
"""

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def instances(path):
    """Cell of each instance in a flat gate netlist."""
    found = {}
    for cell, name in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", open(path).read(), re.M):
        if cell not in ("module", "input", "output", "inout", "wire"):
            found[name] = cell
    return found


def module_ports(path):
    """Module name and (direction, range, name) of each port of a netlist."""
    text = open(path).read()
    header = re.search(r"^module\s+(\w+)\s*\(", text, re.M)
    if not header:
        fail(f"{path} has no module")
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)
    return header.group(1), [(direction, width.strip(), name) for direction, width, name in ports]


def bits(ports):
    names = {}
    for direction, width, name in ports:
        if width:
            high, low = map(int, width[1:-1].split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                names[f"{name}[{index}]"] = direction
        else:
            names[name] = direction
    return names


def spef_capacitance(path):
    """Design name and summed net capacitance of a SPEF, in pF."""
    design = None
    total = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                total += float(line.split()[2])
                nets += 1
    return design, nets, total


def liberty_conditions(path):
    text = open(path).read()
    found = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        found[key] = float(match.group(1)) if match else None
    found["pg_pins"] = dict(re.findall(r'pg_pin\("(\w+)"\)\s*\{[^}]*pg_type\s*:\s*(\w+)\s*;', text))
    found["pins"] = dict(re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))
    return found


def read_session(log, label):
    if not re.search(r"^end$", log, re.M):
        fail(f"{label} session stopped before the end of its report")
    errors = re.findall(r"^\[ERROR.*$|^Error:.*$", log, re.M)
    if errors:
        fail(f"{label} session: {errors[0]}")
    figures = {}
    for port, clock, check_kind, edge, value, sram in re.findall(
            r"^figure (\S+) (\S+) (\S+) (\S+) (\S+) ([01])$", log, re.M):
        figures[(port, clock, check_kind, edge)] = (float(value), sram == "1")
    return figures


def session_environment():
    environment = dict(os.environ)
    environment.pop("TRAC_SCAN_FREE", None)
    return environment


def main():
    parser = argparse.ArgumentParser(description="Hand-off views read back against the routed block")
    parser.add_argument("--views", required=True, help="folder of one revision's views")
    parser.add_argument("--revision", required=True, help="file stem of the views, as trac or trac_eco")
    parser.add_argument("--odb", required=True, help="final database of the revision")
    parser.add_argument("--netlist", required=True, help="final netlist written by the flow")
    parser.add_argument("--gds", required=True, help="final GDS written by the flow")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="largest difference, ns")
    parser.add_argument("--build", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    start = time.time()
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    stem = os.path.join(os.path.abspath(args.views), args.revision)
    views = {"gds": stem + ".gds", "netlist": stem + ".v", "lef": stem + ".lef",
             "func": stem + "_func.sdc", "shift": stem + "_shift.sdc"}
    for corner in CORNERS:
        views[f"spef {corner}"] = f"{stem}_{corner}.spef"
        views[f"lib {corner}"] = f"{stem}_{corner}.lib"
    sources = [args.odb, args.netlist, args.gds, args.func_sdc, args.shift_sdc, args.sram_lib,
               os.path.join(pdk_root, TECH_LEF)] + [os.path.join(pdk_root, CELL_LIBS, f"sky130_fd_sc_hd__{corner}.lib")
                                                    for corner in CORNERS]
    for path in list(views.values()) + sources:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # =========================================================================
    # Copies and netlist
    # =========================================================================

    check(digest(views["gds"]) == digest(args.gds), f"GDS equals {args.gds}")
    check(open(views["func"]).read() == flatten(args.func_sdc) + "\n",
          f"functional SDC equals {args.func_sdc} with its sourced files inline")
    check(open(views["shift"]).read() == flatten(args.shift_sdc) + "\n",
          f"shift SDC equals {args.shift_sdc} with its sourced files inline")

    cell, ports = module_ports(views["netlist"])
    ours = instances(views["netlist"])
    flows = instances(args.netlist)
    extra = {name: master for name, master in ours.items() if name not in flows}
    extra_cells = sorted(set(extra.values()))
    missing = [name for name in flows if name not in ours or ours[name] != flows[name]]
    check(not missing and extra_cells in ([], ["sky130_fd_sc_hd__diode_2"]),
          f"netlist has the flow netlist's {len(flows)} instances and {len(extra)} antenna diodes "
          f"({len(missing)} missing or changed, others added: {[c for c in extra_cells if 'diode' not in c]})")
    port_bits = bits(ports)

    # =========================================================================
    # Parasitics
    # =========================================================================

    totals = {}
    for corner in CORNERS:
        design, nets, total = spef_capacitance(views[f"spef {corner}"])
        totals[corner] = total
        check(design == cell and nets > 0, f"{corner} SPEF of {design}, {nets} nets, {total:.1f} pF in all")
    ordered = list(CORNERS)
    check(all(totals[a] < totals[b] for a, b in zip(ordered, ordered[1:])),
          "net capacitance rises from ff through tt to ss, so each SPEF has its corner's RC rules")

    # =========================================================================
    # Sessions
    # =========================================================================

    # The driving cell is left out on both sides, as in the views
    text = flatten(args.func_sdc)
    text, count = re.subn(r"^\s*set_driving_cell\s.*$", "", text, flags=re.M)
    if count == 0:
        fail(f"{args.func_sdc} has no set_driving_cell line")
    sdc = os.path.join(build, "func_no_driver.sdc")
    open(sdc, "w").write(text)

    wrapper = os.path.join(build, "views_top.v")
    with open(wrapper, "w") as out:
        out.write("// Generated by scripts/check_views.py\n")
        out.write(f"module views_top ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        out.write(f"  {cell} u_block ({', '.join(f'.{name}({name})' for _, _, name in ports)});\n")
        out.write("endmodule\n")

    measure = MEASURE.format(sram=SRAM_MASTER)
    results = {}
    for corner in CORNERS:
        cell_lib = os.path.join(pdk_root, CELL_LIBS, f"sky130_fd_sc_hd__{corner}.lib")
        scripts = []
        for side, template in (("block", BLOCK), ("model", MODEL)):
            script = os.path.join(build, f"{side}_{corner}.tcl")
            with open(script, "w") as out:
                out.write(template.format(
                    cell_lib=cell_lib, sram_lib=os.path.abspath(args.sram_lib), odb=os.path.abspath(args.odb),
                    spef=views[f"spef {corner}"], sdc=sdc, measure=measure, tech_lef=os.path.join(pdk_root, TECH_LEF),
                    lef=views["lef"], lib=views[f"lib {corner}"], wrapper=wrapper, cell=cell))
            scripts.append((f"{side}_{corner}", script))
        results[corner] = run_sessions(dict(scripts), build, args.timeout, threads=2, cwd=build,
                                       env=session_environment())

    # =========================================================================
    # LEF abstract
    # =========================================================================

    block_log = results[ordered[-1]][f"block_{ordered[-1]}"]
    model_log = results[ordered[-1]][f"model_{ordered[-1]}"]
    block_ports = {name: (io, sig) for name, io, sig in re.findall(r"^port (\S+) (\S+) (\S+)$", block_log, re.M)}
    lef_pins = {name: (io, sig, layers.split(","))
                for name, io, sig, layers in re.findall(r"^pin (\S+) (\S+) (\S+) (\S*)$", model_log, re.M)}
    size = re.search(r"^size (\S+) (\S+)$", block_log, re.M).groups()
    macro = re.search(r"^macro (\S+) (\S+) (\S+)$", model_log, re.M)
    check(re.search(r"^cell (\S+)$", block_log, re.M).group(1) == cell,
          f"database block and netlist module are both {cell}")
    check(macro is not None and macro.group(1) == "BLOCK" and
          all(abs(float(a) - float(b)) < 1e-3 for a, b in zip(macro.groups()[1:], size)),
          f"LEF macro {cell} is a BLOCK of {size[0]} by {size[1]} um, as the database's die")

    signal = {name for name, (io, sig) in block_ports.items() if sig not in ("POWER", "GROUND")}
    lef_signal = {name for name, (io, sig, _) in lef_pins.items() if sig not in ("POWER", "GROUND")}
    check(signal == lef_signal == set(port_bits),
          f"{len(signal)} signal ports in the database, {len(lef_signal)} LEF pins, {len(port_bits)} netlist port bits")
    wrong = [name for name in signal & lef_signal if block_ports[name][0] != lef_pins[name][0]]
    check(not wrong, f"LEF pin directions match the database ({len(wrong)} differ)")

    supplies = {name: sig for name, (io, sig) in block_ports.items() if sig in ("POWER", "GROUND")}
    for name, sig in sorted(supplies.items()):
        pin = lef_pins.get(name)
        check(pin is not None and pin[1] == sig and set(pin[2]) == {SUPPLY_LAYER},
              f"LEF pin {name} USE {sig} on {SUPPLY_LAYER} alone "
              f"({len(pin[2]) if pin else 0} shapes on {','.join(sorted(set(pin[2]))) if pin else 'none'})")
    check({sig for sig in supplies.values()} == {"POWER", "GROUND"}, "the database has a power and a ground port")

    obstructions = set(re.findall(r"^obstruction (\S+)$", model_log, re.M))
    covered = re.findall(r"^covered (\S+) (\S+)$", model_log, re.M)
    check(obstructions == OBSTRUCTED, f"LEF obstructions on {', '.join(sorted(obstructions))} "
          f"({', '.join(sorted(OBSTRUCTED))} expected)")
    check(not covered, f"no obstruction covers a signal pin on its layer ({len(covered)} do)")

    # =========================================================================
    # Liberty and timing
    # =========================================================================

    tables = {}
    sram_arcs = 0
    for corner, (voltage, temperature) in CORNERS.items():
        conditions = liberty_conditions(views[f"lib {corner}"])
        check(conditions["nom_voltage"] == voltage and conditions["nom_temperature"] == temperature,
              f"{corner} Liberty at {conditions['nom_voltage']} V and {conditions['nom_temperature']} C")
        check(conditions["pg_pins"] == {name: f"primary_{sig.lower()}" for name, sig in supplies.items()},
              f"{corner} Liberty supply pins {conditions['pg_pins']}")
        model_log = results[corner][f"model_{corner}"]
        liberty = conditions["pins"]
        wrong = [name for name in signal & set(liberty) if liberty[name] != port_bits[name]]
        check(set(liberty) == signal and not wrong, f"{corner} Liberty has the {len(signal)} signal ports "
              f"with the netlist's directions ({len(set(liberty) ^ signal)} differ in name, {len(wrong)} in direction)")

        block = read_session(results[corner][f"block_{corner}"], f"block {corner}")
        model = read_session(model_log, f"model {corner}")
        only_block = sorted(set(block) - set(model))
        only_model = sorted(set(model) - set(block))
        check(not only_block, f"{corner} every port figure of the block has a Liberty arc "
              f"({len(only_block)} missing{', first ' + ' '.join(only_block[0]) if only_block else ''})")
        check(not only_model, f"{corner} every Liberty arc has a port figure in the block "
              f"({len(only_model)} extra{', first ' + ' '.join(only_model[0]) if only_model else ''})")
        for key in set(block) & set(model):
            kind = key[2] if key[2] in ("setup", "hold") else f"clock to output, {key[2]}"
            difference = model[key][0] - block[key][0]
            sram_arcs += block[key][1]
            entry = tables.setdefault((corner, kind), {"count": 0, "worst": None})
            entry["count"] += 1
            if entry["worst"] is None or abs(difference) > abs(entry["worst"][0]):
                entry["worst"] = (difference, key, block[key][0], model[key][0], block[key][1])

    over = []
    print()
    print(f"{'Corner':<14}{'Figure':<24}{'Arcs':>6}{'Worst (ps)':>12}  {'Block (ns)':>10}{'Liberty (ns)':>13}  Arc")
    for corner in CORNERS:
        for kind in FIGURES:
            entry = tables.get((corner, kind))
            if entry is None:
                check(False, f"{corner} has no {kind} figure")
                continue
            difference, key, block_value, model_value, sram = entry["worst"]
            arc = f"{key[0]} from {key[1]} {key[3]}" + (" (SRAM)" if sram else "")
            print(f"{corner:<14}{kind:<24}{entry['count']:>6}{difference * 1000:>+12.2f}  "
                  f"{block_value:>10.3f}{model_value:>13.3f}  {arc}")
            if abs(difference) > args.tolerance:
                over.append(f"{corner} {kind}: {key[0]} differs by {difference * 1000:+.2f} ps, "
                            f"over {args.tolerance * 1000:.1f} ps")
    print()
    print(f"note: the SRAM has a typical view only ({os.path.basename(args.sram_lib)}), which serves every "
          f"corner, so a figure through the SRAM is an estimate; {sram_arcs} of the compared port "
          f"figures pass through an SRAM")
    print(f"note: the Liberty holds one clock-to-output arc for each output, so its early figure is the late "
          f"arc with the early derate")
    print(f"run time             {time.time() - start:.0f} s")

    for failure in over:
        print(f"FAIL  {failure}")
    failures.extend(over)
    if failures:
        print(f"{len(failures)} failures")
        sys.exit(1)
    print(f"PASS  views of {args.revision} agree with the block within {args.tolerance * 1000:.1f} ps at every corner")


if __name__ == "__main__":
    main()
