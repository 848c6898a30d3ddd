#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
TILE_CHAINS = 4
TILES_PER_CHAIN = 8


def fail(message):
    print(f"FAIL scan chains: {message}")
    sys.exit(1)


def module_cells(path, module):
    """Instance name to cell name, for the leaf cells of one module."""
    cells = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = re.match(r"module\s+(\w+)", line).group(1) == module
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            match = INSTANCE.match(line) if inside else None
            if match and (CELL.search(match.group(1)) or match.group(1) == "moe_tile"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"{path} holds no cell of module {module}")
    return cells


def read_chains(path, indices, cells, tile_lengths=None):
    """Length of every chain in the file, after checking it against the cells.

    At the top, chains 0 to 7 run through TILES_PER_CHAIN tiles and then the
    flops that the file lists; tile_lengths gives each tile chain's length."""
    try:
        with open(path) as handle:
            chains = json.load(handle)["chains"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {path}: {error}")

    found = sorted(chain.get("index") for chain in chains)
    if found != sorted(indices):
        fail(f"{path} has chains {found}, expected {sorted(indices)}")

    lengths = {}
    seen = set()
    for chain in chains:
        index = chain["index"]
        if chain.get("in") != f"scan_in[{index}]" or chain.get("out") != f"scan_out[{index}]":
            fail(f"chain {index} runs from {chain.get('in')} to {chain.get('out')}")
        flops = [name.replace("\\", "") for name in chain.get("flops", [])]
        through_tiles = tile_lengths is not None and index < 2 * TILE_CHAINS
        tiles = chain.get("tiles", 0)
        if through_tiles and tiles != TILES_PER_CHAIN:
            fail(f"chain {index} runs through {tiles} tiles, expected {TILES_PER_CHAIN}")
        if not through_tiles and tiles:
            fail(f"chain {index} runs through {tiles} tiles, expected none")
        if not flops and not tiles:
            fail(f"chain {index} has no flop")
        if "length" in chain and chain["length"] != len(flops):
            fail(f"chain {index} gives length {chain['length']} but lists {len(flops)} flops")
        for name in flops:
            if name in seen:
                fail(f"{name} is listed twice")
            seen.add(name)
            cell = cells.get(name)
            if cell is None:
                fail(f"chain {index} lists {name}, which is not in the netlist")
            if not cell.startswith("SDFH"):
                fail(f"chain {index} lists {name}, a {cell}")
        lengths[index] = len(flops)
        if through_tiles:
            lengths[index] += tiles * tile_lengths[index % TILE_CHAINS]

    # Full scan: every flop of the module must be on a chain.
    loose = sorted(name for name, cell in cells.items() if SEQUENTIAL.match(cell) and name not in seen)
    if loose:
        fail(f"{len(loose)} flops are on no chain, such as {loose[:3]}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-chains")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.level == "tile":
        cells = module_cells(arguments.netlist, "moe_tile")
        lengths = read_chains(arguments.chains, range(TILE_CHAINS), cells)
    else:
        if not arguments.tile_netlist or not arguments.tile_chains:
            fail("the top needs the tile netlist and chain file")
        tile_cells = module_cells(arguments.tile_netlist, "moe_tile")
        tile_lengths = read_chains(arguments.tile_chains, range(TILE_CHAINS), tile_cells)
        cells = module_cells(arguments.netlist, "sapphirine_moe")
        tiles = sum(1 for cell in cells.values() if cell == "moe_tile")
        if tiles != 2 * TILES_PER_CHAIN:
            fail(f"the top netlist has {tiles} moe_tile instances")
        lengths = read_chains(arguments.chains, range(2 * TILE_CHAINS + 2), cells, tile_lengths)

    os.makedirs(os.path.dirname(arguments.output) or ".", exist_ok=True)
    with open(arguments.output, "w") as output:
        output.write(f"+chains={len(lengths)}\n")
        for index in sorted(lengths):
            output.write(f"+length{index}={lengths[index]}\n")
    for index in sorted(lengths):
        print(f"chain table: chain {index} has {lengths[index]} flops")


if __name__ == "__main__":
    main()
