#!/usr/bin/env python3
"""Hand-made mutants of the clock gates' enables, each run against the gating unit test; every
one must be caught, and the unmutated design must pass."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

TRACE_STAGES = 12
FAULT_SLOTS = 8
SOURCES = 4
COUNTERS = 12

# Every mutant edits only the gate's enable connection, so that the registers behind the gate
# still load under their own condition and only the gated clock can tell.
TRACE_ENABLE = ("rx_trace.sv", ".enable(stage_load[stage]),")
SHADOW_ENABLE = ("fault_inject.sv", ".enable(shadow_load[slot]),")
LIVE_ENABLE = ("fault_inject.sv", ".enable(load[slot]),")
COUNTER_ENABLE = ("line_regs.sv", ".enable(counter_load[index]),")
FIRST_ENABLE = ("flit_packer.sv", ".enable(first_load[source]),")
SINGLE_GATES = [
    ("transmission", "replay_seq.sv", "transmission_load"),
    ("held line", "flit_packer.sv", "held_load"),
    ("count", "script_engine.sv", "count_load"),
]

# The two decoder queues are instances of one module, so a mutant of one of them adds a
# parameter that only that instance sets.
QUEUE_PARAMETER = ("cfg_queue.sv", "  parameter int DEPTH = 4\n) (", "  parameter int DEPTH = 4,\n  parameter bit STUCK = 1'b0\n) (")
QUEUE_ENABLE = ("cfg_queue.sv", ".enable(entry_load),", ".enable(entry_load | STUCK),")


def queue_instance(name):
    return ("cfg_decoder.sv", f"    .DEPTH(QUEUE_DEPTH)\n  ) {name} (", f"    .DEPTH(QUEUE_DEPTH),\n    .STUCK(1'b1)\n  ) {name} (")


def enable(connection, expression):
    source, old = connection
    return (source, old, f".enable({expression}),")


# name, then edits of the RTL: file, text, its replacement
MUTANTS = []

# stuck open
for stage in range(TRACE_STAGES):
    MUTANTS.append((f"trace stage {stage} open", [enable(TRACE_ENABLE, f"stage_load[stage] | (stage == {stage})")]))
for slot in range(FAULT_SLOTS):
    MUTANTS.append((f"shadow slot {slot} open", [enable(SHADOW_ENABLE, f"shadow_load[slot] | (slot == {slot})")]))
for slot in range(FAULT_SLOTS):
    MUTANTS.append((f"live slot {slot} open", [enable(LIVE_ENABLE, f"load[slot] | (slot == {slot})")]))
for index in range(COUNTERS):
    MUTANTS.append((f"counter {index} open", [enable(COUNTER_ENABLE, f"counter_load[index] | (index == {index})")]))
for source in range(SOURCES):
    MUTANTS.append((f"first line {source} open", [enable(FIRST_ENABLE, f"first_load[source] | (source == {source})")]))
for name, source, signal in SINGLE_GATES:
    MUTANTS.append((f"{name} open", [(source, f".enable({signal}),", ".enable(1'b1),")]))
MUTANTS += [
    ("input queue open", [QUEUE_PARAMETER, QUEUE_ENABLE, queue_instance("u_in_queue")]),
    ("output queue open", [QUEUE_PARAMETER, QUEUE_ENABLE, queue_instance("u_out_queue")]),
]

# index term dropped, one gate at a time
for slot in range(FAULT_SLOTS):
    MUTANTS.append((f"shadow slot {slot} on any slot write",
                    [enable(SHADOW_ENABLE, f"shadow_load[slot] | ((slot == {slot}) & fault_write)")]))
for slot in range(FAULT_SLOTS):
    MUTANTS.append((f"live slot {slot} on any slot load", [enable(LIVE_ENABLE, f"load[slot] | ((slot == {slot}) & (|load))")]))
for index in range(COUNTERS):
    MUTANTS.append((f"counter {index} on any event",
                    [enable(COUNTER_ENABLE, f"counter_load[index] | ((index == {index}) & (|event_count))")]))
    MUTANTS.append((f"counter {index} on any clear",
                    [enable(COUNTER_ENABLE, f"counter_load[index] | ((index == {index}) & (|counter_clear))")]))
for source in range(SOURCES):
    MUTANTS.append((f"first line {source} on any refill",
                    [enable(FIRST_ENABLE, f"first_load[source] | ((source == {source}) & advance & refill2)")]))

MUTANTS += [
    ("live slot 3 on slot 4's load", [enable(LIVE_ENABLE, "load[slot] | ((slot == 3) & load[4])")]),
    ("counter 1 on counter 0's event", [enable(COUNTER_ENABLE, "counter_load[index] | ((index == 1) & event_count[0])")]),
]

# other terms dropped
MUTANTS += [
    ("trace stage opens as it leaves", [enable(TRACE_ENABLE, "stage_load[stage] | ((stage > 0) & stage_leave[stage])")]),
    ("transmission on idle flits", [("replay_seq.sv", ".enable(transmission_load),", ".enable(macro_first),")]),
    ("first lines without refill", [enable(FIRST_ENABLE, "rst | (advance & (refill_source2 == 2'(source)))")]),
    ("first lines without advance", [enable(FIRST_ENABLE, "rst | (refill2 & (refill_source2 == 2'(source)))")]),
    ("held line without hold", [("flit_packer.sv", ".enable(held_load),", ".enable(rst | advance),")]),
    ("held line without advance", [("flit_packer.sv", ".enable(held_load),", ".enable(rst | hold_store2 | (|hold_source2)),")]),
    ("count without reset", [("script_engine.sv", ".enable(count_load),", ".enable(taking_start | flit_done | drop),")]),
]

# stuck shut
MUTANTS += [
    ("trace stage 5 shut", [enable(TRACE_ENABLE, "stage_load[stage] & (stage != 5)")]),
    ("shadow slot 6 shut", [enable(SHADOW_ENABLE, "shadow_load[slot] & (slot != 6)")]),
    ("counter 4 shut", [enable(COUNTER_ENABLE, "counter_load[index] & (index != 4)")]),
    ("first line 2 shut", [enable(FIRST_ENABLE, "first_load[source] & (source != 2)")]),
]

VERDICT = re.compile(r"^\S+: (\d+) passed, (\d+) failed$", re.MULTILINE)


def run(simulate, top, files, log):
    """'pass', 'fail', or why there is no verdict."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run([simulate, top, str(files)], stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            handle.write("\nsimulation timed out\n")
            return "timed out"
    text = pathlib.Path(log).read_text()
    verdict = VERDICT.search(text)
    if result.returncode == 0 and verdict and verdict.group(2) == "0" and "FAIL" not in text:
        return "pass"
    if re.search(r"^FAIL ", text, re.MULTILINE):
        return "fail"
    return f"exit code {result.returncode} without a FAIL line"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="the simulator binding: TOP FILELIST")
    parser.add_argument("--files", required=True, help="file list of the unit test, with the RTL as absolute paths")
    parser.add_argument("--top", default="clock_gates_tb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for folder in out.iterdir():
        if folder.is_dir() and folder.name.isdigit():
            shutil.rmtree(folder)
    files = pathlib.Path(arguments.files).read_text().split()
    sources = {pathlib.Path(name).name: pathlib.Path(name) for name in files if "/rtl/" in name}

    survivors = []
    broken = []
    for number, (name, edits) in enumerate([("none", [])] + MUTANTS):
        folder = out / f"{number:03d}"
        folder.mkdir(exist_ok=True)
        texts = {}
        for source, old, new in edits:
            if source not in sources:
                sys.exit(f"gating mutants: '{name}' edits {source}, which is not in {arguments.files}")
            text = texts.get(source, sources[source].read_text())
            if text.count(old) != 1:
                sys.exit(f"gating mutants: '{name}' matches {text.count(old)} places in {source}")
            texts[source] = text.replace(old, new)
        replaced = {}
        for source, text in texts.items():
            mutated = folder / source
            mutated.write_text(text)
            replaced[str(sources[source])] = str(mutated.resolve())
        listing = folder / "unit.files"
        listing.write_text("\n".join(replaced.get(name, name) for name in files) + "\n")
        outcome = run(arguments.simulate, arguments.top, listing, folder / "unit.log")

        if not edits:
            if outcome != "pass":
                sys.exit(f"gating mutants: without a mutant the unit test gave '{outcome}', see {folder}")
            print("gating mutants: without a mutant the unit test passes")
            continue
        if outcome == "pass":
            print(f"gating mutant {number:3d} {name}: SURVIVED")
            survivors.append(name)
        elif outcome == "fail":
            print(f"gating mutant {number:3d} {name}: caught")
        else:
            print(f"gating mutant {number:3d} {name}: no verdict, {outcome}, see {folder}")
            broken.append(name)

    caught = len(MUTANTS) - len(survivors) - len(broken)
    print(f"gating mutants: {caught} of {len(MUTANTS)} caught")
    if survivors or broken:
        sys.exit(1)


if __name__ == "__main__":
    main()
