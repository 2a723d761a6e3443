#!/usr/bin/env python3
"""Writes the scan chain description of flit_dll from the stitch listing and the final netlist."""

import hashlib
import re
import sys
from pathlib import Path

CHAIN_COUNT = 8
DOMAINS = {"core": ("core_clk", "u_occ_core"), "pclk": ("pclk", "u_occ_pclk")}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
USAGE = "usage: scan_chains.py CHAINS NETLIST OUTPUT"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read_listing(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no chain listing at {path}")
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 4 or not words[0].isdigit() or not words[2].isdigit() or words[1] not in DOMAINS:
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
        index, domain, length = int(words[0]), words[1], int(words[2])
        flops = [name.replace("\\", "") for name in words[3:]]
        if length != len(flops):
            fail(f"{path}:{number}: chain {index} gives length {length} and lists {len(flops)} flops")
        if index in chains:
            fail(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (domain, flops)
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def read_netlist(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no netlist at {path}")
    text = path.read_text()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        if not pins:
            continue
        name = name.lstrip("\\")
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if not cells:
        fail(f"{path} holds no cells")
    return cells, drivers


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def trace_chain(index, cells, drivers):
    """Flops from scan in to scan out, each with the inversion at its SI, and the inversion at scan out.

    The chain is followed back from its scan_out port through buffers, inverters and scan flops, and
    any other cell on the way fails it.
    """
    scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
    stages = []
    net = scan_out
    while net != scan_in:
        if len(stages) > len(cells):
            fail(f"chain {index} runs in a loop")
        name = drivers.get(net)
        if name is None:
            fail(f"chain {index}: net {net} has no driver")
        master, pins = cells[name]
        if is_buffer(master):
            stages.append(("buffer", name))
            net = pins.get("A")
        elif is_inverter(master):
            stages.append(("inverter", name))
            net = pins.get("A")
        elif master.startswith("SDFH") and pins.get("QN") == net:
            stages.append(("flop", name))
            net = pins.get("SI")
        else:
            fail(f"chain {index} runs through {master} {name} at net {net}")
        if net is None:
            fail(f"chain {index}: {master} {name} has no input on the chain")

    flops = []
    inverted = 0
    for kind, name in reversed(stages):
        if kind == "flop":
            flops.append((name, inverted))
        if kind != "buffer":
            inverted ^= 1
    return flops, inverted


def clock_domain(flop, cells, drivers, roots, known):
    """The OCC whose output clocks a flop, through the buffers, inverters and clock gates of its tree."""
    net = cells[flop][1].get("CLK")
    seen = []
    while net is not None and net not in known:
        seen.append(net)
        name = drivers.get(net)
        if name is None:
            known[net] = None
            break
        if name in roots:
            known[net] = roots[name]
            break
        master, pins = cells[name]
        if master.startswith("ICG") and len(seen) <= 64:
            net = pins.get("CLK")
            continue
        if not (is_buffer(master) or is_inverter(master)) or len(seen) > 64:
            known[net] = None
            break
        net = pins.get("A")
    domain = known.get(net) if net is not None else None
    for step in seen:
        known[step] = domain
    return domain


def main():
    if len(sys.argv) != 4:
        fail(USAGE)
    listing_path, netlist_path, output = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    listing = read_listing(listing_path)
    cells, drivers = read_netlist(netlist_path)
    roots = {f"{occ}.u_mode_mux.u_cell": domain for domain, (_, occ) in DOMAINS.items()}
    for root in roots:
        if root not in cells:
            fail(f"no OCC output cell {root} in {netlist_path}")

    lines = []
    known = {}
    for index in range(CHAIN_COUNT):
        domain, listed = listing[index]
        flops, inverted = trace_chain(index, cells, drivers)
        traced = [name for name, _ in flops]
        if traced != listed:
            position = next((place for place, (ours, theirs) in enumerate(zip(traced, listed)) if ours != theirs),
                            min(len(traced), len(listed)))
            found = traced[position] if position < len(traced) else "the end of the chain"
            expected = listed[position] if position < len(listed) else "the end of the chain"
            fail(f"chain {index}: the netlist gives {len(traced)} flops and the listing {len(listed)}, "
                 f"first apart at position {position} ({found} in the netlist, {expected} in the listing)")
        for name in traced:
            if clock_domain(name, cells, drivers, roots, known) != domain:
                fail(f"chain {index} in {domain}: flop {name} is not clocked from {DOMAINS[domain][1]}")
        clock = DOMAINS[domain][0]
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] {clock} {len(flops)} {inverted}")
        lines += [f"flop {position} {flop_inverted} {name}" for position, (name, flop_inverted) in enumerate(flops)]
        print(f"scan_chains: chain {index} in {clock}, {len(flops)} flops, "
              f"{'inverting' if inverted else 'not inverting'} at scan out")

    digest = hashlib.sha256(netlist_path.read_bytes()).hexdigest()[:12]
    header = [
        f"# scan chains of flit_dll, written by scripts/scan_chains.py from {listing_path} "
        f"and {netlist_path} (sha256 {digest})",
        "# chain INDEX SCAN_IN SCAN_OUT CLOCK LENGTH INVERTED, where INVERTED is 1 when scan out gives the "
        "complement of the bit shifted in",
        "# flop POSITION INVERTED INSTANCE, from scan in to scan out, where INVERTED is 1 when the flop stores "
        "the complement of the bit shifted in (the stored bit is the one D captures, and QN drives its complement)",
    ]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(header + lines) + "\n")


if __name__ == "__main__":
    main()
