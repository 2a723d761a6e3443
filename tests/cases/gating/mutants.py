#!/usr/bin/env python3
"""Hand-made mutants of the clock gates' enables, each run against the gating unit test; every
one must be caught, and the unmutated design must pass."""

import argparse
import pathlib
import subprocess
import sys

TRACE_STAGES = 12
SIMPLE_GATES = [
    ("fault_inject.sv", "shadow", "shadow_load"),
    ("fault_inject.sv", "live", "live_load"),
    ("line_regs.sv", "counter", "counter_load"),
    ("replay_seq.sv", "transmission", "transmission_load"),
    ("flit_packer.sv", "first line", "first_load"),
    ("flit_packer.sv", "held line", "held_load"),
    ("script_engine.sv", "count", "count_load"),
]

# The two decoder queues are instances of one module, so a mutant of one of them adds a
# parameter that only that instance sets.
QUEUE_PARAMETER = ("cfg_queue.sv", "  parameter int DEPTH = 4\n) (", "  parameter int DEPTH = 4,\n  parameter bit STUCK = 1'b0\n) (")
QUEUE_ENABLE = ("cfg_queue.sv", ".enable(entry_load),", ".enable(entry_load | STUCK),")


def queue_instance(name):
    return ("cfg_decoder.sv", f"    .DEPTH(QUEUE_DEPTH)\n  ) {name} (", f"    .DEPTH(QUEUE_DEPTH),\n    .STUCK(1'b1)\n  ) {name} (")


# name, then edits of the RTL: file, text, its replacement
MUTANTS = []
for stage in range(TRACE_STAGES):
    MUTANTS.append((f"trace stage {stage} open", [
        ("rx_trace.sv", ".enable(stage_load[stage]),", f".enable(stage_load[stage] | (stage == {stage})),")]))
for source, name, signal in SIMPLE_GATES:
    MUTANTS.append((f"{name} open", [(source, f".enable({signal}),", ".enable(1'b1),")]))
MUTANTS += [
    ("input queue open", [QUEUE_PARAMETER, QUEUE_ENABLE, queue_instance("u_in_queue")]),
    ("output queue open", [QUEUE_PARAMETER, QUEUE_ENABLE, queue_instance("u_out_queue")]),
    ("trace stage opens with the next", [
        ("rx_trace.sv", "assign stage_load = {stage_leave[STAGES-2:0], beat_valid};",
         "assign stage_load = {stage_leave[STAGES-2:0], beat_valid} | {stage_leave[STAGES-1:1], 1'b0};")]),
    ("transmission on idle flits", [
        ("replay_seq.sv", "assign transmission_load = macro_first & (flit_source != SRC_IDLE);",
         "assign transmission_load = macro_first;")]),
    ("first line without refill", [
        ("flit_packer.sv", "assign first_load = rst | (advance & refill2);", "assign first_load = rst | advance;")]),
    ("first line without advance", [
        ("flit_packer.sv", "assign first_load = rst | (advance & refill2);", "assign first_load = rst | refill2;")]),
    ("held line without hold", [
        ("flit_packer.sv", "assign held_load = rst | (advance & (hold_store2 | (|hold_source2)));",
         "assign held_load = rst | advance;")]),
    ("held line without advance", [
        ("flit_packer.sv", "assign held_load = rst | (advance & (hold_store2 | (|hold_source2)));",
         "assign held_load = rst | hold_store2 | (|hold_source2);")]),
    ("counter shut", [("line_regs.sv", ".enable(counter_load),", ".enable(1'b0),")]),
    ("trace stage 5 shut", [
        ("rx_trace.sv", ".enable(stage_load[stage]),", ".enable(stage_load[stage] & (stage != 5)),")]),
]


def run(simulate, top, files, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run([simulate, top, str(files)], stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            handle.write("\nFAIL simulation timed out\n")
            return False
    text = pathlib.Path(log).read_text()
    return result.returncode == 0 and "FAIL" not in text and " passed, 0 failed" in text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="the simulator binding: TOP FILELIST")
    parser.add_argument("--files", required=True, help="file list of the unit test, with the RTL as absolute paths")
    parser.add_argument("--top", default="clock_gates_tb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    files = pathlib.Path(arguments.files).read_text().split()
    sources = {pathlib.Path(name).name: pathlib.Path(name) for name in files if "/rtl/" in name}

    survivors = []
    for number, (name, edits) in enumerate([("none", [])] + MUTANTS):
        folder = out / f"{number:02d}"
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
        passed = run(arguments.simulate, arguments.top, listing, folder / "unit.log")
        if not edits:
            if not passed:
                sys.exit(f"gating mutants: without a mutant the unit test failed, see {folder}")
            print("gating mutants: without a mutant the unit test passes")
            continue
        print(f"gating mutant {number:2d} {name}: " + ("SURVIVED" if passed else "caught"))
        if passed:
            survivors.append(name)
    print(f"gating mutants: {len(MUTANTS) - len(survivors)} of {len(MUTANTS)} caught")
    if survivors:
        sys.exit(1)


if __name__ == "__main__":
    main()
