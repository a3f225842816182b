#!/usr/bin/env python3
"""Figures of the integration notes, from the sign-off runs, the routed DEF and one timing session a corner."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
from pathlib import Path
from types import SimpleNamespace

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
import check_floorplan_top as floorplan  # noqa: E402
import scan_shift  # noqa: E402

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
MODES = ("func", "shift")
EDGE_TOLERANCE = 2.0
GRID_LAYERS = ("TopMetal1", "TopMetal2")
TIMER_SCRIPT = HERE / "integration_figures.tcl"
TIMER_SECONDS = 1800
EXCEPTION = re.compile(r"^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path|"
                       r"set_case_analysis|set_clock_groups|set_disable_timing)\b")
CHAIN_LINE = re.compile(r"^\d+\s+\d+\s+\S+$")
SEGMENT = re.compile(r"^(\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                     r"(?:\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|(\w+))$")
SLACK_TEXT = re.compile(r"^(-?[\d.]+) ns \(at least (-?[\d.]+)\), (\S+) to (\S+)$")
DROP_TEXT = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
POWER_TEXT = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
VOLTAGE = re.compile(r"_(\d+)p(\d+)V_")
SLEW_GROUPS = [("clk", "``clk``"), ("fabric_clk", "``fabric_clk``"), ("adc", "``adc_*``"),
               ("cfg_inputs", "``cfg_in_*``, ``cfg_out_ready``"), ("resets", "``rst_n``, ``fabric_rst_n``"),
               ("test", "``scan_en``, ``test_mode``, ``scan_in``"), ("dac", "``dac_*`` (output)"),
               ("cfg_outputs", "``cfg_out_*``, ``cfg_in_ready`` (output)")]


class InputError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise InputError(message)


def read_text(path):
    need(Path(path).is_file(), f"missing {path}")
    return Path(path).read_text()


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def um(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def escape(text):
    return re.sub(r"([\\*`|_])", r"\\\1", text)


def literal(text):
    return f"``{text}``"


# DEF

def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.S | re.M)
    need(match, f"{path}: no {name} section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    need(len(items) == int(match.group(1)),
         f"{path}: {name} declares {match.group(1)} entries and holds {len(items)}")
    return items


def tokens(item):
    return item.replace("(", " ( ").replace(")", " ) ").split()


def point(words, at, path, what):
    need(words[at:at + 1] == ["("] and words[at + 3:at + 4] == [")"],
         f"{path}: cannot read a point of {what} at '{' '.join(words[at:at + 4])}'")
    try:
        return int(words[at + 1]), int(words[at + 2]), at + 4
    except ValueError:
        raise InputError(f"{path}: cannot read a point of {what} at '{' '.join(words[at:at + 4])}'")


def read_pins(text, path, dbu):
    """{name: (direction, use, [(layer, box)])}, boxes in um."""
    pins = {}
    for item in def_section(text, "PINS", path):
        words = tokens(item)
        need(len(words) > 1 and words[0] == "-", f"{path}: cannot read pin '{item[:60]}'")
        name, at = words[1], 2
        direction = use = None
        ports = [{"shapes": [], "origin": None}]
        while at < len(words):
            need(words[at] == "+", f"{path}: pin {name}: cannot read '{' '.join(words[at:at + 3])}'")
            keyword = words[at + 1] if at + 1 < len(words) else ""
            at += 2
            if keyword in ("NET", "DIRECTION", "USE"):
                need(at < len(words), f"{path}: pin {name}: {keyword} has no value")
                if keyword == "DIRECTION":
                    direction = words[at]
                elif keyword == "USE":
                    use = words[at]
                at += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["origin"]:
                    ports.append({"shapes": [], "origin": None})
            elif keyword == "LAYER":
                layer = words[at]
                x0, y0, at = point(words, at + 1, path, f"pin {name}")
                x1, y1, at = point(words, at, path, f"pin {name}")
                ports[-1]["shapes"].append((layer, (x0, y0, x1, y1)))
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y, at = point(words, at, path, f"pin {name}")
                need(at < len(words) and words[at] == "N",
                     f"{path}: pin {name} is placed in orientation {words[at:at + 1]}, only N is read")
                ports[-1]["origin"] = (x, y)
                at += 1
            else:
                raise InputError(f"{path}: pin {name}: cannot read '+ {keyword}'")
        shapes = []
        for port in ports:
            need(port["origin"] and port["shapes"], f"{path}: pin {name} has a port without place or shape")
            ox, oy = port["origin"]
            for layer, (x0, y0, x1, y1) in port["shapes"]:
                shapes.append((layer, (min(x0, x1) + ox) / dbu, (min(y0, y1) + oy) / dbu,
                               (max(x0, x1) + ox) / dbu, (max(y0, y1) + oy) / dbu))
        need(direction and use, f"{path}: pin {name} has no direction or use")
        pins[name] = (direction, use, shapes)
    return pins


def read_stripes(text, path, dbu):
    """Straight supply stripes as (net, layer, width, box), boxes in um."""
    stripes = []
    for item in def_section(text, "SPECIALNETS", path):
        words = item.split()
        need(len(words) > 1 and words[0] == "-", f"{path}: cannot read special net '{item[:60]}'")
        net = words[1]
        pieces = re.split(r"\+ ROUTED\b|\bNEW\b", item)
        for piece in pieces[1:]:
            piece = " ".join(piece.replace("(", " ( ").replace(")", " ) ").split())
            piece = re.sub(r" \+ USE \w+$", "", piece)
            match = SEGMENT.match(piece)
            need(match, f"{path}: net {net}: cannot read the wire '{piece[:80]}'")
            layer, width, shape, x0, y0, x1, y1, via = match.groups()
            if via or shape != "STRIPE":
                continue
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                need(x0 == x1, f"{path}: net {net}: a diagonal stripe on {layer}")
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            stripes.append((net, layer, int(width) / dbu, tuple(v / dbu for v in box)))
    return stripes


def read_layout(path):
    text = read_text(path)
    design = floorplan.Design(text)
    dbu = design.dbu
    die = design.die
    need(die[0] == 0 and die[1] == 0, f"{path}: the die does not start at the origin")

    # Notch: the blockage in the die's northeast corner, on every layer
    corner = [box for box in design.placement_blockages
              if abs(box[2] - die[2]) < 1e-3 and abs(box[3] - die[3]) < 1e-3]
    need(len(corner) == 1, f"{path}: {len(corner)} placement blockages in the northeast corner, not one")
    notch = corner[0]
    missing = [layer for layer in floorplan.NOTCH_LAYERS
               if not any(floorplan.covers(box, notch, 1e-3) for box in design.routing_blockages.get(layer, []))]
    need(not missing, f"{path}: the notch is not obstructed on {' '.join(missing)}")
    rows_inside = [row for row in design.rows
                   if floorplan.overlaps((row[1], row[2], row[3], row[2] + floorplan.ROW_HEIGHT), notch)]
    need(not rows_inside, f"{path}: {len(rows_inside)} rows reach into the notch")

    return SimpleNamespace(die=die, notch=notch, pins=read_pins(text, path, dbu),
                           stripes=read_stripes(text, path, dbu))


def edge_of(box, die, notch):
    """Edge that a pin shape sits on, and its place along that edge."""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    width, height = die[2], die[3]
    nx, ny = notch[0], notch[1]
    candidates = [
        (x, "west", y),
        (width - x, "east", y) if y <= ny else None,
        (y, "south", x),
        (height - y, "north", x) if x <= nx else None,
        (abs(nx - x), "notch side", y) if y >= ny else None,
        (abs(y - ny), "notch floor", x) if x >= nx else None,
    ]
    distance, edge, along = min(c for c in candidates if c)
    return (edge, along) if distance <= EDGE_TOLERANCE else (None, along)


def pin_table(layout):
    rows = []
    for name, (direction, use, shapes) in layout.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        need(len(shapes) == 1, f"pin {name} has {len(shapes)} shapes, the table takes one")
        layer, x0, y0, x1, y1 = shapes[0]
        need(floorplan.covers(layout.die, (x0, y0, x1, y1)), f"pin {name} lies outside the die")
        need(not floorplan.overlaps((x0, y0, x1, y1), layout.notch), f"pin {name} lies in the notch")
        edge, along = edge_of((x0, y0, x1, y1), layout.die, layout.notch)
        need(edge, f"pin {name} at ({um((x0 + x1) / 2)}, {um((y0 + y1) / 2)}) is on no edge of the block")
        rows.append(dict(name=name, direction=direction.lower(), layer=layer, edge=edge, along=along,
                         x=(x0 + x1) / 2, y=(y0 + y1) / 2, size=(x1 - x0, y1 - y0)))
    return rows


def strap_groups(layout):
    """Stripes grouped by layer, net and width, with their pitch and spans."""
    groups = {}
    for net, layer, width, box in layout.stripes:
        if layer not in GRID_LAYERS:
            continue
        horizontal = (box[2] - box[0]) > (box[3] - box[1])
        centre = (box[1] + box[3]) / 2 if horizontal else (box[0] + box[2]) / 2
        span = (box[0], box[2]) if horizontal else (box[1], box[3])
        key = (layer, net, width, "horizontal" if horizontal else "vertical")
        groups.setdefault(key, []).append((centre, span))
    summary = []
    for (layer, net, width, orientation), straps in sorted(groups.items()):
        centres = sorted({round(centre, 3) for centre, _ in straps})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        summary.append(dict(layer=layer, net=net, width=width, orientation=orientation,
                            count=len(centres), pitch=steps[0] if steps else None,
                            regular=len(steps) <= 1, straps=straps))
    return summary


# Sign-off reports

def read_report(run):
    path = Path(run) / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key in ("name", "verdict", "version", "figures", "checks", "inputs"):
        need(key in report, f"{path}: no '{key}'")
    report["path"] = path
    return report


def figure(report, name):
    value = report["figures"].get(name)
    need(isinstance(value, (int, float)), f"{report['path']}: no figure {name}")
    return float(value)


def check_item(report, check, item):
    items = report["checks"].get(check, {}).get("items") or []
    texts = [entry.get("text", "") for entry in items if entry.get("name") == item]
    need(len(texts) == 1, f"{report['path']}: no item {item} in the {check} check")
    return texts[0]


def parsed(pattern, text, where):
    match = pattern.match(text)
    need(match, f"{where}: cannot read '{text}'")
    return match.groups()


def read_instances(path, macros):
    """Power in mW of each macro kind and of all other cells, from the power check's table."""
    lines = read_text(path).splitlines()
    need(lines and lines[0].split("\t") == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
         f"{path}: unexpected header")
    totals = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        need(len(fields) == 6, f"{path}:{number}: cannot read '{line}'")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        kind = fields[1] if fields[1] in macros else "cells"
        entry = totals.setdefault(kind, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for index, value in enumerate(values):
            entry[index + 1] += value
    for macro in macros:
        need(macro in totals, f"{path}: no instance of {macro}")
    return totals


def power_account(top, tile):
    path = top["path"].parent / "power" / "instances.tsv"
    table = read_instances(path, [floorplan.TILE, floorplan.SRAM])
    _, test, mode, corner = parsed(POWER_TEXT, check_item(top, "power", "total"), top["path"])
    voltage = VOLTAGE.search(corner)
    need(voltage, f"{top['path']}: no supply voltage in the corner name {corner}")
    tile_total = figure(tile, "power_mw")
    tiles = table[floorplan.TILE][0]
    srams = table[floorplan.SRAM]
    cells = table["cells"]
    block = figure(top, "power_mw")
    counted = cells[4] + srams[4] + tiles * tile_total
    need(abs(counted - block) <= 0.001 * block,
         f"block power {block:.3f} mW is not its own cells ({cells[4]:.3f}) + SRAMs ({srams[4]:.3f}) + "
         f"{tiles} tiles at {tile_total:.3f} mW, so the notes' account of it no longer holds")
    return SimpleNamespace(
        test=test, mode=mode, corner=corner, voltage=float(f"{voltage.group(1)}.{voltage.group(2)}"),
        block=block, tiles=tiles, srams=srams, cells=cells,
        tile=[figure(tile, name) for name in ("internal_power_mw", "switching_power_mw",
                                              "leakage_power_mw", "power_mw")],
        tile_clock=figure(tile, "clock_power_mw"), top_clock=figure(top, "clock_power_mw"),
        workload_ns=figure(top, "workload_ns"), energy_nj=figure(top, "workload_energy_nj"),
        macro=figure(top, "macro_power_mw"))


def drops(report):
    found = {}
    for entry in report["checks"].get("ir", {}).get("items") or []:
        name = entry.get("name", "")
        if name.startswith("drop/"):
            pct, limit, mv, where, x, y = parsed(DROP_TEXT, entry.get("text", ""), report["path"])
            found[name.split("/", 1)[1]] = (float(pct), float(limit), float(mv), where, x, y)
    need(found, f"{report['path']}: the ir check gives no drop")
    return found


# Scan chains

def chain_figures(args, top_netlist, tile_netlist):
    for path in (args.top_chains, args.tile_chains):
        for number, line in enumerate(read_text(path).splitlines(), 1):
            if line.strip() and not line.startswith("#"):
                need(CHAIN_LINE.match(line.strip()), f"{path}:{number}: cannot read '{line}'")
    options = SimpleNamespace(tile_chains=args.tile_chains, tile_netlist=tile_netlist,
                              top_chains=args.top_chains, top_netlist=top_netlist)
    try:
        tile_lengths, _ = scan_shift.lengths(SimpleNamespace(level="tile", **vars(options)))
        top_lengths, top_chains = scan_shift.lengths(SimpleNamespace(level="top", **vars(options)))
    except ValueError as error:
        raise InputError(str(error))
    lockups = dict((int(index), cell) for cell, index in
                   re.findall(r"^\s*(\w+)\s+scan_lockup_(\d+)\s*\(", read_text(tile_netlist), re.M))
    ends = dict((int(index), cell) for cell, index in
                re.findall(r"^\s*(\w+)\s+scan_end_(\d+)\s*\(", read_text(top_netlist), re.M))
    chains = []
    for chain, length in enumerate(top_lengths):
        entries = top_chains[chain]
        tiles = sorted({name.split("/")[0] for _, name in entries if name.startswith("u_tile_")})
        if tiles:
            need(chain in lockups, f"{tile_netlist}: no lockup latch scan_lockup_{chain}")
            need(chain in ends, f"{top_netlist}: no flip-flop scan_end_{chain}")
        own = length - len(tiles) * (tile_lengths[chain] if tiles else 0)
        chains.append(dict(chain=chain, length=length, own=own, tiles=len(tiles),
                           tile_length=tile_lengths[chain] if tiles else 0,
                           lockup=lockups.get(chain) if tiles else None,
                           end=ends.get(chain) if tiles else None))
    return chains


# Constraints

def exceptions(path):
    """Every exception of an SDC with its mode and the comment that gives its reason."""
    found = []
    block, modes = [], []
    lines = []
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        if lines and lines[-1][1].endswith("\\"):
            lines[-1] = (lines[-1][0], lines[-1][1][:-1].rstrip() + " " + raw.strip())
        else:
            lines.append((number, raw.strip()))
    for number, line in lines:
        mode_if = re.match(r'^if \{\$mode eq "(\w+)"\} \{$', line)
        if line.startswith("#"):
            if not block or block[-1][0] != number - 1:
                block = []
            block.append((number, line.lstrip("#").strip()))
        elif EXCEPTION.match(line):
            need(block, f"{path}:{number}: exception without a comment above it")
            text = [words for _, words in block]
            if len(text) > 1 and len(text[0].split()) <= 4 and not text[0].endswith("."):
                text = text[1:]
            current = next((mode for mode in reversed(modes) if mode), "func, shift")
            found.append(dict(file=Path(path).name, mode=current, command=line, reason=" ".join(text)))
        else:
            block = []
            if mode_if:
                need(mode_if.group(1) in MODES, f"{path}:{number}: unknown mode {mode_if.group(1)}")
                modes.append(mode_if.group(1))
            elif line.startswith("}") and line.endswith("{"):
                need(modes, f"{path}:{number}: else without an if")
                if modes[-1] and line == "} else {":
                    modes[-1] = [mode for mode in MODES if mode != modes[-1]][0]
                elif modes[-1]:
                    raise InputError(f"{path}:{number}: cannot follow the mode through '{line}'")
            elif line == "}":
                need(modes, f"{path}:{number}: a brace closes nothing")
                modes.pop()
            elif line.endswith("{"):
                modes.append(None)
    need(not modes, f"{path}: {len(modes)} braces left open")
    return found


# Timing sessions

def run_timer(args, corner, suffix):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    figures_path = work / f"clocks_{corner}.txt"
    log_path = work / f"clocks_{corner}.log"
    if figures_path.exists():
        figures_path.unlink()
    environment = dict(os.environ, CORNER=corner, FIGURES=str(figures_path.resolve()),
                       TILE_NETLIST=str(Path(args.tile_run, "layout", "final.v").resolve()),
                       TILE_SPEF=str(Path(args.tile_run, "parasitics", f"{suffix}.spef").resolve()),
                       TOP_NETLIST=str(Path(args.top_run, "layout", "final.v").resolve()),
                       TOP_SPEF=str(Path(args.top_run, "parasitics", f"{suffix}.spef").resolve()))
    for name in ("TILE_NETLIST", "TILE_SPEF", "TOP_NETLIST", "TOP_SPEF"):
        need(Path(environment[name]).is_file(), f"missing {environment[name]}")
    command = shlex.split(args.timer) + [str(TIMER_SCRIPT)]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=TIMER_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            raise InputError(f"cannot start the timer '{args.timer}': {error}")
    if status != 0:
        tail = log_path.read_text().splitlines()[-3:]
        raise InputError(f"timing session at {corner} ended with {status} (log {log_path}): " + " | ".join(tail))
    values = {}
    for number, line in enumerate(read_text(figures_path).splitlines(), 1):
        fields = line.split()
        need(len(fields) == 2 and fields[0] not in values, f"{figures_path}:{number}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    need(values.get("corner") == corner, f"{figures_path}: written for corner {values.get('corner')}")
    numbers = {}
    for key, value in values.items():
        if key != "corner":
            try:
                numbers[key] = float(value)
            except ValueError:
                raise InputError(f"{figures_path}: cannot read the value of {key}: '{value}'")
    expected = [f"{key}.{value}" for key in ("clk.dac_registers", "clk.tile_pins", "fabric_clk.cfg_registers")
                for value in ("count", "min", "mean", "max")]
    expected += [f"{key}.slew_max" for key, _ in SLEW_GROUPS]
    missing = [key for key in expected if key not in numbers]
    need(not missing, f"{figures_path}: no {' '.join(missing)}")
    return numbers


# Provenance

def commit(out):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                                capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read the commit: {error}")
    target = os.path.relpath(Path(out).resolve(), ROOT)
    changed = [line for line in status if line[3:] != target]
    return head + (" with uncommitted changes" if changed else "")


def shown(path):
    absolute = Path(path).absolute()
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(path)


# Writing

def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")
    return lines


def part(name, lines):
    return [f".. begin: {name}", ""] + lines + [f".. end: {name}", ""]


def ns(value):
    return f"{value:.3f}"


def write(layout, pins, straps, top, tile, power, top_drops, tile_drops, clocks, chains, rules, source):
    die, notch = layout.die, layout.notch
    substitutions = {
        "die_width": um(die[2]), "die_height": um(die[3]),
        "notch_x": um(notch[0]), "notch_y": um(notch[1]),
        "notch_width": um(notch[2] - notch[0]), "notch_height": um(notch[3] - notch[1]),
        "block_power": f"{power.block:.1f} mW", "tile_power": f"{power.tile[3]:.2f} mW",
        "supply_voltage": f"{power.voltage:.2f} V",
        "supply_current": f"{power.block / power.voltage:.0f} mA",
        "workload_us": f"{power.workload_ns / 1000:.1f} us",
    }
    for corner, suffix in CORNERS:
        substitutions[f"clk_mean_{corner}"] = ns(figure(top, f"clock_arrival_clk_func_{suffix}_ns")) + " ns"
        substitutions[f"fabric_mean_{corner}"] = ns(figure(top, f"clock_arrival_fabric_clk_func_{suffix}_ns")) + " ns"
    for rail in sorted(top_drops):
        substitutions[f"drop_{rail}"] = f"{top_drops[rail][0] + tile_drops[rail][0]:.2f}%"

    header = (
        "Generated by scripts/integration_figures.py, do not edit. Inputs: the sign-off runs "
        f"{source['top_run']} ({top['name']}, {top['verdict']}) and {source['tile_run']} ({tile['name']}, "
        f"{tile['verdict']}) of sign-off {top['version']}, the layout {source['def']} (sha256 "
        f"{source['def_sha'][:16]}), the chain lists {source['top_chains']} and {source['tile_chains']}, "
        f"the constraints {' and '.join(source['sdc'])}, and timing sessions of "
        f"scripts/integration_figures.tcl on the runs' netlists and parasitics, at commit {source['commit']}.")
    out = textwrap.wrap(header, 96, initial_indent=".. ", subsequent_indent="   ", break_on_hyphens=False) + [""]

    # Values for sentences
    out += [".. begin: values", ""]
    out += [f".. |{name}| replace:: {value}" for name, value in substitutions.items()]
    out += ["", ".. end: values", ""]

    # Provenance
    revision = re.sub(r"^(\w+)", r"``\1``", source["commit"])
    out += part("provenance", [
        f"These figures were generated by ``scripts/integration_figures.py`` at commit {revision}. "
        f"They come from the sign-off runs ``{Path(source['top_run']).name}`` of ``{top['name']}`` and "
        f"``{Path(source['tile_run']).name}`` of ``{tile['name']}`` (sign-off {top['version']}, "
        f"{top['verdict']} for the block and {tile['verdict']} for the tile), from the layout "
        f"``{source['def']}`` that the block's run judged, and from one timing session a corner on the "
        "netlists and parasitics of those runs.",
        ""])

    # Outline
    polygon = [(0, 0), (die[2], 0), (die[2], notch[1]), (notch[0], notch[1]), (notch[0], die[3]), (0, die[3])]
    out += part("outline", table(
        ["item", "x (um)", "y (um)"],
        [["die, lower left", um(die[0]), um(die[1])],
         ["die, upper right", um(die[2]), um(die[3])],
         ["notch, lower left", um(notch[0]), um(notch[1])],
         ["notch, upper right", um(notch[2]), um(notch[3])]]
        + [[f"L outline, corner {index + 1}", um(x), um(y)] for index, (x, y) in enumerate(polygon)],
        [40, 30, 30]))

    # Pins
    edges = ["west", "north", "notch side", "notch floor", "east", "south"]
    summary = []
    for edge in edges:
        group = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
        if not group:
            continue
        steps = sorted({round(b["along"] - a["along"], 3) for a, b in zip(group, group[1:])})
        axis = "y" if edge in ("west", "east", "notch side") else "x"
        summary.append([edge, len(group), ", ".join(sorted({pin["layer"] for pin in group})),
                        f"{axis} {um(group[0]['along'])} to {um(group[-1]['along'])}",
                        um(steps[0]) if steps else "", ])
    out += part("pin_summary", table(["edge", "pins", "layers", "span (um)", "least pitch (um)"], summary,
                                     [16, 10, 22, 32, 20]))
    detail = []
    for edge in edges:
        group = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["along"])
        if not group:
            continue
        detail += [f"Pins on the {edge}" + ("" if edge.startswith("notch") else " edge") + ":", ""]
        detail += table(["pin", "dir", "layer", "x (um)", "y (um)", "shape (um)"],
                        [[literal(pin["name"]), pin["direction"], pin["layer"], um(pin["x"]), um(pin["y"]),
                          f"{um(pin['size'][0])} x {um(pin['size'][1])}"] for pin in group],
                        [30, 12, 14, 14, 14, 16])
    out += part("pins", detail)

    # Supply straps
    rows = []
    for group in straps:
        spans = sorted({(round(a, 3), round(b, 3)) for _, (a, b) in group["straps"]})
        axis = "x" if group["orientation"] == "horizontal" else "y"
        rows.append([group["layer"], group["net"], group["orientation"], um(group["width"]),
                     group["count"], (um(group["pitch"]) if group["pitch"] and group["regular"]
                                      else "irregular" if group["pitch"] else ""),
                     ", ".join(f"{axis} {um(a)} to {um(b)}" for a, b in spans[:3])
                     + (" and others" if len(spans) > 3 else "")])
    out += part("straps", table(["layer", "net", "runs", "width (um)", "straps", "pitch (um)", "extent (um)"],
                                rows, [12, 8, 12, 10, 8, 10, 40]))
    top_layer = [group for group in straps if group["layer"] == "TopMetal2"]
    need(top_layer, "the layout has no TopMetal2 stripe")
    listing = []
    for group in top_layer:
        for centre, (a, b) in group["straps"]:
            ends = []
            if a <= EDGE_TOLERANCE:
                ends.append("west edge")
            if b >= die[2] - EDGE_TOLERANCE:
                ends.append("east edge")
            elif notch[0] - EDGE_TOLERANCE * 2 <= b <= notch[0]:
                ends.append(f"{um(notch[0] - b)} um short of the notch")
            listing.append((centre, group["net"], a, b, ", ".join(ends) or "inside"))
    out += part("strap_list", table(
        ["y (um)", "net", "x from (um)", "x to (um)", "ends at"],
        [[um(c), net, um(a), um(b), ends] for c, net, a, b, ends in sorted(listing)], [14, 10, 16, 16, 44]))

    # Static drop
    rows = []
    for rail in sorted(set(top_drops) | set(tile_drops)):
        for level, found in (("tile", tile_drops), ("block", top_drops)):
            if rail in found:
                pct, limit, mv, where, x, y = found[rail]
                rows.append([rail, level, f"{pct:.3f}%", f"{mv:.2f}", f"{limit}%", f"{literal(where)} ({x}, {y})"])
        if rail in top_drops and rail in tile_drops:
            rows.append([rail, "tile and block", f"{top_drops[rail][0] + tile_drops[rail][0]:.3f}%", "", "3%", ""])
    out += part("drop", table(["rail", "level", "drop", "mV", "limit", "worst place (um, own level)"], rows,
                              [8, 16, 12, 10, 10, 44]))

    # Power
    sram_each = power.srams[4] / power.srams[0]
    rows = [
        ["``cbc_tile``, its own run", power.tiles, f"{power.tile[0]:.2f}", f"{power.tile[1]:.2f}",
         f"{power.tile[2]:.4f}", f"{power.tile_clock:.2f}", f"{power.tile[3]:.2f}",
         f"{power.tiles * power.tile[3]:.2f}"],
        ["SRAM, block's run", power.srams[0], f"{power.srams[1] / power.srams[0]:.3f}",
         f"{power.srams[2] / power.srams[0]:.4f}", f"{power.srams[3] / power.srams[0]:.4f}", "",
         f"{sram_each:.3f}", f"{power.srams[4]:.3f}"],
        ["top's own cells, block's run", "", f"{power.cells[1]:.2f}", f"{power.cells[2]:.2f}",
         f"{power.cells[3]:.4f}", f"{power.top_clock:.2f}", "", f"{power.cells[4]:.2f}"],
        ["block", "", "", "", "", "", "", f"{power.block:.2f}"],
    ]
    out += part("power", table(["part", "count", "internal (mW)", "switching (mW)", "leakage (mW)",
                                "of it clock (mW)", "each (mW)", "total (mW)"],
                               rows, [24, 8, 10, 10, 10, 10, 10, 10]) + [
        f"The workload is the bench's run ``{power.test}``, {power.workload_ns / 1000:.1f} us of mode "
        f"{power.mode} at the corner {power.corner}, which took {power.energy_nj / 1000:.2f} uJ. "
        f"At {power.voltage:.2f} V the block draws {power.block / power.voltage:.1f} mA from ``VDD``. "
        f"The sign-off's figure for the macros is {power.macro:.2f} mW, the tiles and the SRAMs together.",
        ""])

    # Clocks
    rows = []
    for corner, suffix in CORNERS:
        values = clocks[corner]
        rows.append([
            corner,
            f"{ns(values['clk.dac_registers.min'])} / {ns(values['clk.dac_registers.mean'])} / "
            f"{ns(values['clk.dac_registers.max'])}",
            ns(figure(top, f"clock_arrival_clk_func_{suffix}_ns")),
            f"{ns(values['clk.tile_pins.min'])} to {ns(values['clk.tile_pins.max'])}",
            f"{ns(values['fabric_clk.cfg_registers.min'])} / {ns(values['fabric_clk.cfg_registers.mean'])} / "
            f"{ns(values['fabric_clk.cfg_registers.max'])}",
            ns(figure(top, f"clock_arrival_fabric_clk_func_{suffix}_ns")),
        ])
    any_corner = clocks[CORNERS[0][0]]
    out += part("clocks", table(
        ["corner",
         f"``clk`` to the {int(any_corner['clk.dac_registers.count'])} DAC registers, min / mean / max (ns)",
         "sign-off mean, ``clk`` port registers (ns)",
         "``clk`` to the six tile pins (ns)",
         f"``fabric_clk`` to the {int(any_corner['fabric_clk.cfg_registers.count'])} ``cfg`` registers, "
         "min / mean / max (ns)",
         "sign-off mean, ``fabric_clk`` port registers (ns)"],
        rows, [8, 20, 14, 16, 22, 14]))
    rows = []
    for corner, suffix in CORNERS:
        setup = parsed(SLACK_TEXT, check_item(top, "slack", f"output_setup/func/{suffix}"), top["path"])
        hold = parsed(SLACK_TEXT, check_item(top, "slack", f"output_hold/func/{suffix}"), top["path"])
        rows.append([corner, f"{float(setup[0]):.3f} ({literal(setup[3])})",
                     f"{float(hold[0]):.3f} ({literal(hold[3])})"])
    out += part("port_slack", table(["corner", "output setup slack (ns)", "output hold slack (ns)"], rows,
                                    [12, 44, 44]))
    rows = [[label] + [ns(clocks[corner][f"{key}.slew_max"]) for corner, _ in CORNERS]
            for key, label in SLEW_GROUPS]
    out += part("slews", table(["ports"] + [f"{corner} (ns)" for corner, _ in CORNERS], rows, [40, 20, 20, 20]))

    # Scan
    rows = []
    for chain in chains:
        clock = "``clk``" if chain["tiles"] else "``fabric_clk``"
        through = (f"{chain['own']} top, then {chain['tiles']} tiles of {chain['tile_length']}"
                   if chain["tiles"] else f"{chain['own']} top")
        lockup = (f"``scan_lockup_{chain['chain']}`` ({chain['lockup']}) at the end of each tile, "
                  f"then ``scan_end_{chain['chain']}`` ({chain['end']})" if chain["tiles"] else "none")
        rows.append([chain["chain"], f"``scan_in[{chain['chain']}]``", f"``scan_out[{chain['chain']}]``",
                     clock, chain["length"], through, lockup])
    out += part("chains", table(["chain", "in", "out", "clock", "flip-flops", "made of", "lockup points"],
                                rows, [7, 12, 12, 12, 10, 22, 25]))

    # Exceptions, one row for the commands that share a file, mode and reason
    merged = []
    for rule in rules:
        if merged and all(merged[-1][key] == rule[key] for key in ("file", "mode", "reason")):
            merged[-1]["commands"].append(rule["command"])
        else:
            merged.append(dict(rule, commands=[rule["command"]]))
    rows = [[literal(rule["file"]), rule["mode"],
             "\n       ".join(f"| {literal(command)}" for command in rule["commands"]), escape(rule["reason"])]
            for rule in merged]
    out += part("exceptions", table(["constraints", "mode", "commands", "reason"], rows, [12, 10, 40, 38]))

    return "\n".join(out).rstrip() + "\n"


def check_doc(doc, out, text):
    """Every substitution and part that the notes take from the output must be in it."""
    notes = read_text(doc)
    defined = set(re.findall(r"^\.\. \|(\w+)\| replace::", text, re.M))
    used = set(re.findall(r"\|(\w+)\|", re.sub(r"^\.\. \|\w+\| replace::.*$", "", notes, flags=re.M)))
    need(used <= defined, f"{doc} uses {' '.join(sorted(used - defined))}, which {out} does not define")
    parts = set(re.findall(r"^\.\. begin: (\w+)$", text, re.M))
    taken = set(re.findall(r":start-after: \.\. begin: (\w+)$", notes, re.M))
    need(taken <= parts, f"{doc} includes {' '.join(sorted(taken - parts))}, which {out} does not hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="sign-off run folder of cbc_top")
    parser.add_argument("--tile-run", required=True, help="sign-off run folder of cbc_tile")
    parser.add_argument("--def", dest="def_path", required=True, help="the block's routed DEF")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--sdc", nargs="+", default=["constraints/cbc_top.sdc", "constraints/cbc_tile.sdc"])
    parser.add_argument("--timer", required=True, help="command line of a timing session, without the script")
    parser.add_argument("--work", required=True, help="folder for the timing sessions' logs and figures")
    parser.add_argument("--out", required=True)
    parser.add_argument("--doc", help="the notes that include the output, checked for what they take from it")
    args = parser.parse_args()

    try:
        top = read_report(args.top_run)
        tile = read_report(args.tile_run)

        # The DEF must be the one that the block's run judged. An ECO's run
        # also lists its [frozen] start, under another path.
        judged = [digest for name, digest in top["inputs"].items()
                  if name.endswith(".def") and Path(name).resolve() == Path(args.def_path).resolve()]
        need(len(judged) == 1, f"{top['path']} lists {len(judged)} DEF inputs at {args.def_path}, not one")
        need(Path(args.def_path).is_file(), f"missing {args.def_path}")
        digest = sha256(args.def_path)
        need(digest == judged[0],
             f"{args.def_path} (sha256 {digest[:16]}) is not the DEF that {args.top_run} judged "
             f"(sha256 {judged[0][:16]}); give that run's layout/final.def, or run the sign-off again")

        layout = read_layout(args.def_path)
        pins = pin_table(layout)
        straps = strap_groups(layout)
        power = power_account(top, tile)
        top_drops = drops(top)
        tile_drops = drops(tile)
        need(sorted(top_drops) == sorted(tile_drops),
             f"the tile's drops are on {sorted(tile_drops)} and the block's on {sorted(top_drops)}")
        chains = chain_figures(args, str(Path(args.top_run, "layout", "final.v")),
                               str(Path(args.tile_run, "layout", "final.v")))
        rules = [rule for path in args.sdc for rule in exceptions(path)]
        for _, suffix in CORNERS:
            figure(top, f"clock_arrival_clk_func_{suffix}_ns")
            figure(top, f"clock_arrival_fabric_clk_func_{suffix}_ns")
        source = {"top_run": shown(args.top_run), "tile_run": shown(args.tile_run), "def": shown(args.def_path),
                  "def_sha": digest, "top_chains": shown(args.top_chains), "tile_chains": shown(args.tile_chains),
                  "sdc": [shown(path) for path in args.sdc], "commit": commit(args.out)}

        clocks = {corner: run_timer(args, corner, suffix) for corner, suffix in CORNERS}
        text = write(layout, pins, straps, top, tile, power, top_drops, tile_drops, clocks, chains,
                     rules, source)
        if args.doc:
            check_doc(args.doc, args.out, text)
    except (InputError, OSError) as error:
        print(f"FAIL integration figures: {error}")
        return 1

    Path(args.out).write_text(text)
    print(f"PASS integration figures: {len(pins)} pins, {len(rules)} exceptions, "
          f"{len(chains)} chains, {len(CORNERS)} corners timed, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
