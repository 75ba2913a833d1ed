#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_tree.py
# Clock trees: the core clock's insertion delay, skew, SRAM pins, readout port
# registers and power, and the clock-path slew of every clock port's tree
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import statistics
import time

from openroad_sessions import fail, finish, run_sessions
from openroad_sessions import pdk_root as openroad_pdk_root

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS     = os.path.join(ROOT, "build/flow/results/sky130hd/trac/base")
VIEWS       = os.path.join(ROOT, "build/flow/views")
MODES       = {"func": os.path.join(ROOT, "flow/trac_func.sdc"), "shift": os.path.join(ROOT, "flow/trac_shift.sdc")}
CELL_LIBS   = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB    = f"{SRAM_MASTER}_TT_1p8V_25C.lib"
SRAM_PINS   = 20
CLOCK       = "core_clk"       # the clock whose insertion delay, skew and SRAM pins are held
CLOCKS      = ["core_clk", "ctl_clk"]   # every clock port: each tree's pins are read for slew
LIMIT       = 0.5              # SRAM clock pin from the register mean, ns
SKEW        = 0.40             # register skew at the slow corner, ns (the base's; 0.5 on the ECO revision)
INSERTION   = 5.0              # mean register insertion delay at the slow corner, ns
SPARE_FLOPS = 2                # core clock spare flops in each spare cluster
CLOCK_POWER = 36.0             # clock network power at tt in the workload, mW, from sign-off's power report
# The readout port registers' earliest arrival against the register mean at
# ss may not fall below release 1.0's (run14, measured on run15's identical
# databases by this check): the readout inputs are timed from the mean
# arrival, and the ECO can move neither the tree nor the latency. The
# registers are found from the ports by the flow's own script.
READOUT_SCRIPT = os.path.join(ROOT, "flow/readout_registers.tcl")

# Sign-off corners, with the flow's layer resistance where no SPEF is given.
# The flow has no typical layer view, so an estimate there uses the slow one.
CORNERS = {
    "ss_100C_1v60": ("sky130_fd_sc_hd__ss_100C_1v60.lib", "slow"),
    "tt_025C_1v80": ("sky130_fd_sc_hd__tt_025C_1v80.lib", "slow"),
    "ff_n40C_1v95": ("sky130_fd_sc_hd__ff_n40C_1v95.lib", "fast"),
}
SLOW = "ss_100C_1v60"

# Each corner runs in its own session, so that a pin's arrival and slew are
# that corner's. A walk starts at each clock port and passes buffers,
# inverters and clock gates. Every other pin that it reaches is a sink.
MEASURE = """define_corners {corner}
read_liberty -corner {corner} {cell_lib}
read_liberty -corner {corner} {sram_lib}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}

set block  [ord::get_db_block]
set period [get_property [get_clocks {clock}] period]
puts "period $period"
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getName] eq "{sram}"}} {{
    puts "macro [$inst getName]"
  }}
}}

set registers {{}}
foreach pin [all_registers -clock_pins] {{
  dict set registers [get_full_name $pin] 1
}}

# Registers that capture the readout inputs and launch the readout outputs
source {readout_script}
foreach group {{inputs outputs}} {{
  foreach name [readout_registers [ord::get_db_block] $group] {{
    puts "readout $group $name"
  }}
}}

# Spare flops and the port that clocks each, through buffers and inverters
foreach inst [$block getInsts] {{
  if {{[string match spare_*_tie [$inst getName]]}} {{
    puts "spare_cluster [$inst getName]"
  }}
  if {{![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"}} continue
  set net [[$inst findITerm CLK] getNet]
  set source none
  while {{$net ne "NULL"}} {{
    set bterms [$net getBTerms]
    if {{[llength $bterms]}} {{
      set source [[lindex $bterms 0] getName]
      break
    }}
    set inputs {{}}
    foreach iterm [$net getITerms] {{
      if {{![$iterm isOutputSignal]}} continue
      foreach input [[$iterm getInst] getITerms] {{
        if {{[$input isInputSignal]}} {{
          lappend inputs $input
        }}
      }}
    }}
    if {{[llength $inputs] != 1}} break
    set net [[lindex $inputs 0] getNet]
  }}
  puts "spare [$inst getName]/CLK $source"
}}
# Clock networks, one walk from each clock port
proc walk_clock {{clock_port}} {{
set block  [ord::get_db_block]
set period [get_property [get_clocks $clock_port] period]
global registers
set port  [$block findBTerm $clock_port]
set nets  [list [list [get_nets [[$port getNet] getName]] 0 0]]
set seen  {{}}
set stages 0
set gates 0
while {{[llength $nets]}} {{
  set next {{}}
  foreach item $nets {{
    lassign $item net inverted gated
    foreach pin [get_pins -of_objects $net] {{
      set name [get_full_name $pin]
      if {{[dict exists $seen $name]}} continue
      dict set seen $name 1
      puts "pin $clock_port $name [get_property $pin slew_max]"
      if {{[get_property $pin direction] ne "input"}} continue

      set cell   [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set lib    [get_lib_cells -of_objects $cell]
      set terminal [get_property $pin lib_pin_name]
      set follow 0
      set flipped $inverted
      set behind $gated
      if {{$master ne "{sram}" && ([get_property $lib is_buffer] || [get_property $lib is_inverter])}} {{
        incr stages
        set follow 1
        set flipped [expr {{$inverted ^ [get_property $lib is_inverter]}}]
      }} elseif {{[regexp {{dlclkp}} $master] && $terminal eq "CLK"}} {{
        incr gates
        set follow 1
        set behind 1
      }}
      if {{$follow}} {{
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {{
          set output_net [get_nets -quiet -of_objects $output]
          if {{$output_net ne ""}} {{
            lappend next [list $output_net $flipped $behind]
          }}
        }}
        continue
      }}

      # Sinks: the edge that clocks the pin, and the source edge behind it
      if {{$master eq "{sram}"}} {{
        set kind sram
      }} elseif {{[dict exists $registers $name]}} {{
        set kind register
      }} else {{
        set kind other
      }}
      set edge   [expr {{$terminal eq "CLK_N" ? "fall" : "rise"}}]
      set source [expr {{($edge eq "fall") ^ $inverted ? $period / 2.0 : 0.0}}]
      puts "sink $clock_port $kind $name [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge] $source"
      if {{$gated}} {{
        puts "gated $clock_port $name"
      }}
    }}
  }}
  set nets $next
}}
puts "tree $clock_port $stages $gates"
}}
foreach clock_port {{{clocks}}} {{
  walk_clock $clock_port
}}
puts "end"
"""


SOURCE_JOIN = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]((?:\s+[\w.]+)+)\]\s*$")
SOURCE_PLAIN = re.compile(r"^\s*source\s+([\w./-]+)\s*$")


def clock_path_limit(sdc, depth=0):
    """Smallest clock-path transition limit that the SDC sets, with the SDCs
    that it sources, or None. A source line that can't be read fails."""
    if depth > 8:
        fail(f"{sdc}: sources nest too deep")
    limits = []
    for line in open(sdc):
        line = line.split("#")[0]
        if re.match(r"^\s*source\b", line):
            joined, plain = SOURCE_JOIN.match(line), SOURCE_PLAIN.match(line)
            if joined:
                path = os.path.join(os.path.dirname(sdc), *joined.group(1).split())
            elif plain:
                path = os.path.join(os.path.dirname(sdc), plain.group(1))
            else:
                fail(f"{sdc}: can't read the sourced file in '{line.strip()}'")
            if not os.path.isfile(path):
                fail(f"{sdc}: sources {path}, which is missing")
            inner = clock_path_limit(os.path.normpath(path), depth + 1)
            if inner is not None:
                limits.append(inner)
            continue
        if "set_max_transition" not in line or "-clock_path" not in line:
            continue
        words = [word for word in line.split() if not word.startswith("-")]
        try:
            limits.append(float(words[1]))
        except (IndexError, ValueError):
            fail(f"{sdc}: can't read the limit in '{line.strip()}'")
    return min(limits) if limits else None


def layer_rc(path, corner, view):
    """Wire and layer resistance of one corner from the flow's view."""
    lines = [line for line in open(path) if re.search(rf"-corner\s+{view}\b", line)]
    if not any(line.startswith("set_wire_rc") for line in lines):
        fail(f"{path} sets no wire resistance for the {view} corner")
    lines = [re.sub(rf"-corner\s+{view}\b", f"-corner {corner}", line) for line in lines]
    # The estimate gives the tree's nets the signal wire, so signal wires take
    # the clock layers here, since only clock nets are measured
    clock = next((line for line in lines if line.startswith("set_wire_rc") and "-clock" in line), None)
    if clock is None:
        fail(f"{path} sets no clock wire resistance for the {view} corner")
    lines = [clock.replace("-clock", "-signal") if line.startswith("set_wire_rc") and "-signal" in line else line
             for line in lines]
    return "".join(lines) + "estimate_parasitics -placement\n"


def read_corner(log, corner):
    """Sinks, tree pins and counts from one corner's session: the core clock's
    sinks, and the tree pins, sinks and counts of every clock port."""
    period = re.search(r"^period ([0-9.]+)$", log, re.M)
    trees = {clock: (int(stages), int(gates))
             for clock, stages, gates in re.findall(r"^tree (\S+) (\d+) (\d+)$", log, re.M)}
    if not (period and re.search(r"^end$", log, re.M)):
        fail(f"the {corner} session stopped before the end of its report")
    missing = [clock for clock in CLOCKS if clock not in trees]
    if missing:
        fail(f"the {corner} session walked no tree from {', '.join(missing)}")
    period = float(period.group(1))
    macros = re.findall(r"^macro (\S+)$", log, re.M)
    stages, gates = trees[CLOCK]
    sinks = {"register": {}, "sram": {}, "other": {}}
    counts = {clock: {"register": 0, "sram": 0, "other": 0} for clock in CLOCKS}
    # Insertion delay midway between the early and late arrival, clear of the derates
    for clock, kind, name, early, late, source in re.findall(r"^sink (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$",
                                                             log, re.M):
        counts[clock][kind] += 1
        if clock != CLOCK:
            continue
        try:
            sinks[kind][name] = (float(early) + float(late)) / 2 - float(source)
        except ValueError:
            fail(f"{corner}: no clock arrival at {name} ({early}, {late})")
    slews = {clock: {} for clock in CLOCKS}
    for clock, name, slew in re.findall(r"^pin (\S+) (\S+) (\S+)$", log, re.M):
        try:
            slews[clock][name] = float(slew)
        except ValueError:
            fail(f"{corner}: no slew at {name} ({slew})")
    gated = set(name for clock, name in re.findall(r"^gated (\S+) (\S+)$", log, re.M) if clock == CLOCK)
    readout = {"inputs": set(), "outputs": set()}
    for group, name in re.findall(r"^readout (inputs|outputs) (\S+)$", log, re.M):
        readout[group].add(name.replace("\\", ""))
    spares = dict(re.findall(r"^spare (\S+) (\S+)$", log, re.M))
    clusters = len(re.findall(r"^spare_cluster (\S+)$", log, re.M))
    return period, macros, stages, gates, sinks, slews, readout, spares, gated, clusters, trees, counts


def spread(values):
    return min(values), statistics.fmean(values), max(values)


def main():
    parser = argparse.ArgumentParser(description="Core clock insertion delay, skew and slew")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"), help="database after the clock tree")
    parser.add_argument("--spef-dir", help="extracted parasitics, one CORNER.spef for each corner")
    parser.add_argument("--views", default=VIEWS, help="the flow's SRAM Liberty and layer resistance")
    parser.add_argument("--limit", type=float, default=LIMIT, help="SRAM offset from the register mean, ns")
    parser.add_argument("--skew", type=float, default=SKEW, help="register skew at ss, ns")
    parser.add_argument("--readout-floor", type=float, nargs=2, metavar=("INPUTS", "OUTPUTS"),
                        help="earliest readout port register against the register mean at ss, ns, for the "
                             "registers of the inputs and of the outputs (release 1.0's figures)")
    parser.add_argument("--power-report", help="sign-off's report.json, whose clock network power is held")
    parser.add_argument("--spares", action="store_true", help="the design holds spare clusters")
    parser.add_argument("--func-sdc", default=MODES["func"], help="the revision's SDC of the functional mode")
    parser.add_argument("--shift-sdc", default=MODES["shift"], help="the revision's SDC of the shift mode")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/clock_tree"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    modes = {"func": os.path.abspath(args.func_sdc), "shift": os.path.abspath(args.shift_sdc)}
    pdk_root = openroad_pdk_root()
    sram_lib = os.path.join(args.views, SRAM_LIB)
    rc_view = os.path.join(args.views, "layer_rc.tcl")
    spefs = {corner: os.path.join(args.spef_dir, f"{corner}.spef") if args.spef_dir else None for corner in CORNERS}
    needed = [args.odb, sram_lib, READOUT_SCRIPT] + list(modes.values())
    needed += [os.path.join(pdk_root, CELL_LIBS, lib) for lib, _ in CORNERS.values()]
    needed += [spef for spef in spefs.values() if spef] or [rc_view]
    needed += [args.power_report] if args.power_report else []
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    limits = {mode: clock_path_limit(sdc) for mode, sdc in modes.items()}
    os.makedirs(args.build, exist_ok=True)

    # =========================================================================
    # One session for each corner
    # =========================================================================

    scripts = {}
    for mode, sdc in modes.items():
        for corner, (cell_lib, view) in CORNERS.items():
            spef = spefs[corner]
            parasitics = f"read_spef {os.path.abspath(spef)}\n" if spef else layer_rc(rc_view, corner, view)
            stem = f"{mode}_{corner}"
            script = os.path.join(args.build, f"{stem}.tcl")
            with open(script, "w") as out:
                out.write(MEASURE.format(corner=corner, cell_lib=os.path.join(pdk_root, CELL_LIBS, cell_lib),
                                         sram_lib=os.path.abspath(sram_lib), odb=os.path.abspath(args.odb),
                                         sdc=os.path.abspath(sdc), parasitics=parasitics, clock=CLOCK,
                                         sram=SRAM_MASTER, readout_script=READOUT_SCRIPT,
                                         clocks=" ".join(CLOCKS)))
            scripts[stem] = script
    logs = run_sessions(scripts, args.build, args.timeout)

    # =========================================================================
    # Figures
    # =========================================================================

    print(f"database             {args.odb}")
    print(f"parasitics           {args.spef_dir if args.spef_dir else 'estimated from placement, ' + rc_view}")
    print(f"constraints          func {modes['func']}, shift {modes['shift']}")
    failures = []
    for stem in logs:
        mode, corner = stem.split("_", 1)
        limit = limits[mode]
        period, macros, stages, gates, sinks, slews, readout, spares, gated, clusters, trees, counts = \
            read_corner(logs[stem], stem)
        registers = list(sinks["register"].values())
        srams = sinks["sram"]
        label = f"{mode} {corner:<16}"

        print(f"{label}{stages} buffers and inverters, {gates} clock gates, {len(registers)} registers, "
              f"{len(srams)} SRAM clock pins, {len(sinks['other'])} other sinks")
        if not stages:
            failures.append(f"{stem}: {CLOCK} reaches its sinks through no buffer, so the tree is not built")
        if not registers:
            failures.append(f"{stem}: {CLOCK} reaches no register")
            continue
        if len(macros) * 2 != SRAM_PINS or len(srams) != SRAM_PINS:
            failures.append(f"{stem}: {len(srams)} SRAM clock pins reached in {len(macros)} SRAMs, "
                            f"{SRAM_PINS} expected")
        if not srams:
            continue

        # Spare flops: core ones on ungated leaves of the core clock, the
        # control port's on the control clock
        core_spares = [name for name, source in spares.items() if source == CLOCK]
        wrong = [name for name, source in spares.items() if source != ("ctl_clk" if "_ctl_" in name else CLOCK)]
        off_tree = [name for name in core_spares if name not in sinks["register"] or name in gated]
        print(f"{label}spare flops {len(core_spares)} on {CLOCK} leaves, {len(spares) - len(core_spares)} on "
              f"other clocks, {clusters} clusters")
        if wrong:
            failures.append(f"{stem}: {len(wrong)} spare flops on the wrong clock, {wrong[0]} on {spares[wrong[0]]}")
        if off_tree:
            failures.append(f"{stem}: {len(off_tree)} spare flops not on an ungated {CLOCK} leaf, {off_tree[0]}")
        if args.spares and (not clusters or len(core_spares) != SPARE_FLOPS * clusters):
            failures.append(f"{stem}: {len(core_spares)} spare flops on {CLOCK} in {clusters} spare clusters, "
                            f"{SPARE_FLOPS} a cluster expected")

        low, mean, high = spread(registers)
        print(f"{label}registers insertion {low:.3f} min, {mean:.3f} mean, {high:.3f} max ns, "
              f"skew {high - low:.3f} ns")
        if corner == SLOW:
            print(f"{label}insertion delay {mean:.3f} ns, limit {INSERTION:.1f} ns; register skew limit "
                  f"{args.skew:.3f} ns")
            if mean > INSERTION:
                failures.append(f"{stem}: mean register insertion delay {mean:.3f} ns, over {INSERTION:.1f} ns")
            if high - low > args.skew:
                failures.append(f"{stem}: register skew {high - low:.3f} ns, over {args.skew:.3f} ns")
        if corner == SLOW and mode == "func":
            for index, group in enumerate(("inputs", "outputs")):
                pins = [name for name in sinks["register"] if name.rsplit("/", 1)[0] in readout[group]]
                if not pins or len(pins) != len(readout[group]):
                    failures.append(f"{stem}: {len(readout[group])} registers of the readout {group} found, "
                                    f"{len(pins)} of them on {CLOCK}")
                    continue
                earliest = min(pins, key=lambda name: sinks["register"][name])
                offset = sinks["register"][earliest] - mean
                floor = args.readout_floor[index] if args.readout_floor else None
                print(f"{label}readout {group}: {len(pins)} registers, earliest {offset:+.3f} ns from the register "
                      f"mean at {earliest}" + (f", floor {floor:+.3f} ns" if floor is not None else " (no floor given)"))
                if floor is not None and round(offset, 3) < floor:
                    failures.append(f"{stem}: readout {group} register {earliest} at {offset:+.3f} ns from the "
                                    f"register mean, earlier than {floor:+.3f} ns")
        sram_low, sram_mean, sram_high = spread(list(srams.values()))
        print(f"{label}SRAMs insertion {sram_low:.3f} min, {sram_mean:.3f} mean, {sram_high:.3f} max ns, "
              f"skew {sram_high - sram_low:.3f} ns")
        worst = max(srams, key=lambda name: abs(srams[name] - mean))
        offset = srams[worst] - mean
        print(f"{label}SRAM offset {offset:+.3f} ns from the register mean at {worst}, "
              f"limit {args.limit:.3f} ns ({100 * args.limit / period:.1f}% of {period:.2f} ns)")
        if abs(offset) > args.limit:
            failures.append(f"{stem}: {worst} is {offset:+.3f} ns from the register mean, over {args.limit:.3f} ns")

        if limit is None:
            failures.append(f"{stem}: the SDC sets no clock-path transition limit")
            continue
        # Clock-path slew at every pin of every clock port's tree
        for clock in CLOCKS:
            pins = slews[clock]
            if clock != CLOCK:
                tree_stages, tree_gates = trees[clock]
                print(f"{label}{clock}: {tree_stages} buffers and inverters, {tree_gates} clock gates, "
                      f"{counts[clock]['register']} registers, {counts[clock]['sram']} SRAM clock pins, "
                      f"{counts[clock]['other']} other sinks")
                if not counts[clock]["register"]:
                    failures.append(f"{stem}: {clock} reaches no register")
            if not pins:
                failures.append(f"{stem}: no pin read on the {clock} tree")
                continue
            slowest = max(pins, key=pins.get)
            over = [name for name, slew in pins.items() if slew > limit]
            print(f"{label}{clock} clock slew {pins[slowest]:.3f} ns largest at {slowest}, {len(over)} of "
                  f"{len(pins)} pins over the SDC's clock-path limit of {limit:.3f} ns")
            if over:
                failures.append(f"{stem}: {len(over)} {clock} tree pins over {limit:.3f} ns, {pins[slowest]:.3f} ns "
                                f"at {slowest}")

    if args.power_report:
        try:
            figures = json.load(open(args.power_report))["figures"]
            clock, total = figures["clock_power_mw"], figures["power_mw"]
        except (ValueError, KeyError, TypeError) as error:
            fail(f"{args.power_report}: no clock or total power figure ({error})")
        print(f"clock power          {clock:.2f} mW of {total:.2f} mW at tt in the workload, limit "
              f"{CLOCK_POWER:.1f} mW (sign-off's power report {args.power_report})")
        if clock > CLOCK_POWER:
            failures.append(f"clock network power {clock:.2f} mW, over {CLOCK_POWER:.1f} mW")

    finish(start, failures, "insertion delay, register skew, SRAM offset, readout port registers, clock slew on "
           + " and ".join(CLOCKS) + "'s trees"
           + (" and clock power" if args.power_report else "") + " within their limits at every corner and mode")


if __name__ == "__main__":
    main()
