#!/usr/bin/env python3
"""Hand-made mutants of the release 1.1 index bookkeeping, each run against the sequencer's unit
test and the testbench's index_clear run; every one must be caught."""

import argparse
import pathlib
import shutil
import subprocess
import sys

# name, text of the patched sequencer, its replacement. Two mutants that change no index are
# left out: a release bound one longer adds the old oldest flit, whose index is then 0 in the
# oldest index too, and a bit written with the window full is the oldest flit's, which is read
# only in the cycle in which it becomes the oldest, before such a write.
MUTANTS = [
    ("zero bit inverted", "index_zero[window_next_slot] <= next_index == 16'd0;",
     "index_zero[window_next_slot] <= next_index != 16'd0;"),
    ("zero bit never written", "    if (room) begin\n      index_zero[window_next_slot]",
     "    if (1'b0) begin\n      index_zero[window_next_slot]"),
    ("search slot not moved", "    end else if (ack_valid) begin\n      search_slot <= ack_oldest_slot;",
     "    end else if (1'b0) begin\n      search_slot <= ack_oldest_slot;"),
    ("rotation select inverted", "if (!search_slot[stage]) begin", "if (search_slot[stage]) begin"),
    ("one rotated bit inverted after the rotation by 32",
     "zero_rotated[stage + 1] = (zero_rotated[stage] >> (1 << stage)) | (zero_rotated[stage] << (128 - (1 << stage)));",
     "zero_rotated[stage + 1] = ((zero_rotated[stage] >> (1 << stage)) | (zero_rotated[stage] << (128 - (1 << stage)))) "
     "^ ((stage == 5) ? (128'(1) << 124) : 128'(0));"),
    ("rotation one place short", "zero_rotated[0] = zero_reversed;", "zero_rotated[0] = {zero_reversed[0], zero_reversed[127:1]};"),
    ("priority to the far flit", "zero_distance[level][place] = zero_found[level - 1][2 * place] ?",
     "zero_distance[level][place] = !zero_found[level - 1][2 * place + 1] ?"),
    ("distance bit of the pair 96 and 97 inverted",
     "                                                                          : zero_distance[level - 1][2 * place + 1];\n",
     "                                                                          : zero_distance[level - 1][2 * place + 1];\n"
     "          zero_distance[level][place][0] = zero_distance[level][place][0] ^ (level == 1 && place == 48);\n"),
    ("release bound one shorter", "({1'b0, zero_distance[7][0]} < release_count)", "({1'b0, zero_distance[7][0]} + 8'd1 < release_count)"),
    ("search ignored", "assign released_index = zero_in_release ?", "assign released_index = 1'b0 ?"),
    ("empty window not followed", "if (window_count == 8'd0) begin\n        oldest_index <= next_index;",
     "if (1'b0) begin\n        oldest_index <= next_index;"),
    ("next full-replay flit never zero", "if (index_zero[pointer_slot]) begin", "if (1'b0) begin"),
    ("next full-replay flit not incremented", "pointer_index <= output_index + 16'd1;", "pointer_index <= output_index;"),
    ("pointer never loaded", "pointer_load <= macro_first && flit_full;", "pointer_load <= pointer_load;"),
]


def run(simulate, top, files, plusargs, log):
    with open(log, "w") as handle:
        result = subprocess.run([simulate, top, str(files)] + plusargs, stdout=handle, stderr=subprocess.STDOUT)
    text = pathlib.Path(log).read_text()
    passed = result.returncode == 0 and "FAIL" not in text and ("BENCH PASS" in text or " passed, 0 failed" in text)
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="the simulator binding: TOP FILELIST PLUSARGS...")
    parser.add_argument("--source", required=True, help="the patched sequencer")
    parser.add_argument("--unit-files", required=True, help="file list of the unit test, naming the sequencer as given")
    parser.add_argument("--bench-files", required=True, help="file list of the testbench, naming the sequencer as given")
    parser.add_argument("--bench-plusargs", default="+test=index_clear +period_ns=0.8889")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    source = pathlib.Path(arguments.source)
    original = source.read_text()
    unit_list = pathlib.Path(arguments.unit_files).read_text().split()
    bench_list = pathlib.Path(arguments.bench_files).read_text().split()
    if str(source) not in unit_list or str(source) not in bench_list:
        sys.exit(f"index mutants: {source} is not in both file lists")

    # with no mutant every run must pass
    survivors = []
    for number, (name, old, new) in enumerate([("none", "", "")] + MUTANTS):
        folder = out / f"{number:02d}"
        folder.mkdir(exist_ok=True)
        if old:
            if original.count(old) != 1:
                sys.exit(f"index mutants: '{name}' matches {original.count(old)} places")
            mutated = folder / source.name
            mutated.write_text(original.replace(old, new))
        else:
            mutated = source
        verdicts = []
        for label, top, files, plusargs in (("unit", "replay_seq_tb", unit_list, []),
                                            ("bench", "flit_dll_tb", bench_list, arguments.bench_plusargs.split())):
            listing = folder / f"{label}.files"
            listing.write_text("\n".join(str(mutated) if f == str(source) else f for f in files) + "\n")
            verdicts.append((label, run(arguments.simulate, top, listing, plusargs, folder / f"{label}.log")))
        caught = [label for label, passed in verdicts if not passed]
        if not old:
            if caught:
                sys.exit(f"index mutants: without a mutant the {' and '.join(caught)} run failed, see {folder}")
            print("index mutants: without a mutant both runs pass")
            continue
        print(f"index mutant {number:2d} {name}: " + (f"caught by {', '.join(caught)}" if caught else "SURVIVED"))
        if not caught:
            survivors.append(name)
    print(f"index mutants: {len(MUTANTS) - len(survivors)} of {len(MUTANTS)} caught")
    if survivors:
        sys.exit(1)


if __name__ == "__main__":
    main()
