#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_breakdown.py
# Where the core clock's insertion delay and power go
# -----------------------------------------------------------------------------

# Reads one database with its parasitics at ss (extracted, or estimated from
# placement) and walks the core clock's tree from the port. It prints:
# - the stages from the core_clk pin to a register near the middle, one at
#   each end of the strip, the latest gated and ungated registers before
#   balancing and an SRAM clock pin: each cell with its role, the arrival at
#   its input, its stage delay (cell and wire up to the next input), the
#   span (half-perimeter of its pins' box) of the net it
#   drives and its fanout;
# - the mean register insertion delay, the share that the balancing cells
#   add, and the sinks that set the balancing target (those with no
#   balancing cell on their path);
# - the clock network's power by cell kind, either from sign-off's
#   per-instance power table (--power-table) or estimated at tt from a
#   workload activity file (--activity), so that two trees can be compared
#   at the tree stage with the same estimate.
# Roles come from the structure, with balancing cells passed through: a leaf
# buffer drives sinks, a group buffer drives leaves (a gate driver when a
# clock gate drives it), an ahead buffer drives one group buffer, and the
# upper tree above is made of repeaters (one child) and drivers (H-tree
# nodes, taps, local and channel-mouth drivers, which release 1.0's names do
# not tell apart). The designed tree of release 1.1 names its cells by role
# (clock_tree_<role>_<n>), which is used where present: its H-tree nodes,
# taps and local drivers are then counted apart, and a gate's driver counts
# as a group buffer, as structure gives it for release 1.0.

import argparse
import collections
import os
import re
import statistics
import sys
import time

from openroad_sessions import fail, run_sessions
from openroad_sessions import pdk_root as openroad_pdk_root

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_LIBS = "sky130A/libs.ref/sky130_fd_sc_hd/lib"
SRAM      = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNERS   = {"ss": "sky130_fd_sc_hd__ss_100C_1v60.lib", "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib"}
SDC       = os.path.join(ROOT, "flow/trac_func.sdc")

WALK = """read_liberty {cell_lib}
read_liberty {sram_lib}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}
{activity}
set registers {{}}
foreach pin [all_registers -clock_pins] {{
  dict set registers [get_full_name $pin] 1
}}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc stage_cell {{inst}} {{
  set master [[$inst getMaster] getName]
  expr {{[regexp {{__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate)}} $master] || [regexp {{__s?dlclkp}} $master]}}
}}
proc arrival {{name}} {{
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {{$early eq "" || $late eq "" || $late eq "INF"}} {{ return "?" }}
  return [expr {{($early + $late) / 2.0}}]
}}
proc wire_length {{net}} {{
  set box [$net getTermBBox]
  return [expr {{([$box dx] + [$box dy]) / double($::dbu)}}]
}}
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] isBlock]}} {{
    set box [$inst getBBox]
    puts "macro [expr {{[$box xMin] / double($dbu)}}] [expr {{[$box yMin] / double($dbu)}}] [expr {{[$box xMax] / double($dbu)}}] [expr {{[$box yMax] / double($dbu)}}]"
  }}
}}
foreach clock {{core_clk ctl_clk}} {{
  set nets [list [list [[$block findBTerm $clock] getNet] port]]
  set seen {{}}
  while {{[llength $nets]}} {{
    set next {{}}
    foreach item $nets {{
      lassign $item net parent
      if {{[dict exists $seen [$net getName]]}} continue
      dict set seen [$net getName] 1
      set fanout 0
      foreach iterm [$net getITerms] {{
        if {{![$iterm isOutputSignal]}} {{ incr fanout }}
      }}
      puts "net $clock [$net getName] $parent $fanout [format %.1f [wire_length $net]]"
      foreach iterm [$net getITerms] {{
        if {{[$iterm isOutputSignal]}} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set terminal [[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        set x [expr {{$x / double($dbu)}}]
        set y [expr {{$y / double($dbu)}}]
        set pin_name "$name/$terminal"
        if {{[stage_cell $inst] && $terminal in {{A CLK}}}} {{
          set out ""
          foreach output [$inst getITerms] {{
            if {{[$output isOutputSignal] && [$output getNet] ne "NULL"}} {{ set out $output }}
          }}
          if {{$out eq ""}} continue
          set power ""
          if {{{with_power}}} {{
            set power [join [sta::instance_power [get_cells $name] [sta::cmd_scene]] ,]
          }}
          puts "cell $clock $name [[$inst getMaster] getName] $parent [arrival $pin_name] [get_property [get_pins $pin_name] slew_max] $x $y $power"
          lappend next [list [$out getNet] $name]
        }} else {{
          if {{[[$inst getMaster] getName] eq "{sram}"}} {{
            set kind sram
          }} elseif {{[dict exists $registers [get_full_name [get_pins $pin_name]]]}} {{
            set kind register
          }} else {{
            set kind other
          }}
          puts "sink $clock $kind $pin_name $parent [arrival $pin_name] [get_property [get_pins $pin_name] slew_max] $x $y"
        }}
      }}
    }}
    set nets $next
  }}
}}
puts "end"
"""

ACTIVITY = """set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {{}}
source {path}
"""


def layer_rc(path, corner):
    """The flow's slow layer resistance, taken as the corner's, and the placement estimate."""
    lines = [re.sub(r"-corner\s+slow\b", "", line) for line in open(path) if re.search(r"-corner\s+slow\b", line)]
    if not any(line.startswith("set_wire_rc") for line in lines):
        fail(f"{path} sets no wire resistance for the slow corner")
    return "".join(lines) + "estimate_parasitics -placement\n"


class Tree:
    def __init__(self, log, clock, required=True):
        if not re.search(r"^end$", log, re.M):
            fail("the session stopped before the end of its walk")
        self.cells = {}
        self.sinks = {}
        self.nets = {}
        self.children = collections.defaultdict(list)
        for line in log.splitlines():
            words = line.split()
            if not words or words[0] not in ("cell", "sink", "net") or words[1] != clock:
                continue
            try:
                if words[0] == "net":
                    self.nets[words[3]] = (int(words[4]), float(words[5]))
                elif words[0] == "cell":
                    name, master, parent, arrival, slew, x, y = words[2:9]
                    power = [float(value) for value in words[9].split(",")] if len(words) > 9 else None
                    self.cells[name] = dict(master=master.replace("sky130_fd_sc_hd__", ""), parent=parent,
                                            arrival=float(arrival), slew=float(slew), x=float(x), y=float(y),
                                            power=power)
                    self.children[parent].append(name)
                else:
                    kind, name, parent, arrival, slew, x, y = words[2:9]
                    self.sinks[name] = dict(kind=kind, parent=parent, arrival=float(arrival), slew=float(slew),
                                            x=float(x), y=float(y))
                    self.children[parent].append(name)
            except ValueError:
                fail(f"can't read '{line}'")
        if required and (not self.cells or not self.sinks):
            fail(f"{clock}: no tree cells or no sinks found")
        self.roles = {name: self.role(name) for name in self.cells}

    def is_balance(self, name):
        return re.search(r"(^|/)clock_(balance|split)", name) is not None

    def effective_children(self, name):
        """Children with balancing cells passed through."""
        result = []
        for child in self.children.get(name, []):
            if child in self.cells and self.is_balance(child):
                result.extend(self.effective_children(child))
            else:
                result.append(child)
        return result

    def effective_parent(self, name):
        parent = self.cells[name]["parent"] if name in self.cells else self.sinks[name]["parent"]
        while parent in self.cells and self.is_balance(parent):
            parent = self.cells[parent]["parent"]
        return parent

    def height(self, name, memo={}):
        if name not in self.cells:
            return 0
        if name not in memo:
            memo[name] = 1 + max((self.height(child) for child in self.effective_children(name)), default=0)
        return memo[name]

    def role(self, name):
        cell = self.cells[name]
        named = re.match(r"clock_tree_(root|trunk|node|tap|local|mouth|group|ahead|leaf|gate|sram)_\d+$", name)
        if re.search(r"(^|/)clock_balance", name):
            return "balancing"
        if re.search(r"(^|/)clock_split", name):
            return "split"
        if re.search(r"dlclkp", cell["master"]):
            return "gate"
        if named:
            return {"trunk": "repeater", "node": "node", "tap": "tap", "local": "local", "mouth": "local",
                    "gate": "group", "sram": "leaf"}.get(named.group(1), named.group(1))
        children = self.effective_children(name)
        if cell["parent"] == "port":
            return "root"
        if any(child in self.sinks and self.sinks[child]["kind"] != "other" for child in children):
            return "leaf"
        parent = self.effective_parent(name)
        if parent in self.cells and re.search(r"dlclkp", self.cells[parent]["master"]):
            return "group"
        if all(child in self.cells and self.roles_hint(child) == "leaf" for child in children):
            return "group"
        if len(children) == 1 and children[0] in self.cells and self.roles_hint(children[0]) == "group" \
                and not re.search(r"dlclkp", self.cells[children[0]]["master"]):
            return "ahead"
        return "repeater" if len(children) == 1 else "driver"

    def roles_hint(self, name):
        if name in self.cells and re.search(r"dlclkp", self.cells[name]["master"]):
            return "gate"
        children = self.effective_children(name)
        if any(child in self.sinks and self.sinks[child]["kind"] != "other" for child in children):
            return "leaf"
        if children and all(child in self.cells and self.roles_hint(child) == "leaf" for child in children):
            return "group"
        return "upper"

    def path(self, sink):
        """Names from the first tree cell down to the sink."""
        names = [sink]
        parent = self.sinks[sink]["parent"]
        while parent != "port":
            names.append(parent)
            parent = self.cells[parent]["parent"]
        return list(reversed(names))

    def balance_delay(self, sink):
        names = self.path(sink)
        delay = 0.0
        for index, name in enumerate(names[:-1]):
            if name in self.cells and self.is_balance(name):
                following = names[index + 1]
                after = self.cells[following]["arrival"] if following in self.cells else self.sinks[following]["arrival"]
                delay += after - self.cells[name]["arrival"]
        return delay

    def gated(self, sink):
        return any(name in self.cells and self.roles[name] == "gate" for name in self.path(sink))


def unit_of(name):
    match = re.match(r"(bank\[\d+\]\.\w+|[A-Za-z_]+)", name)
    return match.group(1) if match else name


MACROS = []


def region_of(sink):
    """West of the first SRAM column, in the spine between the rows, or beyond a row."""
    if sink["x"] < min(box[0] for box in MACROS):
        return "west"
    middle = (min(box[1] for box in MACROS) + max(box[3] for box in MACROS)) / 2
    south = max(box[3] for box in MACROS if box[3] < middle)
    north = min(box[1] for box in MACROS if box[1] > middle)
    return "spine" if south < sink["y"] < north else "outer"


def print_path(tree, title, sink):
    print(f"\n{title}: {sink} ({tree.sinks[sink]['x']:.0f}, {tree.sinks[sink]['y']:.0f} um), "
          f"arrival {tree.sinks[sink]['arrival']:.3f} ns")
    print(f"  {'cell':<40} {'master':<16} {'role':<10} {'in ns':>7} {'stage ns':>8} {'span um':>7} {'fanout':>6} {'x um':>7} {'y um':>7}")
    names = tree.path(sink)
    for index, name in enumerate(names[:-1]):
        cell = tree.cells[name]
        following = names[index + 1]
        after = tree.cells[following]["arrival"] if following in tree.cells else tree.sinks[following]["arrival"]
        fanout, length = tree.nets.get(name, (0, 0.0))
        print(f"  {name:<40} {cell['master']:<16} {tree.roles[name]:<10} {cell['arrival']:7.3f} "
              f"{after - cell['arrival']:8.3f} {length:7.0f} {fanout:6d} {cell['x']:7.0f} {cell['y']:7.0f}")
    stages = sum(1 for name in names[:-1] if not tree.is_balance(name))
    balance = sum(1 for name in names[:-1] if tree.is_balance(name))
    print(f"  {stages} tree stages, {balance} balancing cells ({tree.balance_delay(sink):.3f} ns)")


def main():
    parser = argparse.ArgumentParser(description="Where the core clock's insertion delay and power go")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="extracted parasitics at ss; without it, placement estimates")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/flow/views"))
    parser.add_argument("--power-table", help="sign-off's per-instance power table (instances.tsv)")
    parser.add_argument("--activity", help="workload activity for an estimate at tt with placement estimates")
    parser.add_argument("--build", default=os.path.join(ROOT, "build/checks/clock_breakdown"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    start = time.time()
    pdk = openroad_pdk_root()
    sram_lib = os.path.join(args.views, f"{SRAM}_TT_1p8V_25C.lib")
    rc_view = os.path.join(args.views, "layer_rc.tcl")
    for path in [args.odb, sram_lib, rc_view, SDC] + [p for p in (args.spef, args.power_table, args.activity) if p]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(args.build, exist_ok=True)

    scripts = {}
    parasitics = f"read_spef {os.path.abspath(args.spef)}\n" if args.spef else layer_rc(rc_view, "ss")
    scripts["ss"] = WALK.format(cell_lib=os.path.join(pdk, CELL_LIBS, CORNERS["ss"]), sram_lib=sram_lib,
                                odb=os.path.abspath(args.odb), sdc=SDC, parasitics=parasitics, activity="",
                                with_power=0, sram=SRAM)
    if args.activity:
        scripts["tt"] = WALK.format(cell_lib=os.path.join(pdk, CELL_LIBS, CORNERS["tt"]), sram_lib=sram_lib,
                                    odb=os.path.abspath(args.odb), sdc=SDC, parasitics=layer_rc(rc_view, "tt"),
                                    activity=ACTIVITY.format(path=os.path.abspath(args.activity)),
                                    with_power=1, sram=SRAM)
    paths = {}
    for label, text in scripts.items():
        paths[label] = os.path.join(args.build, f"{label}.tcl")
        with open(paths[label], "w") as out:
            out.write(text)
    logs = run_sessions(paths, args.build, args.timeout)

    tree = Tree(logs["ss"], "core_clk")
    MACROS.extend(tuple(map(float, words)) for words in re.findall(r"^macro (\S+) (\S+) (\S+) (\S+)$", logs["ss"], re.M))
    if len(MACROS) != 10:
        fail(f"{len(MACROS)} SRAMs found, 10 expected")
    registers = {name: sink for name, sink in tree.sinks.items() if sink["kind"] == "register"}
    srams = {name: sink for name, sink in tree.sinks.items() if sink["kind"] == "sram"}
    if not registers or not srams:
        fail("no registers or no SRAM clock pins on core_clk")
    print(f"database   {args.odb}")
    print(f"parasitics {args.spef or 'estimated from placement, ' + rc_view} (ss_100C_1v60)")

    # Cells by role
    counts = collections.Counter(tree.roles.values())
    masters = collections.defaultdict(collections.Counter)
    for name, role in tree.roles.items():
        masters[role][tree.cells[name]["master"]] += 1
    others = [name for name, sink in tree.sinks.items() if sink["kind"] == "other"]
    print(f"\ncore_clk tree: {len(tree.cells)} cells, {len(registers)} registers, {len(srams)} SRAM clock pins, "
          f"{len(others)} other pins (antenna diodes)")
    for role in sorted(counts, key=lambda r: -counts[r]):
        kinds = ", ".join(f"{count} {master}" for master, count in masters[role].most_common())
        print(f"  {role:<10} {counts[role]:5d}  ({kinds})")

    # Insertion and balancing
    arrivals = [sink["arrival"] for sink in registers.values()]
    delays = {name: tree.balance_delay(name) for name in registers}
    before = {name: registers[name]["arrival"] - delays[name] for name in registers}
    mean = statistics.fmean(arrivals)
    print(f"\nregister insertion at ss: {min(arrivals):.3f} min, {mean:.3f} mean, {max(arrivals):.3f} max ns, "
          f"skew {max(arrivals) - min(arrivals):.3f} ns")
    print(f"SRAM clock pins at ss: {min(s['arrival'] for s in srams.values()):.3f} to "
          f"{max(s['arrival'] for s in srams.values()):.3f} ns")
    print(f"balancing adds {statistics.fmean(delays.values()):.3f} ns to the register mean; "
          f"without it the registers would arrive from {min(before.values()):.3f} to {max(before.values()):.3f} ns "
          f"(mean {statistics.fmean(before.values()):.3f})")
    unbalanced = [name for name in registers if delays[name] == 0.0]
    print(f"{len(unbalanced)} registers have no balancing cell on their path and set the target "
          f"(arrivals {min(before[n] for n in unbalanced):.3f} to {max(before[n] for n in unbalanced):.3f} ns):"
          if unbalanced else "every register has a balancing cell on its path")
    groups = collections.Counter((unit_of(name), "gated" if tree.gated(name) else "ungated",
                                  region_of(registers[name])) for name in unbalanced)
    for (unit, gated, region), count in groups.most_common(12):
        print(f"  {count:5d}  {unit:<22} {gated:<8} {region}")
    latest = sorted(before, key=before.get)[-400:]
    groups = collections.Counter((unit_of(name), "gated" if tree.gated(name) else "ungated",
                                  region_of(registers[name])) for name in latest)
    print(f"latest 400 registers before balancing ({before[latest[0]]:.3f} to {before[latest[-1]]:.3f} ns):")
    for (unit, gated, region), count in groups.most_common(8):
        print(f"  {count:5d}  {unit:<22} {gated:<8} {region}")
    spine = [name for name in registers if region_of(registers[name]) == "spine"]
    print(f"before balancing by kind: gated {statistics.fmean(before[n] for n in registers if tree.gated(n)):.3f}, "
          f"ungated {statistics.fmean(before[n] for n in registers if not tree.gated(n)):.3f}; "
          + ", ".join(f"{region} {statistics.fmean(before[n] for n in registers if region_of(registers[n]) == region):.3f}"
                      for region in ("west", "spine", "outer") if any(region_of(registers[n]) == region for n in registers))
          + " ns")

    # Paths
    middle_x = (max(s["x"] for s in registers.values()) + min(s["x"] for s in registers.values())) / 2
    picks = [
        ("register near the middle", min(spine or registers, key=lambda n: abs(registers[n]["x"] - middle_x))),
        ("west end", min(registers, key=lambda n: registers[n]["x"])),
        ("east end", max(registers, key=lambda n: registers[n]["x"])),
        ("latest gated register before balancing", max((n for n in registers if tree.gated(n)), key=before.get, default=None)),
        ("latest ungated register before balancing", max((n for n in registers if not tree.gated(n)), key=before.get, default=None)),
        ("SRAM clock pin farthest from the register mean", max(srams, key=lambda n: abs(srams[n]["arrival"] - mean))),
        ("earliest register", min(registers, key=lambda n: registers[n]["arrival"])),
        ("latest register", max(registers, key=lambda n: registers[n]["arrival"])),
    ]
    for title, sink in picks:
        if sink:
            print_path(tree, title, sink)

    # Power
    power = {}
    source = None
    if args.power_table:
        source = f"sign-off's power table {args.power_table}"
        table = {}
        with open(args.power_table) as handle:
            header = handle.readline().split("\t")
            if header[:2] != ["instance", "cell"]:
                fail(f"{args.power_table}: unexpected header")
            for line in handle:
                words = line.rstrip("\n").split("\t")
                try:
                    table[words[0]] = tuple(float(value) for value in words[2:6])
                except (ValueError, IndexError):
                    fail(f"{args.power_table}: can't read '{line.strip()}'")
        for name in tree.cells:
            if name.replace("\\", "") not in table:
                fail(f"{name} is not in {args.power_table}")
            power[name] = table[name.replace("\\", "")]
        control = Tree(logs["ss"], "ctl_clk", required=False)
        for name in control.cells:
            if name.replace("\\", "") not in table:
                fail(f"{name} is not in {args.power_table}")
            power[f"ctl_clk:{name}"] = table[name.replace("\\", "")]
    elif args.activity:
        source = f"estimate at tt with placement parasitics and the activity of {args.activity}"
        estimate = Tree(logs["tt"], "core_clk")
        control = Tree(logs["tt"], "ctl_clk", required=False)
        for name, cell in estimate.cells.items():
            power[name] = tuple(cell["power"])
        for name, cell in control.cells.items():
            power[f"ctl_clk:{name}"] = tuple(cell["power"])
    if power:
        print(f"\nclock network power by cell kind ({source}), mW")
        print(f"  {'kind':<12} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, values in power.items():
            role = "ctl_clk" if name.startswith("ctl_clk:") else tree.roles[name]
            sums[role][0] += 1
            for index in range(4):
                sums[role][index + 1] += values[index] * 1e3
        for role, (count, internal, switching, leakage, total) in sorted(sums.items(), key=lambda item: -item[1][4]):
            print(f"  {role:<12} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f}")
        totals = [sum(values[index] for values in sums.values()) for index in range(5)]
        print(f"  {'all':<12} {totals[0]:6d} {totals[1]:9.3f} {totals[2]:9.3f} {totals[3]:8.3f} {totals[4]:8.3f}")
        print("  switching is the power of the nets that the cells drive (wire and pin loads)")
    print(f"\nrun time {time.time() - start:.0f} s")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
