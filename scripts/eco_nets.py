#!/usr/bin/env python3
"""Nets whose wiring an ECO changed: routed DEF before against routed DEF after.

Writes one line a net (added, removed or rerouted) and prints the counts.
"""

import argparse
import re
import sys


def routed_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"eco_nets: no NETS section in {path}")
    nets = {}
    for entry in text[start:end].split(";")[1:]:
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        name = entry.split()[1]
        routing = entry.find("+ ROUTED")
        wiring = re.sub(r"\s+", " ", entry[routing:]) if routing >= 0 else ""
        nets[name] = wiring
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--changed", help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    changed = set()
    if args.changed:
        changed = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}

    before = routed_nets(args.before)
    after = routed_nets(args.after)
    lines = []
    counts = {"added": 0, "removed": 0, "rerouted": 0, "neighbour": 0}
    for name in sorted(set(before) | set(after)):
        if name not in before:
            kind = "added"
        elif name not in after:
            kind = "removed"
        elif before[name] != after[name]:
            kind = "rerouted" if not changed or name.replace("\\", "") in changed else "neighbour"
        else:
            continue
        counts[kind] += 1
        lines.append(f"{kind} {name}")
    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/eco_nets.py from {args.before} and {args.after}\n")
        out.write("\n".join(lines) + "\n")
    print(f"eco_nets: {counts['added']} added, {counts['removed']} removed, {counts['rerouted']} of 1.0's nets "
          f"rerouted for changed pins, {counts['neighbour']} more rerouted as neighbours, {len(before)} nets before")


if __name__ == "__main__":
    main()
