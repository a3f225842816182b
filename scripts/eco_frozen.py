#!/usr/bin/env python3
"""Release 1.0 cells that an ECO run swept, against the [frozen] except list.

With --write, the list in the configuration between its two marker lines is
rewritten from the ECO run; without it, the script fails when they differ.
"""

import argparse
import re
import sys

BEGIN = "# Swept 1.0 cells, written by scripts/eco_frozen.py from the ECO run"
END = "# End of the swept cells"


def swept_cells(record):
    names = []
    for line in open(record):
        words = line.split()
        if words and words[0] == "removed":
            sys.exit(f"eco_frozen: {words[1]} of release 1.0 was removed without being swept")
        if words and words[0] == "moved":
            sys.exit(f"eco_frozen: {words[1]} of release 1.0 moved")
        if words and words[0] == "swept":
            names.append(words[1].replace("\\", ""))
    if not names:
        sys.exit(f"eco_frozen: no swept cell in {record}")
    return sorted(names)


def listed_cells(text):
    if BEGIN not in text or END not in text:
        sys.exit("eco_frozen: the configuration has no list of swept cells")
    block = text[text.index(BEGIN) + len(BEGIN):text.index(END)]
    return sorted(re.findall(r'"([^"]+)"', block))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="the ECO run's reports/eco_cells.txt")
    parser.add_argument("--config", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    swept = swept_cells(args.record)
    text = open(args.config).read()
    listed = listed_cells(text)
    if args.write:
        lines = [f'  "{name}",' for name in swept]
        start = text.index(BEGIN) + len(BEGIN)
        text = text[:start] + "\n" + "\n".join(lines) + "\n  " + text[text.index(END):]
        open(args.config, "w").write(text)
        print(f"eco_frozen: {len(swept)} swept cells written")
        return
    if swept != listed:
        missing = sorted(set(swept) - set(listed))
        extra = sorted(set(listed) - set(swept))
        print(f"FAIL eco frozen list: {len(missing)} swept cells not listed {missing[:5]}, "
              f"{len(extra)} listed cells not swept {extra[:5]}")
        sys.exit(1)
    print(f"PASS eco frozen list: the {len(swept)} swept cells are exactly those listed")


if __name__ == "__main__":
    main()
