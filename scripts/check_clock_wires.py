#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_clock_wires.py
# Clock wires and arrivals against the base database
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import time

from openroad_sessions import fail, finish, run_sessions
from openroad_sessions import pdk_root as openroad_pdk_root

ROOT        = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BASE        = os.path.join(ROOT, "build/flow/results/sky130hd/trac/base/6_final.odb")
ECO         = os.path.join(ROOT, "build/flow/results/sky130hd/trac/eco/6_final.odb")
VIEWS       = os.path.join(ROOT, "build/flow/views")
SDC         = os.path.join(ROOT, "flow/trac_func.sdc")
CELL_LIB    = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
RCX_RULES   = "sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB    = f"{SRAM_MASTER}_TT_1p8V_25C.lib"
CLOCKS      = ("core_clk", "ctl_clk")
TOLERANCE   = 1.0              # ps

# Both databases are read in sessions of their own at ss. The walk starts at
# each clock port and passes buffers, inverters and clock gates, and every
# net that it reaches is printed with its wire shapes. Sinks are the
# register and SRAM clock pins on those nets, as the timer lists them.
# Each session extracts its own database with the same rules after the walk,
# since extraction rewrites the wires that it reads and SPEF files written
# by other runs differed by up to 0.32 ns of clock arrival on the same
# layout.
MEASURE = """define_corners slow
read_liberty -corner slow {cell_lib}
read_liberty -corner slow {sram_lib}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}

set block [ord::get_db_block]
set registers {{}}
foreach pin [all_registers -clock_pins] {{
  set iterm [sta::sta_to_db_pin $pin]
  dict set registers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
}}

set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set item  [odb::dbWirePathShape]
set queue {{}}
foreach port {{{clocks}}} {{
  lappend queue [[$block findBTerm $port] getNet]
}}
set seen  {{}}
set sinks {{}}
while {{[llength $queue]}} {{
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {{[dict exists $seen $name]}} continue
  dict set seen $name 1
  puts "net $name"

  # Wire shapes
  set wire [$net getWire]
  if {{$wire ne "NULL"}} {{
    $paths begin $wire
    while {{[$paths getNextPath $path]}} {{
      while {{[$paths getNextShape $item]}} {{
        set shape [$item cget -shape]
        if {{[$shape isVia]}} {{
          set via [$shape getTechVia]
          if {{$via eq "NULL"}} {{
            set via [$shape getVia]
          }}
          set layer [$via getName]
        }} else {{
          set layer [[$shape getTechLayer] getName]
        }}
        puts "shape $name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }}
    }}
  }}

  # Next stages and sinks
  foreach iterm [$net getITerms] {{
    if {{![$iterm isInputSignal]}} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
    if {{[regexp {{__(clk)?(buf|inv|dlygate|clkdlybuf)}} $master] ||
        ([regexp {{dlclkp}} $master] && [[$iterm getMTerm] getName] eq "CLK")}} {{
      foreach output [$inst getITerms] {{
        if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{
          lappend queue [$output getNet]
        }}
      }}
    }} elseif {{[dict exists $registers $pin]}} {{
      dict set sinks $pin [dict get $registers $pin]
    }}
  }}
}}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file {rules}
write_spef {spef}
read_spef {spef}
dict for {{pin sta_pin}} $sinks {{
  puts "sink $pin [get_property $sta_pin arrival_max_rise] [get_property $sta_pin arrival_max_fall]"
}}
puts "end"
"""


def read_session(log, label):
    """Clock nets with their shapes, and sink arrivals in ns."""
    if not log.rstrip().endswith("end"):
        fail(f"the {label} session stopped before the end of its report")
    nets = {}
    arrivals = {}
    for line in log.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "net" and len(words) == 2:
            nets.setdefault(words[1], collections.Counter())
        elif words[0] == "shape" and len(words) == 7:
            nets.setdefault(words[1], collections.Counter())[tuple(words[2:])] += 1
        elif words[0] == "sink" and len(words) == 4:
            try:
                arrivals[words[1]] = (float(words[2]), float(words[3]))
            except ValueError:
                fail(f"{label}: no clock arrival at {words[1]} ({words[2]}, {words[3]})")
    return nets, arrivals


def main():
    parser = argparse.ArgumentParser(description="Clock wires and arrivals against the base database")
    parser.add_argument("--base", default=BASE, help="the base's final database")
    parser.add_argument("--odb", default=ECO, help="the revision's final database")
    parser.add_argument("--sdc", default=SDC)
    parser.add_argument("--views", default=VIEWS, help="the flow's SRAM Liberty")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="arrival difference allowed, ps")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/eco/clock_wires"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    pdk_root = openroad_pdk_root()
    databases = {"base": args.base, "revision": args.odb}
    sram_lib = os.path.join(args.views, SRAM_LIB)
    cell_lib = os.path.join(pdk_root, CELL_LIB)
    rules = os.path.join(pdk_root, RCX_RULES)
    needed = [args.sdc, sram_lib, cell_lib, rules] + list(databases.values())
    for path in needed:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.build, exist_ok=True)

    # =========================================================================
    # One session for each database
    # =========================================================================

    scripts = {}
    for label, odb in databases.items():
        script = os.path.join(args.build, f"{label}.tcl")
        with open(script, "w") as out:
            out.write(MEASURE.format(cell_lib=cell_lib, sram_lib=os.path.abspath(sram_lib),
                                     odb=os.path.abspath(odb), sdc=os.path.abspath(args.sdc),
                                     rules=rules, spef=os.path.abspath(os.path.join(args.build, f"{label}.spef")),
                                     clocks=" ".join(CLOCKS)))
        scripts[label] = script
    logs = run_sessions(scripts, args.build, args.timeout)

    base_nets, base_arrivals = read_session(logs["base"], "base")
    nets, arrivals = read_session(logs["revision"], "revision")

    # =========================================================================
    # Wires
    # =========================================================================

    print(f"base                 {args.base}")
    print(f"revision             {args.odb}")
    failures = []
    shapes = sum(sum(counter.values()) for counter in base_nets.values())
    print(f"clock nets           {len(base_nets)} in the base with {shapes} shapes, {len(nets)} in the revision")
    if not base_nets or not shapes:
        failures.append("the base has no routed clock net")
    missing = sorted(set(base_nets) - set(nets))
    added = sorted(set(nets) - set(base_nets))
    if missing:
        failures.append(f"{len(missing)} clock nets of the base are gone: {', '.join(missing[:4])}")
    if added:
        failures.append(f"{len(added)} clock nets are new: {', '.join(added[:4])}")
    changed = []
    for name in sorted(set(base_nets) & set(nets)):
        if base_nets[name] != nets[name]:
            lost = sum((base_nets[name] - nets[name]).values())
            new = sum((nets[name] - base_nets[name]).values())
            changed.append(f"{name} ({lost} of {sum(base_nets[name].values())} shapes gone, {new} new)")
    print(f"wires                {len(changed)} clock nets differ")
    for line in changed[:8]:
        print(f"                     {line}")
    if changed:
        failures.append(f"{len(changed)} clock nets have other wires than in the base")

    # =========================================================================
    # Arrivals at ss
    # =========================================================================

    print(f"sinks                {len(base_arrivals)} in the base, {len(arrivals)} in the revision")
    if not base_arrivals:
        failures.append("the base has no clock sink")
    lost = sorted(set(base_arrivals) - set(arrivals))
    if lost:
        failures.append(f"{len(lost)} clock sinks of the base are not reached: {', '.join(lost[:4])}")
    shifts = {}
    for pin in set(base_arrivals) & set(arrivals):
        shifts[pin] = max(abs(new - old) * 1000 for old, new in zip(base_arrivals[pin], arrivals[pin]))
    if shifts:
        worst = max(shifts, key=shifts.get)
        over = [pin for pin, shift in shifts.items() if shift > args.tolerance]
        print(f"arrivals             largest change {shifts[worst]:.3f} ps at {worst}, {len(over)} sinks over "
              f"{args.tolerance:.3f} ps")
        if over:
            failures.append(f"{len(over)} clock sinks moved by over {args.tolerance:.3f} ps at ss, "
                            f"{shifts[worst]:.3f} ps at {worst}")

    finish(start, failures, f"{len(base_nets)} clock nets keep their wires and {len(shifts)} sinks their arrival at ss")


if __name__ == "__main__":
    main()
