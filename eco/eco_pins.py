#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_pins.py
# Readout pin places in the south-edge ECO site
# -----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import floorplan  # noqa: E402


class Commands:
    """Collects the floorplan's place_pin calls instead of running them."""

    def __init__(self):
        self.lines = []

    def evalTclString(self, command):
        self.lines.append(command)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=4, type=int, required=True, help="die box in database units")
    parser.add_argument("--channel", nargs=2, type=int, required=True,
                        help="east edge of bank 2's SRAM and west edge of bank 4's")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    if floorplan.DBU != 1000:
        sys.exit("eco_pins: the floorplan's grid is not in nanometres")
    west, east = floorplan.eco_site(tuple(args.die), *args.channel)
    ports = sorted(args.ports, key=floorplan.bus_order)

    # Every pin on a met2 track inside the site, spread evenly in bus order
    pitch = floorplan.nm(floorplan.MET2_PITCH)
    offset = floorplan.nm(floorplan.MET2_OFFSET)
    first = floorplan.snap_up(west - offset, pitch) + offset
    last = (east - offset) // pitch * pitch + offset
    tracks = (last - first) // pitch
    if tracks < len(ports) - 1:
        sys.exit(f"eco_pins: {len(ports)} pins need more than the {tracks + 1} tracks from {west} to {east}")

    commands = Commands()
    depth = floorplan.nm(floorplan.PIN_DEPTH) // 2
    for index, name in enumerate(ports):
        track = index * tracks // (len(ports) - 1) if len(ports) > 1 else tracks // 2
        floorplan.place_pin(commands, name, "met2", first + track * pitch, args.die[1] + depth)
    print(f"# site {west} {east}, {len(ports)} pins from {first} to {last}")
    print("\n".join(commands.lines))


if __name__ == "__main__":
    main()
