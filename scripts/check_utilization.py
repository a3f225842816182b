#!/usr/bin/env python3
"""Utilization of the tile and the top, and the channels between tiles, on the final DEFs."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as tile_floorplan  # noqa: E402
import check_floorplan_top as top_floorplan  # noqa: E402

TILE_TARGET = 58.0
TILE_TOLERANCE = 2.0
TOP_TARGET = 52.0
TOP_TOLERANCE = 3.0
CHANNEL_MAX_UM = 20.0
PHYSICAL_ONLY = re.compile(r"fill|decap|tap|antenna")


class Result:
    def __init__(self):
        self.failures = []

    def report(self, ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            self.failures.append(message)


def tile_utilization(def_path, cell_lef):
    _, _, rows, components, _, _ = tile_floorplan.read_def(def_path)
    sizes, site_areas = tile_floorplan.read_lef_sizes(cell_lef)
    unknown = sorted({master for _, master in components if master not in sizes})
    core = sum(site_areas[site] * count for site, _, _, count in rows)
    cells = sum(sizes.get(master, 0.0) for _, master in components
                if not PHYSICAL_ONLY.search(master))
    return cells, core, unknown


def top_utilization(design, sizes):
    """Cells and SRAMs over the west region and the strip, as the floorplan check draws them."""
    tiles = sorted((loc for _, master, loc in design.components if master == top_floorplan.TILE and loc),
                   key=lambda loc: loc[0])
    tile_width, tile_height = sizes[top_floorplan.TILE]
    tile_top = max(loc[1] for loc in tiles) + tile_height
    channels = [tiles[i + 1][0] - tiles[i][0] - tile_width for i in range(len(tiles) - 1)]

    die_right, die_top = design.die[2], design.die[3]
    notch = max((b for b in design.placement_blockages
                 if abs(b[2] - die_right) < top_floorplan.EDGE_TOLERANCE
                 and abs(b[3] - die_top) < top_floorplan.EDGE_TOLERANCE),
                key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    srams = [loc for _, master, loc in design.components if master == top_floorplan.SRAM and loc]
    sram_top = max(loc[1] for loc in srams) + sizes[top_floorplan.SRAM][1]

    rows_above = [row for row in design.rows if row[2] >= tile_top - 0.01]
    left = min(row[1] for row in rows_above)
    right = max(row[3] for row in rows_above)
    top = max(max(row[2] for row in rows_above) + top_floorplan.ROW_HEIGHT, sram_top)
    strip = (right - left) * (notch[1] - tile_top)
    west = (notch[0] - left) * (top - notch[1])

    unknown = set()
    cells = 0.0
    for _, master, _ in design.components:
        if master == top_floorplan.TILE or PHYSICAL_ONLY.search(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        cells += sizes[master][0] * sizes[master][1]
    return cells, strip + west, channels, len(tiles), sorted(unknown)


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    cell_lef = kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
    sram_lef = kit / "sg13g2_sram" / "lef" / (top_floorplan.SRAM + ".lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", default="build/tile/final.def")
    parser.add_argument("--top-def", default="build/top/final.def")
    parser.add_argument("--tile-lef", default="build/tile/cbc_tile.lef")
    args = parser.parse_args()

    result = Result()
    for path in (Path(args.tile_def), Path(args.top_def), Path(args.tile_lef), cell_lef, sram_lef):
        if not path.is_file():
            result.report(False, f"utilization: missing {path}")
    if result.failures:
        return 1

    # Tile core
    try:
        cells, core, unknown = tile_utilization(Path(args.tile_def), cell_lef)
    except (AttributeError, KeyError, ValueError) as error:
        result.report(False, f"tile utilization: cannot read {args.tile_def}: {error!r}")
    else:
        result.report(not unknown, f"tile cells all have a LEF size {unknown[:5] if unknown else ''}")
        utilization = 100.0 * cells / core if core else 0.0
        result.report(abs(utilization - TILE_TARGET) <= TILE_TOLERANCE,
                      f"tile utilization {utilization:.1f}% ({cells:.0f} of {core:.0f} um2 of core), "
                      f"{TILE_TARGET:.0f} +/- {TILE_TOLERANCE:.0f}")

    # Top placement region and channels
    try:
        design = top_floorplan.Design(Path(args.top_def).read_text())
        sizes = top_floorplan.read_lef_sizes([str(cell_lef), str(sram_lef), args.tile_lef])
        cells, region, channels, tiles, unknown = top_utilization(design, sizes)
    except (AttributeError, KeyError, ValueError) as error:
        result.report(False, f"top utilization: cannot read {args.top_def}: {error!r}")
    else:
        result.report(not unknown, f"top cells all have a LEF size {unknown[:5] if unknown else ''}")
        utilization = 100.0 * cells / region if region else 0.0
        result.report(abs(utilization - TOP_TARGET) <= TOP_TOLERANCE,
                      f"top utilization {utilization:.1f}% ({cells:.0f} of {region:.0f} um2 of region), "
                      f"{TOP_TARGET:.0f} +/- {TOP_TOLERANCE:.0f}")
        widest = max(channels) if channels else float("nan")
        result.report(tiles == 6 and all(0 < width <= CHANNEL_MAX_UM for width in channels),
                      f"channel between tiles at most {widest:.2f} um over {len(channels)} channels "
                      f"(limit {CHANNEL_MAX_UM:.0f})")

    print(f"{'FAIL' if result.failures else 'PASS'} utilization: "
          f"{len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
