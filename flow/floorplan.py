#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan.py
# Strip floorplan with SRAM rows, pins and guides
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# =============================================================================
# Strip geometry (um)
# =============================================================================

SRAM_MASTER     = "sky130_sram_2kbyte_1rw1r_32x512_8"
COLUMNS         = 5
OUTER_CHANNEL   = 50.0
DIE_MARGIN      = 10.0
KEEP_OUT        = 5.0

# The core holds the cells, taps and SRAMs at 45% in a 4:1 strip. Cells and
# taps are their placed area in run2 (0.612 and 0.076 mm2), and the SRAMs'
# area comes from their LEF. A third of the width left beside the SRAMs goes
# to the west region and the rest to the four column channels.
UTILIZATION     = 0.45
ASPECT          = 4.0
CELL_AREA       = 612000.0
TAP_AREA        = 76000.0
WEST_SHARE      = 0.34

# Global routing cells are 6.9 um squares from the die origin. The SRAM's
# pins reach 1.06 um in from its edges, and a pin that straddles a cell
# boundary lands in a cell inside the macro, with no capacity. Each edge
# therefore cuts 1.27 um into its boundary cell, top and bottom alike, and
# the west edges 1.38 um. The SRAM width and the column pitch are whole cells.
GCELL            = 6.9
TOP_EDGE_OFFSET  = 1.27
WEST_EDGE_OFFSET = 5.52
SWEEP_WIDTH     = 400.0
ECO_SITE_INSET  = 10.0
GUIDE_INSET     = 20.0

# Kit grids (um)
SITE_WIDTH      = 0.46
ROW_HEIGHT      = 2.72
MET2_PITCH      = 0.46
MET2_OFFSET     = 0.23
MET3_PITCH      = 0.68
MET3_OFFSET     = 0.34

# Pin rows (um)
PIXEL_START     = 30.0
PIXEL_PITCH     = 5.52
WEST_PITCH      = 6.80
EAST_PITCH      = 4.76
PIN_DEPTH       = 2.0

DBU = 1000


def nm(value):
    return int(round(value * DBU))


def snap_up(value, step):
    return -(-value // step) * step


def snap_near(value, step, offset=0):
    return round((value - offset) / step) * step + offset


# =============================================================================
# Outline
# =============================================================================

def sram_size(lef_path):
    text = open(lef_path).read()
    match = re.search(rf"MACRO {SRAM_MASTER}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan: no SIZE for {SRAM_MASTER} in {lef_path}")
    return nm(float(match.group(1))), nm(float(match.group(2)))


def core_size(sram_width, sram_height):
    """Core width and height in database units before the grid snaps."""
    area = (CELL_AREA + TAP_AREA) * DBU * DBU + COLUMNS * 2 * sram_width * sram_height
    area /= UTILIZATION
    height = snap_up(nm((area / ASPECT) ** 0.5 / DBU), nm(ROW_HEIGHT))
    return int(area / height), height


def channel_width(sram_width, sram_height):
    width, _ = core_size(sram_width, sram_height)
    free = width - COLUMNS * sram_width
    return snap_near(free * (1 - WEST_SHARE) / (COLUMNS - 1), nm(GCELL))


def outline(sram_width, sram_height):
    margin_x = snap_up(nm(DIE_MARGIN), nm(SITE_WIDTH))
    margin_y = snap_up(nm(DIE_MARGIN), nm(ROW_HEIGHT))

    # Column 4 is flush east, so the east core edge sets every west edge
    core_width, core_height = core_size(sram_width, sram_height)
    east = margin_x + core_width
    east = snap_near(east, nm(GCELL), nm(WEST_EDGE_OFFSET) + sram_width % nm(GCELL))
    while (east - margin_x) % nm(SITE_WIDTH):
        east -= nm(GCELL)
    core_width = east - margin_x
    die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    return die, core


# =============================================================================
# SRAM rows
# =============================================================================

def sram_sites(core, sram_width, sram_height):
    """Lower-left corner and orientation of each bank's SRAM."""
    core_x1, core_y1, core_x2, core_y2 = core
    pitch = nm(GCELL)
    offset = nm(TOP_EDGE_OFFSET)
    north_top = snap_near(core_y2 - nm(OUTER_CHANNEL), pitch, offset)
    south_top = snap_near(core_y1 + nm(OUTER_CHANNEL) + sram_height, pitch, offset)
    channel = channel_width(sram_width, sram_height)
    sites = {}
    for column in range(COLUMNS):
        x = core_x2 - (COLUMNS - column) * sram_width - (COLUMNS - 1 - column) * channel
        sites[2 * column] = (x, north_top - sram_height, "R0")
        sites[2 * column + 1] = (x, south_top - sram_height, "MX")
    return sites


def place_srams(block, sites):
    pattern = re.compile(r"^bank\\?\[(\d+)\\?\]\.u_bank/.*u_sram.*u_macro$")
    placed = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM_MASTER:
            continue
        match = pattern.search(inst.getName())
        if not match:
            sys.exit(f"floorplan: SRAM {inst.getName()} belongs to no bank")
        bank = int(match.group(1))
        x, y, orient = sites[bank]
        inst.setOrient(orient)
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        placed[bank] = inst
        box = inst.getBBox()
        print(f"bank {bank}: {inst.getName()} {orient} at ({box.xMin() / DBU:.3f}, {box.yMin() / DBU:.3f}),"
              f" top edge {box.yMax() / DBU:.3f}")
    if len(placed) != len(sites):
        print(f"floorplan: warning: {len(placed)} of {len(sites)} SRAMs found")
    return placed


def keep_outs(placed):
    # The tap cell step cuts the rows around each SRAM by its halo. Placement
    # blockages would do the same, but the placer then counts every one of
    # them inside each unit guide and diverges.
    import odb
    for inst in placed.values():
        if inst.getHalo() is None:
            odb.dbBox_create(inst, nm(KEEP_OUT), nm(KEEP_OUT), nm(KEEP_OUT), nm(KEEP_OUT))


# =============================================================================
# Pins
# =============================================================================

def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_groups(block):
    names = sorted((bterm.getName() for bterm in block.getBTerms()), key=bus_order)
    groups = {"pixel": [], "clock": [], "west": [], "east": []}
    west_order = ["ctl_clk", "ctl_rst_n", "core_rst_n", "ctl_req", "ctl_ack", "ctl_write",
                  "ctl_addr", "ctl_wdata", "ctl_rdata", "scan_en", "scan_mode", "scan_in", "scan_out"]
    for name in names:
        base = bus_order(name)[0]
        if base.startswith("pix_"):
            groups["pixel"].append(name)
        elif base == "core_clk":
            groups["clock"].append(name)
        elif base.startswith("rd_"):
            groups["east"].append(name)
        elif base in west_order:
            groups["west"].append(name)
        else:
            sys.exit(f"floorplan: port {name} has no edge")
    groups["west"].sort(key=lambda name: (west_order.index(bus_order(name)[0]), bus_order(name)[1]))
    return groups


def place_pin(design, name, layer, x, y):
    if layer == "met2":
        size = f"{2 * 0.14:.2f} {PIN_DEPTH}"
    else:
        size = f"{PIN_DEPTH} {0.30:.2f}"
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / DBU:.3f} {y / DBU:.3f}}}"
        f" -pin_size {{{size}}} -force_to_die_boundary")


def place_pins(design, block, die, core, sites, sram_height):
    groups = pin_groups(block)
    die_x2, die_y2 = die[2], die[3]
    depth = nm(PIN_DEPTH) // 2
    met2 = lambda x: snap_near(x, nm(MET2_PITCH), nm(MET2_OFFSET))
    met3 = lambda y: snap_near(y, nm(MET3_PITCH), nm(MET3_OFFSET))

    # Pixel input at the west end of the north edge
    for index, name in enumerate(groups["pixel"]):
        place_pin(design, name, "met2", met2(core[0] + nm(PIXEL_START) + index * nm(PIXEL_PITCH)), die_y2 - depth)

    # Core clock at the middle of the north edge
    for name in groups["clock"]:
        place_pin(design, name, "met2", met2(die_x2 // 2), die_y2 - depth)

    # Register port, clocks, resets and scan on the west edge
    west = groups["west"]
    top = (die_y2 + (len(west) - 1) * nm(WEST_PITCH)) // 2
    for index, name in enumerate(west):
        place_pin(design, name, "met3", depth, met3(top - index * nm(WEST_PITCH)))

    # Readout on the east edge, facing the spine
    east = groups["east"]
    spine_middle = (sites[0][1] + sites[1][1] + sram_height) // 2
    top = spine_middle + (len(east) - 1) * nm(EAST_PITCH) // 2
    for index, name in enumerate(east):
        place_pin(design, name, "met3", die_x2 - depth, met3(top - index * nm(EAST_PITCH)))

    for group, names in groups.items():
        print(f"pins {group}: {len(names)}")


def eco_site(die, channel_west, channel_east):
    """South-edge span kept free for the readout pins of the ECO revision."""
    return channel_west + nm(ECO_SITE_INSET), min(channel_east, die[2] // 2) - nm(ECO_SITE_INSET)


def eco_pin_site(die, core, sram_width, sram_height):
    sites = sram_sites(core, sram_width, sram_height)
    return eco_site(die, sites[2 * 1][0] + sram_width, sites[2 * 2][0])


# =============================================================================
# Guides
# =============================================================================

def guide(block, name, box, members):
    import odb
    if block.findGroup(name):
        odb.dbGroup_destroy(block.findGroup(name))
    if block.findRegion(name):
        odb.dbRegion_destroy(block.findRegion(name))
    region = odb.dbRegion_create(block, name)
    region.setRegionType("INCLUSIVE")
    odb.dbBox_create(region, *box)
    group = odb.dbGroup_create(region, name)
    for inst in members:
        group.addInst(inst)
    return len(members)


def unit_guides(block, core, sites, sram_width, sram_height):
    spine_bottom = sites[1][1] + sram_height
    spine_top = sites[0][1]
    spine_middle = (spine_bottom + spine_top) // 2
    sweep_x1 = (core[0] + core[2]) // 2 - nm(SWEEP_WIDTH) // 2
    sweep_x2 = sweep_x1 + nm(SWEEP_WIDTH)

    # The read data registers stay free, so that they can settle beside the
    # SRAM's dout1 pins. A guide of their own in the outer channel made the
    # placer diverge.
    readers = set()
    for inst in block.getInsts():
        if inst.getMaster().getName() != SRAM_MASTER:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net and iterm.getMTerm().getName().startswith("dout1"):
                readers.update(other.getInst().getName() for other in net.getITerms())

    members = {}
    for inst in block.getInsts():
        match = re.match(r"bank\\?\[(\d+)\\?\]\.u_bank/|u_sweep/", inst.getName())
        if match and inst.getMaster().getName() != SRAM_MASTER and inst.getName() not in readers:
            members.setdefault(int(match.group(1)) if match.group(1) else "sweep", []).append(inst)

    # Each bank in the spine half at its SRAM's port 0
    for bank, (x, y, orient) in sites.items():
        x1 = x + nm(GUIDE_INSET)
        x2 = x + sram_width - nm(GUIDE_INSET)
        if x1 < sweep_x2 and x2 > sweep_x1:
            x1, x2 = (sweep_x2, x2) if x2 - sweep_x2 > sweep_x1 - x1 else (x1, sweep_x1)
        if orient == "R0":
            box = (x1, spine_middle, x2, y - nm(GUIDE_INSET))
        else:
            box = (x1, spine_bottom + nm(GUIDE_INSET), x2, spine_middle)
        count = guide(block, f"bank{bank}", box, members.get(bank, []))
        print(f"guide bank {bank}: {count} cells")

    box = (sweep_x1, spine_bottom + nm(GUIDE_INSET), sweep_x2, spine_top - nm(GUIDE_INSET))
    count = guide(block, "sweep", box, members.get("sweep", []))
    print(f"guide sweep: {count} cells")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", action="store_true", help="print die and core in um and stop")
    parser.add_argument("--eco-site", action="store_true", help="print the ECO pin site in um and stop")
    parser.add_argument("--sram-lef", default=None)
    parser.add_argument("--odb", default=None, help="floorplan database, rewritten in place")
    args, _ = parser.parse_known_args()

    lef = args.sram_lef or next(path for path in os.environ["ADDITIONAL_LEFS"].split() if SRAM_MASTER in path)
    sram_width, sram_height = sram_size(lef)
    die, core = outline(sram_width, sram_height)
    if args.outline:
        print(" ".join(f"{value / DBU:.3f}" for value in die + core))
        return
    if args.eco_site:
        print(" ".join(f"{value / DBU:.3f}" for value in eco_pin_site(die, core, sram_width, sram_height)))
        return

    import openroad
    odb_path = args.odb or os.path.join(os.environ["RESULTS_DIR"], "2_1_floorplan.odb")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()

    box = block.getDieArea()
    if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != die:
        sys.exit(f"floorplan: die of {odb_path} differs from the outline {die}")

    sites = sram_sites(core, sram_width, sram_height)
    placed = place_srams(block, sites)
    keep_outs(placed)
    place_pins(design, block, die, core, sites, sram_height)
    unit_guides(block, core, sites, sram_width, sram_height)

    design.writeDb(odb_path)


if __name__ == "__main__":
    main()
