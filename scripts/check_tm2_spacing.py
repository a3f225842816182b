#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines (the kit's rule TM2.bR) in a GDS."""

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell; default: the only top cell")
    parser.add_argument("--limit", type=int, default=20, help="violations to print")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL: cannot read {args.gds}: {error}")
        return 1
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"FAIL: {args.gds} has no cell {args.top}")
            return 1
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            print(f"FAIL: {args.gds} has {len(tops)} top cells, name one with --top")
            return 1
        top = layout.cell(tops[0])

    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    if metal.is_empty():
        print(f"FAIL: {args.gds} has no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
        return 1

    # The parts of the metal that are at least WIDE_UM across, against all
    # metal beside them, where the facing edges overlap by more than RUN_UM.
    to_dbu = 1.0 / layout.dbu
    half = int(round(WIDE_UM / 2 * to_dbu))
    wide = metal.sized(-half).sized(half)
    # The wide parts lie on the metal itself, which would shield every gap
    # from the check, so shielding is off and each gap is seen from both
    # sides: one marker a place is kept.
    found = metal.separation_check(
        wide, int(round(SPACE_UM * to_dbu)), shielded=False,
        min_projection=int(round(RUN_UM * to_dbu)) + 1)
    places = {}
    for pair in found.each():
        places.setdefault(str(pair.bbox()), pair)
    markers = list(places.values())

    print(f"{args.gds} ({top.name}): {metal.count()} TopMetal2 shapes, "
          f"{wide.count()} of them {WIDE_UM:g} um or wider")
    if not markers:
        print(f"PASS: wide TopMetal2 lines keep {SPACE_UM:g} um over runs longer than {RUN_UM:g} um")
        return 0
    print(f"FAIL: {len(markers)} places closer than {SPACE_UM:g} um over runs longer than {RUN_UM:g} um")
    for pair in markers[:args.limit]:
        gap = pair.distance() * layout.dbu
        box = pair.bbox()
        print(f"  {gap:.3f} um at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f})"
              f" - ({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
