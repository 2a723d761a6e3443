#!/usr/bin/env python3
"""Mutants that survived the top-level testbench: each caught one must fail its unit test,
and each proof for those that change no output must pass on the RTL and fail on its broken copy."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
RTL = HERE.parent.parent.parent / "rtl"
UNIT = HERE.parent.parent / "unit"
SECONDS = 900

# name, RTL file, text, its replacement, unit test
MUTANTS = [
    ("lreg_write cleared to 1 in the line hold (cfg_bridge.sv:129)", "cfg_bridge.sv",
     "      lreg_write <= 1'b0;\n", "      lreg_write <= 1'b1;\n", "link_reset"),
    ("input register of rx_line without its reset", "rx_line.sv",
     "    if (rst) begin\n      input_valid <= 1'b0;\n", "    if (1'b0) begin\n      input_valid <= 1'b0;\n", "rx_line"),
    ("running flag kept when a script ends", "script_engine.sv",
     "            script_running <= 1'b0;\n            script_done <= 1'b1;\n",
     "            script_running <= 1'b1;\n            script_done <= 1'b1;\n", "script_engine"),
    ("gap's last-cycle term inverted, so a source offers before its gap ends (script_source.sv:38)", "script_source.sv",
     "((gap_count == 12'd1) && advance);", "!((gap_count == 12'd1) && advance);", "script_engine"),
]

# proof, the mutants it covers, and the broken copy on which it must fail. The running flag
# is 1 in the fetch, wait and issue states and 0 in the idle state, so a running flag held at
# 1 outside the idle and finish states, or a stop that also sends an idle sequencer to the
# finish state, changes no register. input_ready is read only with input_valid or in_flit,
# and both are 0 in every cycle in which it has missed its reset. lreg_write is read only
# under lreg_valid, which is set only together with a load of lreg_write from held_write.
PROOFS = [
    ("script_engine", "script_engine.sv:237 and script_engine.sv:249", "script_engine.sv",
     "assign source_clear = script_stop && script_running;", "assign source_clear = script_stop;"),
    ("rx_line", "rx_line.sv:67, input_ready alone", "rx_line.sv",
     "      in_flit <= 1'b0;\n      beat_count <= 3'd0;\n", "      beat_count <= 3'd0;\n"),
    ("cfg_bridge", "cfg_bridge.sv:129 at the block's outputs", "cfg_bridge.sv",
     "      lreg_valid <= 1'b0;\n", "      lreg_valid <= lreg_valid;\n"),
]


def patch(name, source, old, new, folder):
    original = (RTL / source).read_text()
    if original.count(old) != 1:
        sys.exit(f"survivor mutants: '{name}' matches {original.count(old)} places in {source}")
    folder.mkdir(parents=True, exist_ok=True)
    mutated = folder / source
    mutated.write_text(original.replace(old, new))
    return mutated


def simulate(simulate_command, test, rtl_files, replaced, folder):
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / f"{test}.files"
    files = [str(replaced) if replaced and pathlib.Path(f).name == replaced.name else f for f in rtl_files]
    listing.write_text("\n".join(files + [str(UNIT / f"{test}_tb.sv")]) + "\n")
    log = folder / f"{test}.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run([simulate_command, f"{test}_tb", str(listing)], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=SECONDS)
        except subprocess.TimeoutExpired:
            sys.exit(f"survivor mutants: {test} timed out, see {log}")
    text = log.read_text()
    passed = (result.returncode == 0 and "FAIL" not in text
              and any(line == "PASS" or " passed, 0 failed" in line for line in text.splitlines()))
    return passed, log


def prove(prover, proof, replaced, folder):
    script = (HERE / f"{proof}.sby").read_text()
    if replaced:
        line = f"../../../rtl/{replaced.name}\n"
        if script.count(line) != 1:
            sys.exit(f"survivor mutants: {proof}.sby does not name {replaced.name} once")
        script = script.replace(line, f"{replaced}\n")
    folder.mkdir(parents=True, exist_ok=True)
    job = folder / f"{proof}.sby"
    job.write_text(script)
    log = folder / f"{proof}.log"
    with open(log, "w") as handle:
        try:
            subprocess.run([prover, "-f", "-d", str(folder / proof), str(job)], cwd=HERE, stdout=handle,
                           stderr=subprocess.STDOUT, timeout=SECONDS)
        except subprocess.TimeoutExpired:
            sys.exit(f"survivor mutants: proof {proof} timed out, see {log}")
    done = [line for line in log.read_text().splitlines() if " DONE (" in line]
    if not done or not ("DONE (PASS" in done[-1] or "DONE (FAIL" in done[-1]):
        sys.exit(f"survivor mutants: proof {proof} gave no verdict, see {log}")
    return "DONE (PASS" in done[-1], log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulate", required=True, help="the simulator binding: TOP FILELIST")
    parser.add_argument("--prover", default="sby")
    parser.add_argument("--files", required=True, help="file list of the RTL, the SRAM models and the cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out).absolute()
    out.mkdir(parents=True, exist_ok=True)
    rtl_files = pathlib.Path(arguments.files).read_text().split()
    for source in {source for _, source, _, _, _ in MUTANTS}:
        if not any(pathlib.Path(f).name == source for f in rtl_files):
            sys.exit(f"survivor mutants: {source} is not in {arguments.files}")
    failures = []

    # every unit test passes on the RTL
    for test in sorted({test for *_, test in MUTANTS}):
        passed, log = simulate(arguments.simulate, test, rtl_files, None, out / "none")
        if not passed:
            sys.exit(f"survivor mutants: without a mutant {test} failed, see {log}")
    print("survivor mutants: without a mutant every unit test passes")

    for number, (name, source, old, new, test) in enumerate(MUTANTS, 1):
        folder = out / f"{number:02d}"
        mutated = patch(name, source, old, new, folder)
        passed, log = simulate(arguments.simulate, test, rtl_files, mutated, folder)
        print(f"survivor mutant {number} {name}: " + ("SURVIVED" if passed else f"caught by {test}, see {log}"))
        if passed:
            failures.append(name)

    for proof, covers, source, old, new in PROOFS:
        proved, log = prove(arguments.prover, proof, None, out / "proofs")
        print(f"proof {proof} ({covers}): " + ("proved" if proved else f"FAILED, see {log}"))
        if not proved:
            failures.append(f"proof {proof}")
        broken = patch(f"{proof} broken", source, old, new, out / "proofs" / "broken")
        proved, log = prove(arguments.prover, proof, broken, out / "proofs" / "broken")
        print(f"proof {proof} on its broken copy: " + ("PASSED" if proved else "failed as expected"))
        if proved:
            failures.append(f"proof {proof} on its broken copy")

    if failures:
        sys.exit("survivor mutants: " + "; ".join(failures))
    print(f"survivor mutants: {len(MUTANTS)} of {len(MUTANTS)} caught, {len(PROOFS)} of {len(PROOFS)} proofs hold")


if __name__ == "__main__":
    main()
