#!/usr/bin/env python3
"""Static drop of the tile and the top against their shares of the 3% a rail."""

import argparse
import json
import re
import sys

LEVEL_LIMIT = 1.5
RAIL_LIMIT = 3.0


def figure_value(entry):
    if isinstance(entry, dict):
        entry = entry.get("value")
    return float(entry) if isinstance(entry, (int, float)) else None


def read_drops(path):
    """Worst drop and the drop of each supply net that the report names."""
    with open(path) as handle:
        report = json.load(handle)
    worst = figure_value(report.get("figures", {}).get("ir_drop_pct"))
    check = report.get("checks", {}).get("ir") or {}
    nets = {}
    for name, entry in (check.get("figures") or {}).items():
        match = re.fullmatch(r"ir_drop_(\w+?)_pct", name)
        value = figure_value(entry)
        if match and value is not None:
            nets[match.group(1)] = value
    for item in check.get("items") or []:
        value = figure_value(item.get("figures", {}).get("ir_drop_pct")) \
            if isinstance(item.get("figures"), dict) else None
        if value is None:
            found = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            value = float(found.group(1)) if found else None
        if value is not None and item.get("name"):
            nets.setdefault(item["name"].split("/")[-1], value)
    return report.get("name", path), worst, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_report")
    parser.add_argument("top_report")
    args = parser.parse_args()

    levels = []
    for path in (args.tile_report, args.top_report):
        try:
            name, worst, nets = read_drops(path)
        except (OSError, ValueError) as error:
            print(f"FAIL ir split: cannot read {path}: {error}")
            return 1
        if worst is None:
            print(f"FAIL ir split: {path} has no figure ir_drop_pct")
            return 1
        levels.append((name, worst, nets))
        print(f"{name}: worst drop {worst:.3f}% "
              + " ".join(f"{net} {value:.3f}%" for net, value in sorted(nets.items())))

    failures = []
    for name, worst, _ in levels:
        if worst > LEVEL_LIMIT:
            failures.append(f"{name} {worst:.3f}% over {LEVEL_LIMIT}%")

    # Pair the rails by name where both reports give them. Otherwise the
    # worst drops are added, which can only overstate a rail.
    tile_nets, top_nets = levels[0][2], levels[1][2]
    shared = sorted(set(tile_nets) & set(top_nets))
    if shared:
        sums = {net: tile_nets[net] + top_nets[net] for net in shared}
    else:
        sums = {"worst": levels[0][1] + levels[1][1]}
    for net, total in sums.items():
        if total > RAIL_LIMIT:
            failures.append(f"{net} {total:.3f}% over {RAIL_LIMIT}%")

    rail, total = max(sums.items(), key=lambda pair: pair[1])
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} ir split: tile {levels[0][1]:.3f}% + top {levels[1][1]:.3f}%, "
          f"worst rail {rail} {total:.3f}% (limits {LEVEL_LIMIT}% a level, {RAIL_LIMIT}% a rail)"
          + ("; " + "; ".join(failures) if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
