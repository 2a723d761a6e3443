#!/usr/bin/env python3
"""Prepares a flit_dll netlist for simulation and gives the scan shift bench its chains."""

import os
import re
import sys
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = sorted(str(path) for path in Path("tb/macros").glob("*.sv"))
CHAIN_COUNT = 8
USAGE = "usage: scan_shift.py netlist NETLIST OUTDIR | plusargs CHAINS"

# fill, decap and tap cells have no ports and slow the build down
EMPTY_CELL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)


def fail(message):
    sys.exit(f"scan_shift: {message}")


def prepare_netlist(netlist, out_dir):
    netlist = Path(netlist)
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"no netlist at {netlist}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)

    # netlist without empty cells
    used = set()
    dropped = 0
    modules = 0
    with open(netlist) as source, open(out_dir / "netlist.v", "w") as copy:
        for line in source:
            if EMPTY_CELL.match(line):
                dropped += 1
                continue
            if line.startswith("module "):
                modules += 1
            match = CELL_USE.match(line)
            if match:
                used.add(match.group(1))
            copy.write(line)
    if modules != 1:
        fail(f"{netlist} holds {modules} modules, expected the one flat module")

    # the kit models only RVT: other flavors get a renamed copy, since their function is the same
    available = {}
    for name in MODEL_FILES:
        path = KIT_MODELS / name
        if not path.is_file():
            fail(f"no cell models at {path}")
        for match in MODULE.finditer(path.read_text()):
            available[match.group(1)] = match.group(0)
    flavors = []
    for cell in sorted(used):
        base, flavor = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).groups()
        if base not in available:
            if base.startswith(("FILLER", "DECAP", "TAPCELL")):
                continue
            fail(f"no model for {cell}")
        if flavor != "R":
            flavors.append(available[base].replace(f"{base}_ASAP7_75t_R", cell, 1))
    (out_dir / "flavors.v").write_text("`timescale 1ns/10ps\n\n" + "\n\n".join(flavors) + "\n")

    files = [str(KIT_MODELS / name) for name in MODEL_FILES]
    files += [str(out_dir / "flavors.v")] + MACRO_MODELS + [str(out_dir / "netlist.v")]
    (out_dir / "design.files").write_text("\n".join(files) + "\n")
    print(f"scan_shift: {netlist} with {len(used)} cell types, {len(flavors)} renamed models, "
          f"{dropped} empty cells dropped")


def read_chains(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no chain listing at {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 4 or not words[0].isdigit() or not words[2].isdigit():
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
        index, domain, length, flops = int(words[0]), words[1], int(words[2]), words[3:]
        if length != len(flops):
            fail(f"{path}:{number}: chain {index} gives length {length} and lists {len(flops)} flops")
        if index in chains:
            fail(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (domain, length)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def plusargs(chain_path):
    chains = read_chains(chain_path)
    words = []
    for index, (domain, length) in sorted(chains.items()):
        # every SDFH stage inverts, so an odd chain gives the complement
        words += [f"+length{index}={length}", f"+invert{index}={length % 2}"]
    print(" ".join(words))


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "netlist":
        prepare_netlist(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "plusargs":
        plusargs(sys.argv[2])
    else:
        fail(USAGE)


if __name__ == "__main__":
    main()
