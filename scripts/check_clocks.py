#!/usr/bin/env python3
"""Holds the clock trees to the insertion and skew limits of flow/settings.tcl, per mode and clock."""

import argparse
import re
import sys
from pathlib import Path

DOMAINS = {"func": ["core_clk", "pclk"], "capture": ["core_clk_occ", "pclk_occ"]}


def limits(settings):
    text = Path(settings).read_text()
    found = {name: float(value) for name, value in re.findall(r"^set\s+(insertion_limit|skew_limit)\s+(\S+)", text, re.M)}
    if len(found) != 2:
        raise SystemExit(f"FAIL {settings} gives no insertion_limit or skew_limit")
    return found["insertion_limit"], found["skew_limit"]


def read_tables(paths):
    sinks = {}
    for path in paths:
        if not Path(path).exists():
            raise SystemExit(f"FAIL no latency table at {path}")
        lines = Path(path).read_text().splitlines()
        if not lines or lines[0].split("\t") != ["mode", "clock", "sink", "kind", "early", "late"]:
            raise SystemExit(f"FAIL {path} is no latency table")
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 6:
                raise SystemExit(f"FAIL {path}:{number} cannot be read")
            mode, clock, sink, kind, early, late = fields
            sinks.setdefault((mode, clock), []).append((sink, kind, float(early), float(late)))
    return sinks


def check(paths, settings):
    insertion_limit, skew_limit = limits(settings)
    sinks = read_tables(paths)
    failures = 0
    print(f"{'mode':8} {'clock':13} {'sinks':>6} {'insertion':>10} {'skew':>7} {'registers':>10}  latest sink")
    for mode, clocks in DOMAINS.items():
        for clock in clocks:
            rows = sinks.get((mode, clock))
            if not rows:
                print(f"FAIL {mode} {clock}: no sinks in the tables")
                failures += 1
                continue
            # insertion is the late arrival, skew the spread of the midpoints, macros included
            latest = max(rows, key=lambda row: row[3])
            middles = [(early + late) / 2 for _, _, early, late in rows]
            registers = [(early + late) / 2 for _, kind, early, late in rows if kind == "register"]
            skew = max(middles) - min(middles)
            register_skew = max(registers) - min(registers) if registers else 0.0
            print(f"{mode:8} {clock:13} {len(rows):6} {latest[3]:10.1f} {skew:7.1f} {register_skew:10.1f}  {latest[0]}")
            if latest[3] > insertion_limit:
                print(f"FAIL {mode} {clock}: insertion {latest[3]:.1f} ps over {insertion_limit:.0f} ps at {latest[0]}")
                failures += 1
            if skew > skew_limit:
                print(f"FAIL {mode} {clock}: skew {skew:.1f} ps over {skew_limit:.0f} ps")
                failures += 1
    return failures


def selftest(folder):
    bad = 0
    for case in sorted(Path(folder).iterdir()):
        if case.is_dir():
            failures = check(sorted(case.glob("*.tsv")), case / "settings.tcl" if (case / "settings.tcl").exists() else "flow/settings.tcl")
            print(f"case {case.name}: {'failed as expected' if failures else 'the check missed it'}")
            bad += 0 if failures else 1
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="*", help="latency tables of scripts/clock_latency.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--selftest", help="a folder of bad tables that must fail")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(1 if selftest(args.selftest) else 0)
    if not args.tables:
        raise SystemExit("FAIL no latency tables given")
    sys.exit(1 if check(args.tables, args.settings) else 0)


if __name__ == "__main__":
    main()
