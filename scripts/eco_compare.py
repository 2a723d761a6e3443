#!/usr/bin/env python3
"""Nets whose wiring differs between two routed DEFs of flit_dll, and the layers of the difference."""

import argparse
import re
import sys
from pathlib import Path


def read_nets(path):
    """Each regular net's wiring, as a set of (layer, shape) pieces, and the component lines."""
    nets, components = {}, {}
    section, statement = None, ""
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"(COMPONENTS|NETS|SPECIALNETS) \d+ ;", stripped)
        if match:
            section = match.group(1)
            continue
        if stripped.startswith("END ") and stripped[4:] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS", "SPECIALNETS"):
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if not text.startswith("- "):
            continue
        name = text.split()[1]
        if section == "COMPONENTS":
            components[name] = text
            continue
        pieces = set()
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", text)[1:]:
            words = segment.split()
            if words:
                pieces.add((words[0], " ".join(words[1:]).rstrip(" ;")))
        nets[(section, name)] = pieces
    if not nets:
        sys.exit(f"eco_compare: no nets in {path}")
    return nets, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    before, cells_before = read_nets(args.start)
    after, cells_after = read_nets(args.final)
    changed, layers = [], {}
    for key in sorted(set(before) | set(after)):
        old, new = before.get(key, set()), after.get(key, set())
        if old == new:
            continue
        changed.append(key[1])
        for layer, _ in old ^ new:
            layers[layer] = layers.get(layer, 0) + 1
    moved = [name for name in cells_before if cells_after.get(name) != cells_before[name]]
    added = [name for name in cells_after if name not in cells_before]
    print(f"eco_compare: {len(changed)} nets with other wiring: {' '.join(changed)}")
    print("eco_compare: pieces changed by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print(f"eco_compare: {len(added)} components added, {len(moved)} removed or changed")


if __name__ == "__main__":
    main()
