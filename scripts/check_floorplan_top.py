#!/usr/bin/env python3
"""Floorplan checks on a placed cbc_top DEF."""

import argparse
import os
import re
import sys

TILE = "cbc_tile"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
NOTCH_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

UTILIZATION_TARGET = 52.0
UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX = 20.0
WEST_MARGIN_MIN = 60.0
# The serializer's corner: the east half of the width, from 60 um above the
# tiles' top edge up to the die's top edge
CORNER_ABOVE_TILES = 60.0
PAIR_SPACING = 10.0
PAIR_GAP_MAX = 100.0
EDGE_TOLERANCE = 1.0
ROW_HEIGHT = 3.78
# The notch edge is snapped down to a global routing cell (15 tracks of
# 0.48 um), and its lower edge down to a Metal3 track.
NOTCH_X_TOLERANCE = 7.2
NOTCH_Y_TOLERANCE = 0.42


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def points(text):
    return [(x, y) for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]


class Design:
    def __init__(self, text):
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [(float(x) / self.dbu, float(y) / self.dbu)
               for x, y in points(re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
        self.die = (min(p[0] for p in die), min(p[1] for p in die),
                    max(p[0] for p in die), max(p[1] for p in die))

        self.components = []
        for item in statements(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", item)
            location = None
            if place:
                location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu,
                            place.group(4))
            self.components.append((words[1], words[2], location))

        self.pins = {}
        for item in statements(text, "PINS"):
            name = item.split()[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
            if place:
                self.pins[name] = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu)
            else:
                self.pins[name] = None

        self.placement_blockages = []
        self.routing_blockages = {}
        for item in statements(text, "BLOCKAGES"):
            boxes = [self.box(r) for r in re.findall(r"RECT\s*(\(.*?\)\s*\(.*?\))", item)]
            layer = re.search(r"- LAYER (\S+)", item)
            if layer:
                self.routing_blockages.setdefault(layer.group(1), []).extend(boxes)
            elif item.startswith("- PLACEMENT"):
                self.placement_blockages.extend(boxes)

        self.rows = []
        for row in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)",
                               text, re.M):
            x, y = float(row.group(2)) / self.dbu, float(row.group(3)) / self.dbu
            count, step = int(row.group(5)), float(row.group(7)) / self.dbu
            self.rows.append((row.group(1), x, y, x + count * step))

        self.grid_segments = []
        match = re.search(r"^SPECIALNETS.*?;(.*?)^END SPECIALNETS", text, re.S | re.M)
        if match:
            for piece in re.split(r"\+ ROUTED|\bNEW\b", match.group(1)):
                piece = piece.split(";")[0]
                words = piece.split()
                if len(words) < 2 or words[0] not in NOTCH_LAYERS:
                    continue
                layer, half = words[0], float(words[1]) / self.dbu / 2
                ends = points(piece)
                if len(ends) < 2:
                    continue
                (x0, y0), (x1, y1) = ends[0], ends[1]
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                x0, y0, x1, y1 = (float(v) / self.dbu for v in (x0, y0, x1, y1))
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                else:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                self.grid_segments.append((layer, box))

    def box(self, text):
        (x0, y0), (x1, y1) = points(text)
        x0, y0, x1, y1 = (float(v) / self.dbu for v in (x0, y0, x1, y1))
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    """True where two boxes share area, not only an edge."""
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def covers(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print("%s  %s%s" % ("PASS" if ok else "FAIL", name, (": " + detail) if detail else ""))
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def run(design, sizes, checker, placed):
    die_left, die_bottom, die_right, die_top = design.die
    check = checker.check

    # Tile row
    tiles = sorted(((name, loc) for name, master, loc in design.components if master == TILE),
                   key=lambda t: (t[1] or (0, 0))[0])
    if not check("six tiles, all placed", len(tiles) == 6 and all(t[1] for t in tiles),
                 "%d found" % len(tiles)):
        return
    tile_width, tile_height = sizes[TILE]
    names = [t[0] for t in tiles]
    in_order = sorted(names, key=lambda n: [int(d) for d in re.findall(r"\d+", n)])
    check("tiles in chain order west to east", names == in_order, " ".join(names))
    check("tiles in R0", all(t[1][2] == "N" for t in tiles),
          " ".join("%s:%s" % (t[0], t[1][2]) for t in tiles))
    ys = {round(t[1][1], 3) for t in tiles}
    check("tiles in one row on the south edge",
          len(ys) == 1 and min(ys) - die_bottom <= 20.0, "y = %s" % sorted(ys))
    channels = [tiles[i + 1][1][0] - tiles[i][1][0] - tile_width for i in range(5)]
    check("channels between tiles at most %.0f um" % CHANNEL_MAX,
          all(0 < c <= CHANNEL_MAX for c in channels), ", ".join("%.2f" % c for c in channels))
    check("west margin of tile 0 at least %.0f um" % WEST_MARGIN_MIN,
          tiles[0][1][0] - die_left >= WEST_MARGIN_MIN - 0.01, "%.2f um" % (tiles[0][1][0] - die_left))
    tile_top = max(t[1][1] for t in tiles) + tile_height

    # Notch
    corner = [b for b in design.placement_blockages
              if abs(b[2] - die_right) < EDGE_TOLERANCE and abs(b[3] - die_top) < EDGE_TOLERANCE]
    if not check("placement blockage in the northeast corner", len(corner) > 0):
        return
    notch = max(corner, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    notch_x, notch_y = notch[0], notch[1]
    half = (die_left + die_right) / 2
    check("notch's west edge at or west of half the width, within %.1f um" % NOTCH_X_TOLERANCE,
          0.0 <= half - notch_x <= NOTCH_X_TOLERANCE,
          "notch at x = %.2f, half width at %.2f" % (notch_x, half))
    check("notch's lower edge at most %.0f um above the tiles, within %.2f um" %
          (CORNER_ABOVE_TILES, NOTCH_Y_TOLERANCE),
          0.0 <= tile_top + CORNER_ABOVE_TILES - notch_y <= NOTCH_Y_TOLERANCE,
          "notch %.2f um above the tile top at %.2f" % (notch_y - tile_top, tile_top))
    missing = [layer for layer in NOTCH_LAYERS
               if not any(covers(b, notch) for b in design.routing_blockages.get(layer, []))]
    check("notch obstructed on Metal1 to TopMetal2", not missing, "missing on " + " ".join(missing) if missing else "")
    inside = []
    for name, master, loc in design.components:
        if loc and master in sizes:
            width, height = sizes[master]
            if loc[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            if overlaps((loc[0], loc[1], loc[0] + width, loc[1] + height), notch):
                inside.append(name)
    check("no instance in the notch", not inside, " ".join(inside[:5]))
    rows_inside = [r for r in design.rows if overlaps((r[1], r[2], r[3], r[2] + 0.1), notch)]
    check("no rows in the notch", not rows_inside, "%d rows" % len(rows_inside))
    grid_inside = [(layer, box) for layer, box in design.grid_segments if overlaps(box, notch)]
    check("no grid in the notch", not grid_inside,
          "%d shapes, first on %s" % (len(grid_inside), grid_inside[0][0]) if grid_inside else "")

    # SRAM row
    srams = sorted(((name, loc) for name, master, loc in design.components if master == SRAM),
                   key=lambda t: (t[1] or (0, 0))[0])
    if not check("four SRAMs, all placed", len(srams) == 4 and all(s[1] for s in srams),
                 "%d found" % len(srams)):
        return
    sram_width, sram_height = sizes[SRAM]
    check("SRAMs in R0", all(s[1][2] == "N" for s in srams),
          " ".join("%s:%s" % (s[0], s[1][2]) for s in srams))
    ys = {round(s[1][1], 3) for s in srams}
    sram_top = max(ys) + sram_height
    check("SRAMs in one row on the north edge", len(ys) == 1 and die_top - sram_top <= 20.0,
          "top at %.2f, die top at %.2f" % (sram_top, die_top))
    check("SRAMs in the west region", srams[-1][1][0] + sram_width <= notch_x + 0.01 and srams[0][1][0] >= die_left)
    gaps = [srams[i + 1][1][0] - srams[i][1][0] - sram_width for i in range(3)]
    check("SRAMs of each pair %.0f um apart" % PAIR_SPACING,
          abs(gaps[0] - PAIR_SPACING) <= 0.5 and abs(gaps[2] - PAIR_SPACING) <= 0.5,
          "%.2f and %.2f" % (gaps[0], gaps[2]))
    check("gap between pairs at most %.0f um" % PAIR_GAP_MAX, 0 < gaps[1] <= PAIR_GAP_MAX, "%.2f" % gaps[1])
    gap_left = srams[1][1][0] + sram_width
    gap_right = srams[2][1][0]

    # Pins
    def side_check(label, patterns, test):
        names = [n for n in design.pins if any(re.fullmatch(p, n) for p in patterns)]
        wrong = [n for n in names if design.pins[n] is None or not test(*design.pins[n])]
        check(label, names and not wrong,
              "%d pins%s" % (len(names), ", wrong: " + " ".join(wrong[:4]) if wrong else ""))

    side_check("west pins on the west edge above the tiles",
               [r"adc_.*", r"rst_n", r"scan_en", r"test_mode", r"scan_in.*"],
               lambda x, y: x - die_left <= EDGE_TOLERANCE and tile_top <= y <= die_top)
    side_check("configuration pins on the north edge in the SRAM gap",
               [r"cfg_.*", r"fabric_clk", r"fabric_rst_n"],
               lambda x, y: die_top - y <= EDGE_TOLERANCE and gap_left <= x <= gap_right)
    side_check("clk and DAC pins on the notch's west edge",
               [r"clk", r"dac_.*"],
               lambda x, y: abs(x - notch_x) <= 2.0 and notch_y <= y <= die_top)
    side_check("scan outputs on the east edge beside tile 5, below the notch",
               [r"scan_out.*"],
               lambda x, y: die_right - x <= EDGE_TOLERANCE and tiles[-1][1][1] <= y <= notch_y)
    dac = [design.pins[n][1] for n in design.pins if n.startswith("dac_") and design.pins[n]]
    clk = design.pins.get("clk")
    check("clk nearest the inner corner", clk is not None and dac and clk[1] <= min(dac),
          "clk at y = %.2f" % clk[1] if clk else "no clk pin")

    if not placed:
        return

    # Utilization of the west region and the strip
    rows_above = [r for r in design.rows if r[2] >= tile_top - 0.01]
    region_left = min(r[1] for r in rows_above)
    region_right = max(r[3] for r in rows_above)
    region_top = max(max(r[2] for r in rows_above) + ROW_HEIGHT, sram_top)
    lower = (region_left, tile_top, region_right, notch_y)
    upper = (region_left, notch_y, notch_x, region_top)
    west = (region_left, tile_top, notch_x, region_top)
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in (lower, upper))
    cell_area = 0.0
    outside = []
    unknown = set()
    for name, master, loc in design.components:
        if master == TILE:
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        cell_area += width * height
        if not loc:
            outside.append(name)
            continue
        box = (loc[0], loc[1], loc[0] + width, loc[1] + height)
        if not (covers(lower, box) or covers(west, box)):
            outside.append(name)
    check("every cell has a size in the LEF", not unknown, " ".join(sorted(unknown)[:5]))
    check("every cell and SRAM placed inside the region", not outside,
          "%d outside, first %s" % (len(outside), outside[0]) if outside else "")
    utilization = 100.0 * cell_area / area
    check("utilization of the region %.0f%% +/- %.0f" % (UTILIZATION_TARGET, UTILIZATION_TOLERANCE),
          abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
          "%.1f%% (%.0f um2 of cells and SRAMs over %.0f um2)" % (utilization, cell_area, area))

    # The strip under the notch, over its rows
    strip = (notch_x, tile_top, region_right, notch_y)
    row_area = sum((r[3] - max(r[1], notch_x)) * ROW_HEIGHT for r in rows_above
                   if r[3] > notch_x and r[2] + ROW_HEIGHT <= notch_y + 0.01)
    strip_cells = 0.0
    for name, master, loc in design.components:
        if master in sizes and master != TILE and loc:
            width, height = sizes[master]
            if covers(strip, (loc[0], loc[1], loc[0] + width, loc[1] + height)):
                strip_cells += width * height
    print("INFO  strip under the notch: %.1f%% (%.0f um2 of cells over %.0f um2 of rows)" %
          (100.0 * strip_cells / row_area if row_area else 0.0, strip_cells, row_area))


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed",
                        help="a floorplan DEF has macros, rows and pins but no placed cells")
    parser.add_argument("--tile-lef", default="build/top/cbc_tile.lef")
    parser.add_argument("--lef", action="append", default=[
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", SRAM + ".lef")])
    args = parser.parse_args()

    checker = Checker()
    try:
        with open(args.def_file) as handle:
            text = handle.read()
        sizes = read_lef_sizes(args.lef + [args.tile_lef])
        design = Design(text)
    except (OSError, AttributeError, ValueError) as error:
        checker.check("inputs readable", False, str(error))
    else:
        run(design, sizes, checker, args.stage == "placed")
    print("%d passed, %d failed" % (checker.passed, checker.failed))
    return 1 if checker.failed or not checker.passed else 0


if __name__ == "__main__":
    sys.exit(main())
