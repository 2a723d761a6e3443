#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a sign-off run's timing reports, as a reStructuredText table."""

import argparse
import pathlib
import re
import sys

from unit_picture import UNITS

MODES = ["func", "shift", "capture"]
CORNERS = ["SS", "FF"]
CHECKS = {"setup": "setup.rpt", "hold": "hold.rpt"}

PATH = re.compile(r"^Startpoint: (\S+)\s+\((.*?)\)\s*\nEndpoint: (\S+)\s+\((.*?)\)\s*\n"
                  r"Path Group: (\S+).*?^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", re.M | re.S)


def unit(name):
    if not name.startswith("u_"):
        return "port"
    for label, prefix, _ in UNITS:
        if name.startswith(prefix + "."):
            return label
    return name.split(".")[0][2:]


def clock(text):
    found = re.search(r"clocked by (\S+)", text)
    return found.group(1) if found else "none"


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def worst(report):
    text = report.read_text()
    paths = [(float(slack), start, start_kind, end, end_kind)
             for start, start_kind, end, end_kind, _, slack, _ in PATH.findall(text)]
    if not paths:
        raise SystemExit(f"worst_paths: no path in {report}")
    if text.count("Startpoint:") != len(paths):
        raise SystemExit(f"worst_paths: {text.count('Startpoint:')} paths in {report}, {len(paths)} read")
    return min(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check, file_name in CHECKS.items():
                report = pathlib.Path(arguments.timing) / mode / corner / file_name
                if not report.is_file():
                    raise SystemExit(f"worst_paths: no report {report}")
                slack, start, start_kind, end, end_kind = worst(report)
                rows.append((f"{mode}, {corner}", check, short(start), short(end),
                             f"{clock(start_kind)} to {clock(end_kind)}", f"{slack * 1000:+.1f}",
                             unit(start) if unit(start) == unit(end) else f"{unit(start)} to {unit(end)}"))

    print(f".. list-table:: {arguments.title}")
    print("   :header-rows: 1")
    print("   :widths: 10 7 24 26 11 7 15")
    print()
    for row in [("Mode, corner", "Check", "Start point", "End point", "Clocks", "Slack (ps)", "Units")] + rows:
        for index, cell in enumerate(row):
            if index in (2, 3) and cell not in ("Start point", "End point"):
                cell = f"``{cell}``"
            print(f"   {'*' if index == 0 else ' '} - {cell}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
