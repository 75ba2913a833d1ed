#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py
# Placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import floorplan  # noqa: E402

SRAM_MASTER     = "sky130_sram_2kbyte_1rw1r_32x512_8"
CELL_PREFIX     = "sky130_fd_sc_hd__"
BANKS           = 10
UTILIZATION     = 45.0
UTILIZATION_TOL = 1.0
KEEP_OUT        = 5.0
SRAM_SPACING    = 60.0
TOP_EDGE_PITCH  = 6.9
TOP_EDGE_OFFSET = 1.27
WEST_EDGE_OFFSET = 5.52
GRID            = 0.005
WEST_END        = 700.0
CLOCK_WINDOW    = 0.1
ROUTING_LAYERS  = ("met1", "met4")

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def buffered_root(net):
    """The net behind any chain of buffers that drives this one."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return net
        master = drivers[0].getInst().getMaster().getName()
        if not re.match(rf"{CELL_PREFIX}(buf|clkbuf)_", master):
            return net
        net = drivers[0].getInst().findITerm("A").getNet()
    return net


def edge_of(box, die):
    """Die edge that a pin shape touches."""
    if box.yMax() == die.yMax():
        return "north"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    return "inside"


def expected_edge(name):
    if name.startswith("pix_") or name == "core_clk":
        return "north"
    if name.startswith("rd_"):
        return "east"
    if re.match(r"(ctl_|core_rst_n|scan_)", name):
        return "west"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    args, _ = parser.parse_known_args()

    for path in (args.odb, args.config):
        if not os.path.exists(path):
            print(f"FAIL  {path} is missing")
            sys.exit(1)

    # =========================================================================
    # Flow settings
    # =========================================================================

    settings = flow_settings(args.config)
    for key, value in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        check(settings.get(key) == value, f"{key} is {value} (config: {settings.get(key)})")
    check("POST_FLOORPLAN_TCL" in settings, "scan replacement runs after the floorplan (POST_FLOORPLAN_TCL)")

    import openroad
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    um = lambda value: value / dbu

    # =========================================================================
    # Utilization
    # =========================================================================

    insts = list(block.getInsts())
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    check(not unplaced, f"every instance is placed ({len(unplaced)} not)")

    core_area = core.dx() * core.dy()
    used = 0
    for inst in insts:
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight()
    utilization = 100.0 * used / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
          f"utilization {utilization:.1f}% (cells, taps and SRAMs over the core) within "
          f"{UTILIZATION_TOL:.0f} points of {UTILIZATION:.0f}%")

    # =========================================================================
    # SRAMs
    # =========================================================================

    srams, strays = {}, []
    for inst in insts:
        if inst.getMaster().getName() == SRAM_MASTER:
            match = re.match(r"bank\\?\[(\d+)\\?\]\.u_bank/", inst.getName())
            if match:
                srams[int(match.group(1))] = inst
            else:
                strays.append(inst.getName())
    check(sorted(srams) == list(range(BANKS)) and not strays,
          f"{BANKS} SRAMs, one per bank (found {len(srams)}, {len(strays)} outside the banks)")

    middle = (core.yMin() + core.yMax()) / 2
    columns = sorted({inst.getBBox().xMin() for inst in srams.values()})
    grid = round(GRID * dbu)
    for bank, inst in sorted(srams.items()):
        box = inst.getBBox()
        north = box.yMin() > middle
        orient = inst.getOrient()
        top = um(box.yMax())
        offset = (top - TOP_EDGE_OFFSET) % TOP_EDGE_PITCH
        check(north == (bank % 2 == 0), f"bank {bank} SRAM in the {'north' if bank % 2 == 0 else 'south'} row")
        wanted = "R0" if bank % 2 == 0 else "MX"
        check(orient == wanted, f"bank {bank} SRAM in {orient}, {wanted} wanted so that port 0 faces the spine")
        check(columns.index(box.xMin()) == bank // 2, f"bank {bank} SRAM in column {bank // 2}")
        check(inst.isFixed(), f"bank {bank} SRAM is fixed")
        check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"bank {bank} SRAM on the {GRID} um grid")
        check(min(offset, TOP_EDGE_PITCH - offset) < 0.01,
              f"bank {bank} SRAM top edge {top:.3f} um lies {TOP_EDGE_OFFSET} um above a multiple of {TOP_EDGE_PITCH} um")
        west = (um(box.xMin()) - WEST_EDGE_OFFSET) % TOP_EDGE_PITCH
        check(min(west, TOP_EDGE_PITCH - west) < 0.01,
              f"bank {bank} SRAM west edge {um(box.xMin()):.3f} um lies {WEST_EDGE_OFFSET} um above a multiple of {TOP_EDGE_PITCH} um")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and
              core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"bank {bank} SRAM inside the core")
    east = max((inst.getBBox().xMax() for inst in srams.values()), default=None)
    check(east == core.xMax(), "last column flush with the east core edge")

    boxes = [inst.getBBox() for inst in srams.values()]
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            a, b = boxes[first], boxes[second]
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if max(gap_x, gap_y) < SRAM_SPACING * dbu:
                check(False, f"SRAMs {first} and {second} are {um(max(gap_x, gap_y)):.1f} um apart")

    # Keep-outs
    keep = KEEP_OUT * dbu
    crowded = 0
    for inst in insts:
        if inst.getMaster().isBlock():
            continue
        cell = inst.getBBox()
        for box in boxes:
            if (cell.xMax() > box.xMin() - keep and cell.xMin() < box.xMax() + keep and
                    cell.yMax() > box.yMin() - keep and cell.yMin() < box.yMax() + keep):
                crowded += 1
                break
    check(crowded == 0, f"no standard cell within {KEEP_OUT} um of an SRAM ({crowded} found)")

    # =========================================================================
    # Pins
    # =========================================================================

    # The ECO revision moves the readout to this span of the south edge
    site = None
    if 2 in srams and 4 in srams:
        outline = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        site = floorplan.eco_site(outline, srams[2].getBBox().xMax(), srams[4].getBBox().xMin())
        check(site[1] - site[0] > 0, f"ECO pin site {um(site[0]):.2f} to {um(site[1]):.2f} um on the south edge")

    ports = list(block.getBTerms())
    west_end = core.xMin() + WEST_END * dbu
    misplaced = []
    for bterm in ports:
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
            check(layers == {"met5"}, f"supply {name} has its block pins on met5 ({sorted(layers)})")
            continue
        wanted = expected_edge(name)
        if not pins or wanted is None:
            misplaced.append(f"{name} (no pin or no interface)")
            continue
        box = pins[0].getBBox()
        edge = edge_of(box, die)
        layers = {shape.getTechLayer().getName() for shape in pins[0].getBoxes()}
        if edge != wanted:
            misplaced.append(f"{name} on the {edge} edge")
        elif name.startswith("pix_") and box.xMax() > west_end:
            misplaced.append(f"{name} east of the west region")
        elif name == "core_clk" and abs(box.xMin() - die.xMax() / 2) > CLOCK_WINDOW * die.dx():
            misplaced.append(f"{name} away from the middle of the north edge")
        elif edge == "south" and site and site[0] <= box.xMax() and box.xMin() <= site[1]:
            misplaced.append(f"{name} in the ECO site")
        elif not layers <= {"met1", "met2", "met3", "met4"}:
            misplaced.append(f"{name} on {sorted(layers)}")
    check(ports and not misplaced,
          f"{len(ports)} ports on their interfaces' edges" + (": " + ", ".join(misplaced[:8]) if misplaced else ""))

    # =========================================================================
    # Supplies
    # =========================================================================

    floating = [inst.getName() for inst in insts for iterm in inst.getITerms()
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    check(not floating, f"every supply pin on a supply net ({len(floating)} not)")
    for net in ("VPWR", "VGND"):
        try:
            result = design.evalTclString(f"check_power_grid -net {net}")
        except Exception as error:
            result = str(error)
        check(result == "1", f"{net} grid connected from its block pins to every cell")

    # =========================================================================
    # Scan
    # =========================================================================

    scan_enable = block.findBTerm("scan_en")
    scan_net = scan_enable.getNet() if scan_enable else None
    check(scan_net is not None, "scan_en port has a net")
    plain, scanned, gates, open_enable = [], 0, 0, []
    for inst in insts:
        master = inst.getMaster().getName()
        if not master.startswith(CELL_PREFIX):
            continue
        base = master[len(CELL_PREFIX):]
        if re.match(r"e?df", base):
            plain.append(inst.getName())
            continue
        if re.match(r"se?df", base):
            scanned += 1
        elif base.startswith("sdlclkp"):
            gates += 1
        else:
            continue
        if buffered_root(inst.findITerm("SCE").getNet()) != scan_net:
            open_enable.append(inst.getName())
    check(scanned > 0 and not plain, f"{scanned} scan flops, {len(plain)} plain flops left")
    check(gates > 0, f"{gates} clock gates with a test enable")
    check(not open_enable, f"every scan flop and clock gate enabled from scan_en ({len(open_enable)} not)")

    print(f"\n{len(failures)} failures" if failures else "\nfloorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
