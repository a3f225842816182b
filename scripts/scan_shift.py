#!/usr/bin/env python3
"""Scan shift simulation of the stitched tile or block netlist, chain lengths from the chain lists."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
               KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"]
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
CHAIN_RESET = re.compile(r"chain_reset|reset_n_q")
PORT = re.compile(r"scan_(in|out)\[\d+\]")
TILE_CHAINS = 4
TOP_CHAINS = 5


def read_chains(path):
    """{chain: [(position, name)]} from lines of chain, position and instance."""
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = [field for field in re.split(r"[\s,]+", line.strip()) if field]
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
            continue
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    return {chain: sorted(entries) for chain, entries in chains.items()}


def read_cells(netlist):
    """Instance name to cell name of every kit cell in a flat netlist."""
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for match in pattern.finditer(Path(netlist).read_text()):
        cells[match.group(2).lstrip("\\")] = match.group(1)
    return cells


def flop_count(entries, cells, where):
    """Scan flip-flops of one chain list. The level's own scan ports are passed over, and any
    other name that is no cell of the netlist is an error."""
    count = 0
    for _, name in entries:
        if PORT.fullmatch(name):
            continue
        cell = cells.get(name)
        if cell is None:
            raise ValueError(f"{where}: {name} is no cell of the netlist")
        if SCAN_FLOP.fullmatch(cell):
            count += 1
    return count


def lengths(args):
    tile_chains = read_chains(args.tile_chains)
    tile_cells = read_cells(args.tile_netlist)
    if sorted(tile_chains) != list(range(TILE_CHAINS)):
        raise ValueError(f"tile chain list has chains {sorted(tile_chains)}, not 0 to {TILE_CHAINS - 1}")
    tile_lengths = [flop_count(tile_chains[chain], tile_cells, f"tile chain {chain}")
                    for chain in range(TILE_CHAINS)]
    if args.level == "tile":
        return tile_lengths, tile_chains

    # A top chain lists its own flip-flops and the tile ports it passes.
    # Each tile adds its own chain's length once.
    top_chains = read_chains(args.top_chains)
    top_cells = read_cells(args.top_netlist)
    if sorted(top_chains) != list(range(TOP_CHAINS)):
        raise ValueError(f"top chain list has chains {sorted(top_chains)}, not 0 to {TOP_CHAINS - 1}")
    top_lengths = []
    for chain in range(TOP_CHAINS):
        own = [entry for entry in top_chains[chain] if not entry[1].startswith("u_tile_")]
        tiles = {entry[1].split("/")[0] for entry in top_chains[chain] if entry[1].startswith("u_tile_")}
        if chain < TILE_CHAINS and len(tiles) != 6:
            raise ValueError(f"top chain {chain} passes {len(tiles)} tiles, not 6")
        if chain == TILE_CHAINS and tiles:
            raise ValueError(f"top chain {chain} (fabric_clk) passes tiles {sorted(tiles)}")
        length = flop_count(own, top_cells, f"top chain {chain}")
        if chain < TILE_CHAINS:
            length += len(tiles) * tile_lengths[chain]
        top_lengths.append(length)
    return top_lengths, top_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("--tile-netlist", default="build/tile/final.v")
    parser.add_argument("--tile-chains", default="build/tile/scan_chains.txt")
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--top-chains", default="build/top/scan_chains.txt")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    name = f"scan shift {args.level}"

    command = shlex.split(os.environ.get("SIM_FOUR_STATE", ""))
    if not command:
        print(f"FAIL {name}: no simulator command in SIM_FOUR_STATE")
        return 1
    inputs = [args.tile_netlist, args.tile_chains] + CELL_MODELS
    if args.level == "top":
        inputs += [args.top_netlist, args.top_chains] + SRAM_MODELS
    missing = [str(path) for path in inputs if not Path(path).is_file()]
    if missing:
        print(f"FAIL {name}: missing {' '.join(missing)}")
        return 1

    try:
        chain_lengths, chains = lengths(args)
    except (OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    if min(chain_lengths) < 1:
        print(f"FAIL {name}: a chain holds no scan flip-flop {chain_lengths}")
        return 1

    # Chain reset registers, where the review's shift case matters
    for chain, entries in sorted(chains.items()):
        held = [f"{position}:{entry}" for position, entry in entries if CHAIN_RESET.search(entry)]
        if held:
            print(f"INFO {name}: chain {chain} passes {' '.join(held[:4])}")

    sources = [args.tile_netlist] + [str(path) for path in CELL_MODELS] + ["tests/scan_shift_tb.sv"]
    if args.level == "top":
        sources = [args.top_netlist] + [str(path) for path in SRAM_MODELS] + sources
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(chain_lengths)]
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    with open(args.log, "w") as log:
        try:
            run = subprocess.run(command + [f"scan_shift_{args.level}_tb"] + sources + plusargs,
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            status = run.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    text = Path(args.log).read_text()
    results = re.findall(r"^SCAN chain (\d+) length (\d+) compared (\d+) mismatches (\d+)", text, re.M)
    figures = ", ".join(f"chain {chain} {length} long, {bad} of {compared} wrong"
                        for chain, length, compared, bad in results)
    passed = status == 0 and re.search(r"^SCAN PASS$", text, re.M) and len(results) == len(chain_lengths)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figures or 'no result lines'}"
          + ("" if passed else f" (simulator exit {status}, log {args.log})"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
