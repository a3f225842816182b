#!/usr/bin/env python3
"""Write the MANIFEST.txt of one level's hand-off folder."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

RC = {"slow": "max RC", "typ": "nominal RC", "fast": "min RC"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values):
    """KEY=VALUE arguments as (key, value), in order."""
    found = []
    for value in values or []:
        key, _, rest = value.partition("=")
        if not rest:
            raise SystemExit(f"manifest: '{value}' is not KEY=VALUE")
        found.append((key, rest))
    return found


def liberty_conditions(path):
    """(voltage, temperature) of a Liberty file's nominal conditions."""
    head = Path(path).read_text(errors="replace")[:20000]
    values = {}
    for name in ("nom_voltage", "nom_temperature"):
        found = re.search(rf"\b{name}\s*:\s*(-?[0-9.]+)", head)
        if not found:
            raise SystemExit(f"manifest: {path} has no {name}")
        values[name] = float(found.group(1))
    return values["nom_voltage"], values["nom_temperature"]


def liberty_revision(path):
    head = Path(path).read_text(errors="replace")[:5000]
    found = re.search(r'\brevision\s*:\s*"?(?:\$Revision:\s*)?([^"$;]+?)\s*\$?"?\s*;', head)
    return found.group(1).strip() if found else None


def capacitance_scale(path):
    with open(path, errors="replace") as source:
        for line in source:
            found = re.match(r"\*C_UNIT\s+([0-9.]+)\s+PF", line)
            if found:
                return float(found.group(1))
            if line.startswith("*NAME_MAP"):
                break
    raise SystemExit(f"manifest: {path} has no *C_UNIT in pF")


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="routed DEF the level was built from")
    parser.add_argument("--liberty", action="append", help="CORNER=FILE, each library the level is timed with")
    parser.add_argument("--spef", action="append", help="CORNER=FILE of the level's parasitics")
    parser.add_argument("--view", action="append", required=True, help="KIND=FILE in the hand-off folder")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    state = f", {len(changed)} paths changed or added since (listed at the end)" if changed else ", clean"

    lines = [f"{options.design} hand-off", "",
             f"Commit  {commit}{state}",
             f"Layout  {options.layout} (sha256 {sha256(options.layout)})", ""]

    libraries = {}
    for corner, path in pairs(options.liberty):
        libraries.setdefault(corner, []).append(path)
    scales = dict(pairs(options.spef))
    if libraries:
        lines += ["Corners", f"{'corner':<8}{'voltage':<10}{'temperature':<14}{'RC':<20}libraries"]
        for corner, paths in libraries.items():
            voltage, temperature = liberty_conditions(paths[0])
            rc = RC.get(corner, "")
            if corner in scales:
                rc = f"{rc}, C x{capacitance_scale(scales[corner]):g}"
            names = []
            for path in paths:
                other = liberty_conditions(path)
                note = f" ({other[1]:g} C)" if other[1] != temperature else ""
                names.append(Path(path).name + note)
            lines.append(f"{corner:<8}{f'{voltage:.2f} V':<10}{f'{temperature:g} C':<14}{rc:<20}{', '.join(names)}")
        lines += ["", "Libraries"]
        for corner, paths in libraries.items():
            for path in paths:
                revision = liberty_revision(path)
                lines.append(f"{corner:<8}{path}" + (f" (revision {revision})" if revision else ""))
        lines.append("")

    for note in options.note:
        lines += [note, ""]

    folder = Path(options.out).parent
    lines += ["Files", f"{'view':<22}{'file':<34}{'bytes':>12}  sha256"]
    for kind, path in pairs(options.view):
        file = Path(path)
        if file.parent != folder:
            raise SystemExit(f"manifest: {path} is not in {folder}")
        lines.append(f"{kind:<22}{file.name:<34}{file.stat().st_size:>12}  {sha256(file)}")

    if changed:
        lines += ["", "Paths that differ from the commit"] + [f"  {path}" for path in changed]

    text = "\n".join(lines) + "\n"
    out = Path(options.out)
    if not out.exists() or out.read_text() != text:
        out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
