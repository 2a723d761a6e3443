#!/usr/bin/env python3
"""Writes the pin placement and pin order of a finished flit_dll layout, from its DEF and
its .pins listing, as the table that the floorplan places the pins from."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

COLUMNS = ["order", "pin", "direction", "use", "edge", "layer", "x_min", "y_min", "x_max", "y_max"]


def fail(text):
    print(f"pin_placement: {text}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Units, die, core from the rows, and the shapes of every pin in DEF units."""
    units = die = None
    rows = []
    pins = {}
    statement = ""
    in_pins = False
    with open(path) as handle:
        lines = list(iter_until_pins_end(handle))
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
            if len(numbers) != 4:
                fail(f"{path}:{number}: the die is not a rectangle: {stripped}")
            die = numbers
        elif stripped.startswith("ROW "):
            words = stripped.split()
            rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"PINS \d+ ;", stripped):
            in_pins = True
        elif stripped == "END PINS":
            in_pins = False
        elif in_pins:
            statement += " " + stripped
            if stripped.endswith(";"):
                name, pin = parse_pin(path, statement.strip())
                pins[name] = pin
                statement = ""
    if units is None or die is None or not rows or not pins:
        fail(f"{path}: no units, die, rows or pins")
    return units, die, core_of(rows), pins


def iter_until_pins_end(handle):
    for line in handle:
        yield line
        if line.strip() == "END PINS":
            return


def parse_pin(path, text):
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    use = re.search(r"\+ USE (\w+)", text)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not direction or not place:
        fail(f"{path}: pin {name} has no direction or no place")
    if place.group(4) != "N":
        fail(f"{path}: pin {name} is turned ({place.group(4)}), which this script does not read")
    x, y = int(place.group(2)), int(place.group(3))
    shapes = []
    for layer, x_min, y_min, x_max, y_max in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.append((layer, x + int(x_min), y + int(y_min), x + int(x_max), y + int(y_max)))
    if not shapes:
        fail(f"{path}: pin {name} has no shape")
    return name, {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def core_of(rows):
    heights = sorted({row[1] for row in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else None
    if pitch is None:
        fail("one row only, so the row height is unknown")
    return [min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + pitch]


def read_order(path, units, pins):
    """Pin, edge, layer and centre of each line of the .pins listing, checked against the DEF."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "edge", "layer", "x_um", "y_um"]:
        fail(f"{path}: not a pin listing")
    order = {}
    for number, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number + 1}: {len(fields)} fields, not 5")
        name, edge, layer, x_um, y_um = fields
        if name not in pins or name in order:
            fail(f"{path}:{number + 1}: {name} is not a pin of the DEF or is listed twice")
        centre = (round(float(x_um) * units), round(float(y_um) * units))
        if not any(shape[0] == layer and ((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2) == centre
                   for shape in pins[name]["shapes"]):
            fail(f"{path}:{number + 1}: {name} on {layer} at {x_um}, {y_um} um matches no shape of the DEF")
        order[name] = (number, edge)
    return order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pins", required=True, help="the .pins listing written with the layout's LEF")
    parser.add_argument("--release", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, core, pins = read_def(args.def_path)
    order = read_order(args.pins, units, pins)
    unlisted = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in order]
    if unlisted:
        fail(f"{len(unlisted)} signal pins of the DEF are not in {args.pins}, such as {unlisted[:3]}")

    digests = [f"{Path(path).name} sha256 {hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]}"
               for path in (args.def_path, args.pins)]
    lines = [f"# generated by scripts/pin_placement.py from release {args.release} ({', '.join(digests)}), not edited by hand",
             f"units\t{units}",
             "die\t" + "\t".join(str(value) for value in die),
             "core\t" + "\t".join(str(value) for value in core),
             "\t".join(COLUMNS)]
    signal = sorted((order[name][0], name) for name in order)
    supply = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    for index, name in signal + [("-", name) for name in supply]:
        pin = pins[name]
        edge = order[name][1] if name in order else "-"
        for layer, *box in sorted(pin["shapes"]):
            lines.append("\t".join([str(index), name, pin["direction"], pin["use"], edge, layer] + [str(value) for value in box]))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin_placement: {len(signal)} signal pins and {len(supply)} supply pins, die {die}, core {core}, to {args.out}")


if __name__ == "__main__":
    main()
