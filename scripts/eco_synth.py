#!/usr/bin/env python3
"""Writes the release's synthesis netlist with a metal fix's spare cells in it.

The spare cells take the names, masters and connections that they have in the patched layout,
a pin on a cluster's tie net becoming a constant, and each reconnected register input its new
net. A fresh synthesis of the patched RTL restructures logic that the fix leaves alone, which
sign-off's equivalence check then has to prove again; this netlist keeps the release's."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_synth: {message}")


def def_connections(path, cells):
    """Pin to net of each named cell, from the NETS section of a DEF."""
    found = {cell: {} for cell in cells}
    masters = {}
    section, statement = None, ""
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"(COMPONENTS|NETS) \d+ ;", stripped)
        if match:
            section = match.group(1)
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("- "):
            continue
        words = text.split()
        if section == "COMPONENTS":
            if words[1] in found:
                masters[words[1]] = words[2]
            continue
        net = words[1].replace("\\", "")
        body = text.split("+", 1)[0]
        for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            cell = cell.replace("\\", "")
            if cell in found:
                found[cell][pin] = net
    for cell in cells:
        if cell not in masters or not found[cell]:
            fail(f"{cell} is not in {path}")
    return masters, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="the release's synthesis netlist")
    parser.add_argument("--edits", required=True, help="the fix's edit list")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the patched layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spares, reconnects, nets = [], [], []
    for line in Path(args.edits).read_text().splitlines():
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "net" and len(words) == 2:
            nets.append(words[1])
        elif words[0] == "connect" and len(words) == 4:
            if words[1] not in spares:
                spares.append(words[1])
        elif words[0] == "reconnect" and len(words) == 4:
            reconnects.append(words[1:])
        else:
            fail(f"cannot read '{line}'")
    if not spares or not reconnects:
        fail(f"{args.edits} uses no spare cell or reconnects no pin")

    masters, connections = def_connections(args.def_path, spares)
    text = Path(args.synth).read_text()

    # each reconnected pin, in the instance that the release's synthesis gives it
    for cell, pin, net in reconnects:
        escaped = "\\" + cell + " " if not re.match(r"^[A-Za-z_]\w*$", cell) else cell + " "
        start = text.find(f" {escaped}")
        if start < 0:
            fail(f"no instance {cell} in {args.synth}")
        end = text.find(";", start)
        block = text[start:end]
        old = re.findall(rf"\.{pin}\(([^()]*)\)", block)
        if len(old) != 1:
            fail(f"{cell} has {len(old)} pins {pin} in {args.synth}")
        text = text[:start] + re.sub(rf"\.{pin}\(([^()]*)\)", f".{pin}({net})", block) + text[end:]
        print(f"eco_synth: {cell}/{pin} from {old[0]} to {net}")

    # the new nets ahead of the first wire of the module, the spare cells at its end, their tie
    # pins as constants
    first_wire = text.find("\n  wire ")
    if first_wire < 0:
        fail(f"no wire in {args.synth}")
    text = text[:first_wire] + "".join(f"\n  wire {net};" for net in nets) + text[first_wire:]
    lines = []
    for cell in spares:
        pins = []
        for pin, net in sorted(connections[cell].items()):
            if re.match(r"spare_\d+_low$", net):
                net = "1'b0"
            elif re.match(r"spare_\d+_high$", net):
                net = "1'b1"
            pins.append(f".{pin}({net})")
        lines.append(f"  {masters[cell]} {cell} ({', '.join(pins)});")
        print(f"eco_synth: {masters[cell]} {cell} ({', '.join(pins)})")
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"no endmodule in {args.synth}")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    Path(args.out).write_text(text)
    print(f"eco_synth: {len(spares)} spare cells and {len(reconnects)} reconnected pins in {args.out}")


if __name__ == "__main__":
    main()
