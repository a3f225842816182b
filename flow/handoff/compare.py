#!/usr/bin/env python3
"""Compare the hand-off's own timing with the sign-off run's slack figures."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SIDES = {"setup": ("setup", "output_setup", "recovery"), "hold": ("hold", "output_hold", "removal")}
CHECKS = ("setup_wns", "hold_wns") + SIDES["setup"] + SIDES["hold"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def reference_slacks(report):
    """{(check, mode, corner): ns} from the slack items and the WNS figures."""
    slacks = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        number = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", item["text"])
        if number:
            slacks[(kind, mode, corner)] = float(number.group(1))
    for name, value in report["figures"].items():
        found = re.fullmatch(r"(setup|hold)_slack_(\w+?)_(\w+_\w+)_ns", name)
        if found:
            side, mode, corner = found.groups()
            slacks[(f"{side}_wns", mode, corner)] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True, help="report.json of the sign-off run")
    parser.add_argument("--layout", required=True, help="DEF that the hand-off and the run must share")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--expect", action="append", required=True, help="MODE:CORNER, once for each pair that must be timed")
    parser.add_argument("tables", nargs="+", help="tables of flow/handoff/timing.tcl")
    options = parser.parse_args()

    failures = []
    report = json.loads(Path(options.reference).read_text())
    recorded = report.get("inputs", {}).get(options.layout)
    if recorded is None:
        failures.append(f"{options.reference} does not record {options.layout}")
    elif recorded != sha256(options.layout):
        failures.append(f"{options.reference} timed another {options.layout} than the hand-off's")
    reference = reference_slacks(report)

    ours = {}
    for table in options.tables:
        if not Path(table).is_file():
            failures.append(f"no table {table}")
            continue
        for line in Path(table).read_text().splitlines():
            fields = line.split("\t")
            if len(fields) != 6:
                failures.append(f"{table}: unreadable line {line!r}")
                continue
            mode, corner, kind, slack, start, end = fields
            ours[(kind, mode, CORNER_NAMES[corner])] = (float(slack), start, end)

    # The WNS of a side is its worst check of any kind, ports included.
    for side, kinds in SIDES.items():
        for mode, corner in {key[1:] for key in ours}:
            found = [ours[(kind, mode, corner)] for kind in kinds if (kind, mode, corner) in ours]
            if found:
                ours[(f"{side}_wns", mode, corner)] = min(found)

    print(f"{'check':<14}{'mode':<7}{'corner':<17}{'hand-off':>10}{'sign-off':>10}{'difference':>12}")
    compared = 0
    for pair in options.expect:
        mode, corner = pair.split(":")
        corner = CORNER_NAMES[corner]
        for side in SIDES:
            if (side, mode, corner) not in ours:
                failures.append(f"no {side} slack of our own in {mode} {corner}")
        present = {key[0] for key in list(ours) + list(reference) if key[1:] == (mode, corner)}
        for kind in [check for check in CHECKS if check in present]:
            key = (kind, mode, corner)
            if key not in ours or key not in reference:
                side = "hand-off" if key not in ours else "sign-off"
                failures.append(f"{kind} {mode} {corner}: no figure from the {side} run")
                continue
            slack, start, end = ours[key]
            difference = 1000 * (slack - reference[key])
            compared += 1
            print(f"{kind:<14}{mode:<7}{corner:<17}{slack:>10.4f}{reference[key]:>10.4f}{difference:>+10.1f} ps")
            if abs(difference) > options.tolerance_ps:
                failures.append(
                    f"{kind} {mode} {corner}: hand-off {slack:.4f} ns, sign-off {reference[key]:.4f} ns, "
                    f"{difference:+.1f} ps ({start} to {end})")

    for failure in failures:
        print(f"FAIL {options.design} hand-off timing: {failure}")
    verdict = "FAIL" if failures or not compared else "PASS"
    print(f"{verdict} {options.design} hand-off timing: {compared} slacks compared with {options.reference}, "
          f"{len(failures)} beyond {options.tolerance_ps:g} ps or missing")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
