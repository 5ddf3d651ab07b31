#!/usr/bin/env python3
"""The kit's rule TM2.bR on a level's GDS: 5 um of space beside a TopMetal2 line wider than 5 um, over a
parallel run of more than 50 um.

The kit's KLayout deck measures this rule from all TopMetal2 to the wide parts of TopMetal2. Where two
wide lines face each other, each line's own edge shields the other's wide part from it, so the deck gives
no marker; it finds a wide line only beside a narrow one. This check measures from the wide parts of each
TopMetal2 shape to every other shape, and to the narrow parts and notches of the same shape, with no
edge of a shape shielding itself. The values are read from the kit's rule table.

Usage: tm2_wide_space.py --gds FILE --top CELL

The check fails on any marker, and if the GDS, its top cell or the kit's rule table can't be read.
"""
import argparse
import json
import os
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def fail(text):
    print(f"tm2_wide_space: FAIL: {text}")
    sys.exit(1)


def rule_values():
    """TM2.bR's space, width and parallel run from the kit's rule table, in um."""
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    table = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    try:
        rules = json.loads(table.read_text())["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"can't read TM2.bR from {table}: {error}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    space, width, run = rule_values()
    gds = Path(args.gds)
    if not gds.is_file() or gds.stat().st_size == 0:
        fail(f"no GDS at {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(args.top)
    if top is None:
        fail(f"{gds} has no cell {args.top}")
    dbu = layout.dbu

    def shapes(number):
        index = layout.find_layer(*number)
        return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

    metal = (shapes(TOPMETAL2) - shapes(INDUCTOR)).merged()
    half = round(width / 2 / dbu)
    reach, least_run = round(space / dbu), round(run / dbu) + 1

    def check(first, second=None):
        if second is None:
            return first.notch_check(reach, False, db.Metrics.Euclidian, None, least_run, None)
        return first.separation_check(second, reach, False, db.Metrics.Euclidian, None, least_run, None)

    polygons = list(metal.each())
    markers = db.EdgePairs()
    wide_shapes = 0
    for index, polygon in enumerate(polygons):
        own = db.Region(polygon)
        wide = own.sized(-half).sized(half) & own
        if wide.is_empty():
            continue
        wide_shapes += 1
        others = db.Region([other for at, other in enumerate(polygons) if at != index])
        markers += check(wide, others)
        markers += check(wide, own - wide)
        markers += check(wide)

    print(f"tm2_wide_space: {args.top} from {gds}: {len(polygons)} TopMetal2 shapes, {wide_shapes} with parts wider "
          f"than {width} um; space {space} um over a run of more than {run} um")
    found = sorted({(round(pair.bbox().center().x * dbu, 2), round(pair.bbox().center().y * dbu, 2),
                     round(pair.distance() * dbu, 3)) for pair in markers.each()})
    for x, y, distance in found:
        print(f"tm2_wide_space: TM2.bR at ({x:.2f}, {y:.2f}), {distance:.3f} um")
    print(f"tm2_wide_space: {len(found)} markers")
    if found:
        print("tm2_wide_space: FAIL")
        sys.exit(1)
    print("tm2_wide_space: PASS")


if __name__ == "__main__":
    main()
