#!/usr/bin/env python3
"""Prepares a flit_dll netlist for the DFT simulations, gives the scan shift bench its chains,
checks that an SDF times every cell of the OCCs and finds the flops whose timing checks are off."""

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
MAX_LENGTH = 4096
USAGE = ("usage: scan_shift.py netlist NETLIST OUTDIR | plusargs DESCRIPTION | order DESCRIPTION OUTPUT"
         " | sdf NETLIST SDF OCC... | checks-off LIST NETLIST OUTPUT")

# fill, decap and tap cells have no ports and slow the build down
EMPTY_CELL = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_USE = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S")
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s+\(", re.M)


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


def read_description(path):
    """Chains of a scan chain description: index to (length, inverted, [(inverted, instance)])."""
    path = Path(path)
    if not path.is_file():
        fail(f"no scan chain description at {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 7 and words[1].isdigit() and words[5].isdigit() \
                and words[6] in ("0", "1"):
            index = int(words[1])
            if index in chains:
                fail(f"{path}:{number}: chain {index} described twice")
            current = chains[index] = (int(words[5]), int(words[6]), [])
        elif words[0] == "flop" and len(words) == 4 and current is not None and words[2] in ("0", "1") \
                and words[1] == str(len(current[2])):
            current[2].append((int(words[2]), words[3]))
        else:
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} describes chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, (length, _, flops) in chains.items():
        if length != len(flops):
            fail(f"{path}: chain {index} gives length {length} and lists {len(flops)} flops")
        if not 2 <= length <= MAX_LENGTH:
            fail(f"{path}: chain {index} length {length} is out of range")
    return chains


def plusargs(description):
    words = []
    for index, (length, inverted, _) in sorted(read_description(description).items()):
        words += [f"+length{index}={length}", f"+invert{index}={inverted}"]
    print(" ".join(words))


def write_order(description, output):
    """A module that gives the scan shift bench each described flop's QN, by chain and position."""
    chains = read_description(description)
    taps = []
    values = []
    for index, (_, _, flops) in sorted(chains.items()):
        for position, (inverted, name) in enumerate(flops):
            taps.append(f"  assign state_n[{index}][{position}] = scan_shift_tb.dut.\\{name} .QN;")
            values.append(f"    inverted[{index}][{position}] = 1'b{inverted};")
            values.append(f'    flop[{index}][{position}] = "{name}";')
    text = "\n".join([
        "`timescale 1ns/1ps",
        "",
        f"// written by scripts/scan_shift.py from {description}",
        "module scan_shift_order;",
        "",
        f"  localparam int CHAINS = {CHAIN_COUNT};",
        f"  localparam int MAX_LENGTH = {MAX_LENGTH};",
        "",
        "  wire [MAX_LENGTH-1:0] state_n [CHAINS];",
        "  bit [MAX_LENGTH-1:0] inverted [CHAINS];",
        "  string flop [CHAINS][MAX_LENGTH];",
        "",
        *taps,
        "",
        "  initial begin",
        *values,
        "  end",
        "",
        "endmodule",
        "",
    ])
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)


def check_sdf(netlist, sdf, occs):
    """Every OCC cell with an input must have an SDF entry of its own type that holds a delay."""
    netlist, sdf = Path(netlist), Path(sdf)
    for path in (netlist, sdf):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no file at {path}")
    instance = re.compile(r"^\s*(\w+)\s+\\((?:" + "|".join(map(re.escape, occs)) + r")\.\S+)\s*\((.*?)\)\s*;",
                          re.M | re.S)
    cells = {}
    for master, name, body in instance.findall(netlist.read_text()):
        if re.search(r"\.(A\w*|B\w*|C|CLK|D|ENA|SE|SI)\(", body):
            cells[name] = master
    for occ in occs:
        if not any(name.startswith(occ + ".") for name in cells):
            fail(f"no cells of {occ} in {netlist}")

    timed = {}
    celltype = name = None
    with open(sdf) as source:
        for line in source:
            line = line.strip()
            if line.startswith("(CELLTYPE"):
                celltype = line.split('"')[1]
                name = None
            elif line.startswith("(INSTANCE"):
                name = re.sub(r"\\(.)", r"\1", line[len("(INSTANCE"):].rstrip(")").strip())
            elif name in cells and line.startswith(("(IOPATH", "(COND")):
                timed.setdefault(name, set()).add(celltype)
    for occ in occs:
        own = sorted(name for name in cells if name.startswith(occ + "."))
        missing = [name for name in own if cells[name] not in timed.get(name, ())]
        if missing:
            fail(f"{sdf} gives no delay of their own cell type for {len(missing)} of the {len(own)} cells of {occ}: "
                 + ", ".join(missing[:5]))
        print(f"scan_shift: {sdf} times all {len(own)} cells of {occ}")


def checks_off(listing, netlist, output):
    """Every line of the list must name exactly one instance of the netlist. The output gives
    each instance and its pattern, tab-separated."""
    listing, netlist = Path(listing), Path(netlist)
    for path in (listing, netlist):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"no file at {path}")
    instances = [name for master, name in INSTANCE.findall(netlist.read_text())
                 if master not in ("module", "input", "output", "wire")]

    rows = []
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            fail(f"{listing}:{number}: '{words[0]}' has no reason")
        pattern = re.compile(".*".join(map(re.escape, words[0].split("*"))))
        found = [name for name in instances if pattern.fullmatch(name)]
        if len(found) != 1:
            fail(f"{listing}:{number}: {words[0]} names {len(found)} instances of {netlist}, not one"
                 + (": " + ", ".join(sorted(found)[:5]) if found else ""))
        rows.append(f"{found[0]}\t{words[0]}\n")
    if not rows:
        fail(f"{listing} lists no instance")

    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("".join(rows))
    print(f"scan_shift: timing checks off on {len(rows)} flops of {listing}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "netlist":
        prepare_netlist(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "plusargs":
        plusargs(sys.argv[2])
    elif len(sys.argv) == 4 and sys.argv[1] == "order":
        write_order(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 5 and sys.argv[1] == "sdf":
        check_sdf(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif len(sys.argv) == 5 and sys.argv[1] == "checks-off":
        checks_off(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        fail(USAGE)


if __name__ == "__main__":
    main()
