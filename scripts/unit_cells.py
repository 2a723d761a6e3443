#!/usr/bin/env python3
"""Cells, registers and area of each unit of flit_dll, from synthesis's cell usage by module."""

import re
import sys
from pathlib import Path

MACROS = ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_64x64")


def read_modules(path):
    modules = {}
    module = None
    in_submodules = False
    for line in Path(path).read_text().splitlines():
        header = re.match(r"=== (.+) ===$", line)
        if header:
            module = None if header.group(1) == "design hierarchy" else header.group(1)
            in_submodules = False
            if module:
                modules[module] = {"cells": 0, "registers": 0, "area": 0.0, "macros": 0, "children": {}}
            continue
        if module is None or not line.strip():
            continue
        words = line.split()
        if re.match(r"\d+ +- submodules$", line.strip()):
            in_submodules = True
        elif in_submodules and len(words) == 3 and words[1] == "-":
            modules[module]["children"][words[2]] = int(words[0])
        elif len(words) == 3 and words[2].endswith("_ASAP7_75t_R") or len(words) == 3 and words[2].endswith("_ASAP7_75t_L"):
            count, area = int(words[0]), float(words[1])
            modules[module]["cells"] += count
            modules[module]["area"] += area
            if words[2].startswith(("DFF", "SDF")):
                modules[module]["registers"] += count
        elif len(words) == 3 and words[2] in MACROS:
            modules[module]["macros"] += int(words[0])
        elif re.match(r"(\d+ +- ports|\d+ +- port bits|\d+ +[\d.]+ cells|Chip area|of which)", line.strip()):
            continue
        else:
            raise SystemExit(f"unit_cells: cannot read '{line.strip()}' in {module}")
    return modules


def rolled_up(modules, name):
    module = modules[name]
    total = {key: module[key] for key in ("cells", "registers", "area", "macros")}
    for child, count in module["children"].items():
        if child not in modules:
            raise SystemExit(f"unit_cells: {name} holds {child}, which the report does not list")
        below = rolled_up(modules, child)
        for key in total:
            total[key] += count * below[key]
    return total


def main():
    modules = read_modules(sys.argv[1])
    if "flit_dll" not in modules:
        raise SystemExit("unit_cells: no module flit_dll in the report")
    rows = []
    for unit, count in sorted(modules["flit_dll"]["children"].items()):
        total = rolled_up(modules, unit)
        rows.append((unit.split("$")[0], count, total))
    top = modules["flit_dll"]
    rows.append(("flit_dll (top glue)", 1, {key: top[key] for key in ("cells", "registers", "area", "macros")}))
    whole = rolled_up(modules, "flit_dll")
    print(f"{'unit':24} {'copies':>6} {'cells':>8} {'registers':>9} {'area um2':>9} {'macros':>6}")
    for unit, count, total in rows:
        print(f"{unit:24} {count:6d} {total['cells'] * count:8d} {total['registers'] * count:9d} "
              f"{total['area'] * count:9.1f} {total['macros'] * count:6d}")
    print(f"{'total':24} {'':6} {whole['cells']:8d} {whole['registers']:9d} {whole['area']:9.1f} {whole['macros']:6d}")


if __name__ == "__main__":
    main()
