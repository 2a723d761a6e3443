#!/usr/bin/env python3
"""Holds a layout's share of SLVT cells to flow/settings.tcl and gives its utilization beside an earlier stage's."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
# fill and decap are not counted, as in the floorplan's definition of utilization
UNCOUNTED = re.compile(r"^(FILLER|DECAP)")


def sizes():
    found = {}
    for name in LEFS:
        text = (KIT / "lef" / name).read_text()
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            found[master] = float(width) * float(height)
    return found


def read_def(path, areas, row_height):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not rows or not components:
        raise SystemExit(f"FAIL {path} has no units, rows or components")
    scale = float(units.group(1))
    xs, ys = [], []
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x), int(y)
        xs += [x, x + int(count_x) * int(step_x)]
        ys += [y, y + row_height * scale]
    core = (max(xs) - min(xs)) * (max(ys) - min(ys)) / scale / scale
    counts = {"R": 0, "L": 0, "SL": 0}
    cell_area = macro_area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", components.group(1), re.M):
        if master not in areas:
            raise SystemExit(f"FAIL {path}: no size for {master}")
        if master.startswith("fake"):
            macro_area += areas[master]
            continue
        if UNCOUNTED.match(master):
            continue
        cell_area += areas[master]
        vt = re.search(r"_(R|L|SL)$", master)
        if not vt:
            raise SystemExit(f"FAIL {path}: no threshold voltage in {master}")
        counts[vt.group(1)] += 1
    return counts, (cell_area + macro_area) / core


def check(layout, settings, earlier=None):
    text = Path(settings).read_text()
    limit = re.search(r"^set\s+slvt_share_limit\s+(\S+)", text, re.M)
    row_height = re.search(r"^set\s+row_height\s+(\S+)", text, re.M)
    if not limit or not row_height:
        raise SystemExit(f"FAIL {settings} gives no slvt_share_limit or row_height")
    row_height = float(row_height.group(1))
    areas = sizes()
    counts, utilization = read_def(layout, areas, row_height)
    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    print(f"cells {cells}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} ({100 * share:.1f}%)")
    line = f"utilization {100 * utilization:.1f}%"
    if earlier:
        line += f", {100 * read_def(earlier, areas, row_height)[1]:.1f}% at {Path(earlier).name}"
    print(line)
    if share > float(limit.group(1)):
        print(f"FAIL SLVT share {100 * share:.1f}% over {100 * float(limit.group(1)):.0f}%")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--earlier", help="the DEF of an earlier stage, for its utilization")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--selftest", help="a folder of bad layouts that must fail")
    args = parser.parse_args()
    if args.selftest:
        bad = 0
        for case in sorted(Path(args.selftest).iterdir()):
            if case.is_dir():
                failed = check(case / "layout.def", args.settings)
                print(f"case {case.name}: {'failed as expected' if failed else 'the check missed it'}")
                bad += 0 if failed else 1
        sys.exit(1 if bad else 0)
    if not args.layout or not Path(args.layout).exists():
        raise SystemExit(f"FAIL no layout at {args.layout}")
    sys.exit(check(args.layout, args.settings, args.earlier))


if __name__ == "__main__":
    main()
