#!/usr/bin/env python3
"""Checks the placed cbc_tile DEF and the tile flow's settings against the floorplan."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 2.0

# The clock tree and hold repair add about 3 to 5 points after placement, so
# a placed tile is held to a lower band than a routed one.
PLACED_UTILIZATION = 54.5
PLACED_TOLERANCE = 2.5
PIN_BAND_UM = 150.0
TOP_SIGNAL_LAYER = "Metal4"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOP = "sg13g2_sdfrbpq_1"
PHYSICAL_ONLY = re.compile(r"fill|decap|tap|antenna")

WEST = ("chain_in_", "rsp_out_", "scan_in")
EAST = ("chain_out_", "rsp_in_", "scan_out")
NORTH = ("clk", "dac_word", "dac_channel", "scan_en", "test_mode", "test_rst_n")
PARTNERS = (("chain_in_", "chain_out_"), ("rsp_out_", "rsp_in_"), ("scan_in", "scan_out"))


def read_def(path):
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    sites = {}
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+)", text, re.M):
        site, x, y, count_x, count_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x) * int(count_y)))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            components.append((fields[1], fields[2]))

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        if name and "+ SPECIAL" not in statement:
            pins[name.group(1).replace("\\", "")] = (
                (int(placed.group(1)), int(placed.group(2))) if placed else None,
                layer.group(1) if layer else None)

    routed = set(re.findall(r"(?:ROUTED|NEW) (\S+)", re.search(
        r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)))
    return units, die, rows, components, pins, routed


def read_lef_sizes(path):
    sizes = {}
    sites = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", path.read_text(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\s*$", path.read_text(), re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sites[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return sizes, sites


def read_flip_flops(path):
    flops = set()
    for chunk in re.split(r"\n\s*cell\s*\(", path.read_text())[1:]:
        name = chunk.split(")", 1)[0].strip().strip('"')
        if re.search(r"\n\s*ff\s*\(", chunk):
            flops.add(name)
    return flops


def routing_settings(flow_dir):
    found = []
    for script in sorted(flow_dir.glob("*.tcl")):
        for line in script.read_text().splitlines():
            if line.strip().startswith("set_routing_layers"):
                found.extend((script.name, layer) for layer in
                             re.findall(r"-(?:signal|clock)\s+\S+-(\S+)", line))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/tile/placed.def")
    parser.add_argument("--flow", default="flow/tile")
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--kit", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell"))
    args = parser.parse_args()

    kit = Path(args.kit)
    for path in (Path(args.def_file), Path(args.flow), kit / "lef/sg13g2_stdcell.lef",
                 kit / "lib/sg13g2_stdcell_slow_1p08V_125C.lib"):
        if not path.exists():
            print(f"FAIL missing {path}")
            return 1

    try:
        units, die, rows, components, pins, routed = read_def(Path(args.def_file))
        sizes, site_areas = read_lef_sizes(kit / "lef/sg13g2_stdcell.lef")
        flops = read_flip_flops(kit / "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    except (AttributeError, ValueError) as error:
        print(f"FAIL cannot read {args.def_file} or the kit's views: {error!r}")
        return 1
    failures = []

    def check(ok, message):
        print(("PASS " if ok else "FAIL ") + message)
        if not ok:
            failures.append(message)

    # Outline
    width = die[2] - die[0]
    height = die[3] - die[1]
    check(height == 2 * width,
          f"outline {width / units:.2f} x {height / units:.2f} um, height twice the width")

    # Utilization
    unknown = sorted({master for _, master in components if master not in sizes})
    check(not unknown, f"every cell has a LEF size {unknown[:5] if unknown else ''}")
    core = sum(site_areas[site] * count for site, _, _, count in rows)
    cells = sum(sizes.get(master, 0.0) for _, master in components
                if not PHYSICAL_ONLY.search(master))
    utilization = 100.0 * cells / core if core else 0.0
    target, tolerance = ((PLACED_UTILIZATION, PLACED_TOLERANCE) if args.stage == "placed"
                         else (UTILIZATION, UTILIZATION_TOLERANCE))
    check(abs(utilization - target) <= tolerance,
          f"utilization {utilization:.1f}% of the core ({cells:.0f} / {core:.0f} um2), "
          f"{target:.1f} +/- {tolerance:.1f} when {args.stage}")

    # Pin sides
    def side(name):
        x, y = pins[name][0]
        edges = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
        return min(edges, key=edges.get)

    unplaced = sorted(name for name, (place, _) in pins.items() if place is None)
    check(not unplaced, f"every pin is placed {unplaced[:5] if unplaced else ''}")
    expected = {}
    for name in pins:
        if name.startswith(WEST):
            expected[name] = "west"
        elif name.startswith(EAST):
            expected[name] = "east"
        elif name.startswith(NORTH):
            expected[name] = "north"
    stray = sorted(set(pins) - set(expected))
    check(not stray, f"every pin belongs to an edge {stray[:5] if stray else ''}")
    wrong = sorted(name for name, edge in expected.items()
                   if pins[name][0] and side(name) != edge)
    check(not wrong, f"pins on their edges (west, east, north) {wrong[:5] if wrong else ''}")

    # Matched heights
    unmatched = []
    for west, east in PARTNERS:
        for name in pins:
            if name.startswith(west):
                partner = east + name[len(west):]
                if partner not in pins or not pins[name][0] or not pins[partner][0] \
                        or pins[name][0][1] != pins[partner][0][1]:
                    unmatched.append(name)
    check(not unmatched, f"each west pin at the height of its east partner "
                         f"{unmatched[:5] if unmatched else ''}")

    low = sorted(name for name, edge in expected.items() if edge in ("west", "east")
                 and pins[name][0] and die[3] - pins[name][0][1] > PIN_BAND_UM * units)
    check(not low, f"west and east pins within the upper {PIN_BAND_UM:.0f} um "
                   f"{low[:5] if low else ''}")

    # Layers
    limit = LAYERS.index(TOP_SIGNAL_LAYER)
    settings = routing_settings(Path(args.flow))
    check(bool(settings), f"routing layers are set in {args.flow}")
    high = [f"{script}: {layer}" for script, layer in settings
            if layer not in LAYERS or LAYERS.index(layer) > limit]
    high += [f"pin {name} on {layer}" for name, (_, layer) in pins.items()
             if layer not in LAYERS or LAYERS.index(layer) > limit]
    high += [f"wire on {layer}" for layer in routed
             if layer in LAYERS and LAYERS.index(layer) > limit]
    check(not high, f"no signal layer above {TOP_SIGNAL_LAYER} {high[:5] if high else ''}")

    # Scan
    plain = sorted(name for name, master in components if master in flops and master != SCAN_FLOP)
    count = sum(1 for _, master in components if master == SCAN_FLOP)
    check(count > 0 and not plain,
          f"{count} flip-flops, all {SCAN_FLOP} {plain[:5] if plain else ''}")

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the checks failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
