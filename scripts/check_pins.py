#!/usr/bin/env python3
"""Holds a rebuilt flit_dll abstract (LEF) and pin order (.pins) to the committed pin placement."""

import argparse
import sys
from pathlib import Path

MACRO = "flit_dll"


class CannotRun(Exception):
    pass


def read_placement(path):
    """The committed table: units, die, core, and per pin its order, edge, direction, use and shapes."""
    if not Path(path).is_file():
        raise CannotRun(f"no pin placement at {path}")
    units, die, header = None, None, None
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "units":
            units = int(fields[1])
        elif fields[0] in ("die", "core"):
            if len(fields) != 5:
                raise CannotRun(f"{path}:{number}: {fields[0]} is not four numbers")
            if fields[0] == "die":
                die = [int(value) for value in fields[1:]]
        elif fields[0] == "order":
            header = fields
        elif header and len(fields) == len(header):
            row = dict(zip(header, fields))
            pin = pins.setdefault(row["pin"], {"order": row["order"], "edge": row["edge"], "direction": row["direction"],
                                               "use": row["use"], "shapes": set()})
            pin["shapes"].add((row["layer"],) + tuple(int(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")))
        else:
            raise CannotRun(f"{path}:{number}: unparsed line")
    if units is None or die is None or not pins:
        raise CannotRun(f"{path}: no units, die or pins")
    return units, die, pins


def read_lef(path, units):
    """SIZE and pins of the block's MACRO, shapes in the table's units."""
    if not Path(path).is_file():
        raise CannotRun(f"no abstract at {path}")
    size, pins, pin, pin_name, layer, macro = None, {}, None, None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != MACRO:
            continue
        elif words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin_name = words[1]
            pin = pins.setdefault(pin_name, {"direction": None, "use": "SIGNAL", "shapes": set()})
        elif words[0] == "END" and pin is not None and words[1:2] == [pin_name]:
            pin, layer = None, None
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise CannotRun(f"{path}:{number}: unparsed RECT")
            pin["shapes"].add((layer,) + tuple(round(float(value) * units) for value in words[1:]))
        elif words[0] in ("POLYGON", "VIA"):
            raise CannotRun(f"{path}:{number}: {words[0]} in a pin, which this check does not read")
    if size is None or not pins:
        raise CannotRun(f"{path}: no MACRO {MACRO} with a SIZE and pins")
    return size, pins


def read_order(path):
    if not Path(path).is_file():
        raise CannotRun(f"no pin order at {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "edge", "layer", "x_um", "y_um"]:
        raise CannotRun(f"{path}: not a pin listing")
    order = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5:
            raise CannotRun(f"{path}:{number}: unparsed line")
        order.append(fields)
    return order


def box(units, shape):
    return f"{shape[0]} ({', '.join(f'{value / units:g}' for value in shape[1:])})"


def compare(lef_path, pins_path, placement_path):
    failures, passes = [], 0
    units, die, wanted = read_placement(placement_path)
    size, found = read_lef(lef_path, units)
    order = read_order(pins_path)

    def check(ok, text):
        nonlocal passes
        if ok:
            passes += 1
        else:
            failures.append(text)

    # outline
    wanted_size = (die[2] - die[0], die[3] - die[1])
    check(size == wanted_size, f"SIZE {size[0] / units:g} x {size[1] / units:g} um, not {wanted_size[0] / units:g} x {wanted_size[1] / units:g}")

    # pins
    for name in sorted(set(wanted) - set(found)):
        check(False, f"pin {name} is missing from the LEF")
    for name in sorted(set(found) - set(wanted)):
        check(False, f"pin {name} of the LEF is not in the placement")
    for name in sorted(set(wanted) & set(found)):
        pin, other = wanted[name], found[name]
        check(other["direction"] == pin["direction"], f"pin {name}: direction {other['direction']}, not {pin['direction']}")
        check(other["use"] == pin["use"], f"pin {name}: use {other['use']}, not {pin['use']}")
        extra = sorted(other["shapes"] - pin["shapes"])
        lost = sorted(pin["shapes"] - other["shapes"])
        check(not extra and not lost, f"pin {name}: shapes differ, "
              f"LEF has {', '.join(box(units, shape) for shape in extra[:2]) or 'no other'} "
              f"where the placement has {', '.join(box(units, shape) for shape in lost[:2]) or 'none'}")

    # order
    listed = {pin["order"]: name for name, pin in wanted.items() if pin["order"] != "-"}
    wanted_order = [listed[key] for key in sorted(listed, key=int)]
    check(len(order) == len(wanted_order), f"{len(order)} pins in the pin order, not {len(wanted_order)}")
    moved = []
    for index, fields in enumerate(order):
        name, edge, layer, x_um, y_um = fields
        expected = wanted_order[index] if index < len(wanted_order) else None
        centre = (round(float(x_um) * units), round(float(y_um) * units))
        pin = wanted.get(name)
        at_place = pin is not None and edge == pin["edge"] and any(
            shape[0] == layer and ((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2) == centre for shape in pin["shapes"])
        if name != expected or not at_place:
            moved.append(f"{index + 1}: {name} {edge} {layer} {x_um} {y_um}, placement has {expected}")
    check(not moved, f"pin order differs at {len(moved)} places, first {'; '.join(moved[:3])}")
    return passes, failures


def run(lef_path, pins_path, placement_path):
    try:
        passes, failures = compare(lef_path, pins_path, placement_path)
    except CannotRun as error:
        passes, failures = 0, [f"cannot check: {error}"]
    for line in failures:
        print(f"FAIL {line}")
    print(f"{passes} passed, {len(failures)} failed")
    return failures


def selftest(folder, placement_path):
    """Each case holds flit_dll.lef, flit_dll.pins and expected.txt, the failures it must show."""
    cases = sorted(case for case in Path(folder).iterdir() if case.is_dir())
    if not cases:
        print(f"no cases in {folder}")
        return 1
    bad = 0
    for case in cases:
        failures = run(case / "flit_dll.lef", case / "flit_dll.pins", placement_path)
        expected = [line.strip() for line in (case / "expected.txt").read_text().splitlines() if line.strip()]
        missing = [text for text in expected if not any(text in failure for failure in failures)]
        if missing or not failures:
            print(f"case {case.name}: the check missed {missing or 'everything'}")
            bad += 1
        else:
            print(f"case {case.name}: failed as expected")
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placement", default="flow/pins_release_1.1.tsv")
    parser.add_argument("--lef")
    parser.add_argument("--pins")
    parser.add_argument("--selftest", help="a folder of bad abstracts that must fail")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(1 if selftest(args.selftest, args.placement) else 0)
    if not args.lef or not args.pins:
        parser.error("--lef and --pins, or --selftest")
    sys.exit(1 if run(args.lef, args.pins, args.placement) else 0)


if __name__ == "__main__":
    main()
