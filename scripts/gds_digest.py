#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gds_digest.py
# Layer digests of a GDS layout, written and checked
# -----------------------------------------------------------------------------

import argparse
import hashlib
import json
import multiprocessing
import os
import re
import time

from openroad_sessions import fail

try:
    import klayout
    import klayout.db
except ImportError:
    klayout = None

GENERATED = "Written by scripts/gds_digest.py --write and read by its --check; not edited by hand"
LISTING   = ("every polygon (boxes and paths as polygons) and text of the layer in the flattened top cell, "
             "in database units and KLayout's notation, one a line, sorted by code point, hashed with SHA-256")
CHUNK     = 1000000

# The layout is read once, and the workers are forked after it so that
# they share it
top_cell = None


def layer_digest(index):
    """Shape count and SHA-256 of one layer's sorted listing, or an error."""
    lines = []
    count = 0
    for shapes in (klayout.db.Region(top_cell.begin_shapes_rec(index)),
                   klayout.db.Texts(top_cell.begin_shapes_rec(index))):
        size = shapes.count()
        if not size:
            continue
        # One string for the whole layer is far faster than a shape at a time
        # from Python. Every entry opens with "(" and they are joined by ";".
        # A text whose string holds ";(" would split too, so the entries are
        # counted against the shapes.
        items = shapes.to_s(size + 1)[1:].split(";(")
        if len(items) != size:
            return index, count, None, f"{size} shapes but {len(items)} entries in the listing"
        lines += items
        count += size
    lines.sort()
    digest = hashlib.sha256()
    for start in range(0, len(lines), CHUNK):
        digest.update(("(" + "\n(".join(lines[start:start + CHUNK]) + "\n").encode())
    return index, count, digest.hexdigest(), None


def layer_key(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


def read_layout(path, top_name, processes):
    """Top cell name, database unit and the digest of every layer with shapes."""
    global top_cell
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read ({error})")
    tops = [layout.cell(index) for index in layout.each_top_cell()]
    if top_name:
        top_cell = layout.cell(top_name)
        if top_cell is None:
            fail(f"{path} has no cell {top_name}")
    elif len(tops) == 1:
        top_cell = tops[0]
    else:
        fail(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops)}), name one with --top")

    # Largest layers first, so that the workers end together
    sizes = {index: klayout.db.Region(top_cell.begin_shapes_rec(index)).count()
             + klayout.db.Texts(top_cell.begin_shapes_rec(index)).count() for index in layout.layer_indexes()}
    order = sorted(sizes, key=lambda index: -sizes[index])
    if processes > 1:
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            results = pool.map(layer_digest, order, chunksize=1)
    else:
        results = [layer_digest(index) for index in order]

    layers = {}
    for index, count, digest, error in results:
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        if error:
            fail(f"layer {key}: {error}")
        if count:
            layers[key] = {"shapes": count, "sha256": digest}
    layers = {key: layers[key] for key in sorted(layers, key=layer_key)}
    return top_cell.name, layout.dbu, layers


def read_versions(pairs):
    versions = {}
    for pair in pairs:
        key, _, value = pair.partition("=")
        if not key or not value.strip():
            fail(f"no version given in '{pair}'")
        if key in versions:
            fail(f"version of {key} given twice")
        versions[key] = " ".join(value.split())
    return versions


def read_digest(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        digest = json.load(open(path))
        top, dbu, layers = digest["top"], float(digest["dbu_um"]), digest["layers"]
        for key, layer in layers.items():
            layer_key(key)
            if not isinstance(layer["shapes"], int) or not re.fullmatch(r"[0-9a-f]{64}", layer["sha256"]):
                raise ValueError(f"layer {key}")
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        fail(f"{path} is no layer digest ({type(error).__name__}: {error})")
    return digest, top, dbu, layers


def main():
    parser = argparse.ArgumentParser(description="Layer digests of a GDS layout, written and checked")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", metavar="OUT.json", help="write the digest of the layout")
    mode.add_argument("--check", metavar="DIGEST.json", help="check the layout against a digest")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell, when the layout has several")
    parser.add_argument("--label", help="name of the revision, kept in the digest")
    parser.add_argument("--versions", nargs="+", default=[], metavar="KEY=VALUE",
                        help="tool versions kept in the digest (openroad, yosys, klayout, pdk, threads)")
    parser.add_argument("--processes", type=int, default=2, help="layers digested side by side")
    args = parser.parse_args()
    if args.check and (args.versions or args.label):
        parser.error("--versions and --label go with --write")

    start = time.time()
    if klayout is None:
        fail("the klayout Python module is not installed")
    reader = f"klayout {klayout.__version__}"
    versions = read_versions(args.versions)
    if args.check:
        recorded, recorded_top, recorded_dbu, recorded_layers = read_digest(args.check)

    top, dbu, layers = read_layout(args.gds, args.top, max(1, args.processes))
    shapes = sum(layer["shapes"] for layer in layers.values())
    seconds = time.time() - start

    # =========================================================================
    # Write
    # =========================================================================

    if args.write:
        digest = {"generated": GENERATED}
        if args.label:
            digest["label"] = args.label
        digest.update({"gds": args.gds, "top": top, "dbu_um": dbu, "shapes": shapes, "reader": reader,
                       "versions": versions, "listing": LISTING, "layers": layers})
        os.makedirs(os.path.dirname(os.path.abspath(args.write)), exist_ok=True)
        with open(args.write, "w") as out:
            json.dump(digest, out, indent=2)
            out.write("\n")
        print(f"wrote {args.write}: {len(layers)} layers, {shapes:,} shapes in top cell {top} of {args.gds}, "
              f"{seconds:.0f} s")
        return

    # =========================================================================
    # Check
    # =========================================================================

    failures = []
    if top != recorded_top:
        failures.append(f"top cell {top}, {recorded_top} in the digest")
    if dbu != recorded_dbu:
        failures.append(f"database unit {dbu} um, {recorded_dbu} um in the digest")
    for key in sorted(set(layers) | set(recorded_layers), key=layer_key):
        now, then = layers.get(key), recorded_layers.get(key)
        if then is None:
            failures.append(f"layer {key} added: {now['shapes']:,} shapes in the layout, none in the digest")
        elif now is None:
            failures.append(f"layer {key} removed: {then['shapes']:,} shapes in the digest, none in the layout")
        elif now["sha256"] != then["sha256"]:
            failures.append(f"layer {key} changed: {then['shapes']:,} shapes in the digest, "
                            f"{now['shapes']:,} in the layout")
    if failures:
        tools = ", ".join(f"{key} {value}" for key, value in recorded.get("versions", {}).items())
        print(f"digest {args.check} read with {recorded.get('reader', 'an unknown reader')} "
              f"(now {reader}), tools {tools or 'not given'}")
        for failure in failures:
            print(f"FAIL  {failure}")
        raise SystemExit(1)
    print(f"PASS  {args.gds} matches {args.check}: {len(layers)} layers, {shapes:,} shapes in top cell {top}, "
          f"{seconds:.0f} s")


if __name__ == "__main__":
    main()
