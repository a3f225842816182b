#!/usr/bin/env python3
"""Reports of the stricter antenna deck, one a level, against the ratio allowed to stand."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LIMIT = 200.0
TOLERATED = 220.0

# Property that holds the cumulative ratio of each layer's rule
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"^\[#?([^\]]+)\]\s*\w+:\s*(\S+)$")


def read_report(path, top_cell):
    """Rule limits and one (rule, cell, shape, ratio) a violation. A ratio is None where
    the rule gives none."""
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError("not a report database")
    found_top = (root.findtext("top-cell") or "").strip()
    if found_top != top_cell:
        raise ValueError(f"top cell {found_top or 'none'}, not {top_cell}")

    limits = {}
    for category in root.iter("category"):
        name = (category.findtext("name") or "").strip()
        if not name:
            continue
        number = re.search(r"[=:]\s*([\d.]+?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(number.group(1)) if number else None
    if "Ant.b_Metal1" not in limits or "Ant.d_Via1" not in limits:
        raise ValueError("no metal or via rule among the categories, so the deck did not finish")

    items = root.find("items")
    if items is None:
        raise ValueError("no item list")
    violations = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        if rule not in limits:
            raise ValueError(f"item of an unknown rule {rule!r}")
        shape = None
        properties = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                properties[match.group(1)] = match.group(2)
            elif shape is None:
                shape = text
        key = CUMULATIVE.get(rule.split("_", 1)[-1]) if rule.startswith(("Ant.b_", "Ant.d_")) else None
        ratio = float(properties[key]) if key in properties else None
        violations.append((rule, (item.findtext("cell") or "").strip(), shape, ratio))
    return limits, violations


def corner(shape):
    """Lower left of a marker, for the listing."""
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape or "")]
    if len(numbers) < 2:
        return shape or "no shape"
    return f"({min(numbers[0::2]):.2f}, {min(numbers[1::2]):.2f})"


def judge(level, top_cell, path):
    """Prints the level's figures and returns True when it passes."""
    if not Path(path).is_file():
        print(f"FAIL antenna strict {level}: missing report {path}")
        return False
    try:
        limits, violations = read_report(path, top_cell)
    except (ElementTree.ParseError, ValueError, OSError) as error:
        print(f"FAIL antenna strict {level}: cannot read {path}: {error}")
        return False

    # Counts by rule
    counts = {}
    for rule, _, _, _ in violations:
        counts[rule] = counts.get(rule, 0) + 1
    print(f"INFO antenna strict {level}: {len(violations)} violations"
          + (": " + ", ".join(f"{rule} {count}" for rule, count in counts.items()) if counts else ""))

    # One marker a gate, which each cumulative rule above it repeats
    markers = {}
    for rule, cell, shape, ratio in violations:
        marker = markers.setdefault((cell, shape), {"rules": [], "ratio": None, "unjudged": False})
        marker["rules"].append(rule)
        tolerable = limits.get(rule) == LIMIT and ratio is not None
        marker["unjudged"] |= not tolerable
        if ratio is not None and (marker["ratio"] is None or ratio > marker["ratio"]):
            marker["ratio"] = ratio

    failing = []
    for (cell, shape), marker in sorted(markers.items(), key=lambda pair: -(pair[1]["ratio"] or 0.0)):
        where = f"{corner(shape)} in {cell}, {marker['rules'][0]}" + (
            f" to {marker['rules'][-1]}" if len(marker["rules"]) > 1 else "")
        ratio = marker["ratio"]
        if marker["unjudged"] or ratio > TOLERATED:
            failing.append(marker)
            figure = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
            print(f"FAIL antenna strict {level}: {figure} at {where}")
        else:
            print(f"INFO antenna strict {level}: ratio {ratio:.1f} stands (at most {TOLERATED:.0f}) at {where}")

    ratios = [marker["ratio"] for marker in markers.values() if marker["ratio"] is not None]
    worst = f"{max(ratios):.1f}" if ratios else f"none at or above the limit of {LIMIT:.0f}"
    verdict = "FAIL" if failing else "PASS"
    print(f"{verdict} antenna strict {level}: {len(markers)} gates over a limit, {len(failing)} of them "
          f"beyond {TOLERATED:.0f} or of another rule, worst ratio {worst}")
    return not failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "TOP_CELL", "LYRDB"))
    args = parser.parse_args()

    results = [judge(level, top_cell, path) for level, top_cell, path in args.report]
    failed = results.count(False)
    print(f"{'FAIL' if failed else 'PASS'} antenna strict: {len(results) - failed} of {len(results)} levels pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
