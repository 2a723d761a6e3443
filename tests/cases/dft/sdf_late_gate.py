"""Writes a copy of an SDF in which the enable of one clock gate arrives a given time later, so that
in capture the gate misses the second pulse and its bank keeps what it loaded, which the comparison
of a timed capture must fail on. Shift keeps its timing, because scan_en holds every gate open.

The gate is taken among those that passed the second capture pulse only in a zero-delay run of
the capture bench, so its enable rises between the two pulses. A bank whose second pulse writes
what the load left changes no compared bit when it misses that pulse, so the gate with the most
unmasked bits that the zero-delay capture changes is taken, then the largest bank.

Usage: sdf_late_gate.py SDF LOG BANKS DELAY_PS OUTPUT DESCRIPTION RUN MASKED, where LOG is the
capture bench's log, BANKS the listing of the gate above each flop, DESCRIPTION the scan chain
description, RUN the zero-delay run's captured pattern and MASKED its mask listing; the gate's
name is written to OUTPUT.gate
"""
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
from capture import read_run  # noqa: E402
from scan_shift import read_description  # noqa: E402

PASSED = re.compile(r"^CAPTURE gate (\S+) passed the second pulse only$")
VALUE = re.compile(r"-?\d+(?:\.\d+)?")


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def main():
    if len(sys.argv) != 9:
        sys.exit(__doc__)
    sdf, log, banks, delay, output = (pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]),
                                      float(sys.argv[4]), pathlib.Path(sys.argv[5]))
    description, run, masked_path = sys.argv[6], sys.argv[7], pathlib.Path(sys.argv[8])
    candidates = [match.group(1) for match in map(PASSED.match, log.read_text().splitlines()) if match]
    if not candidates:
        sys.exit(f"{log}: no clock gate passed the second pulse only")

    flops = read_run(run, read_description(description))
    masked = {line.split("\t")[0] for line in masked_path.read_text().splitlines() if line}
    sizes = {}
    moved = {}
    for line in banks.read_text().splitlines():
        flop, gate = line.split("\t")
        sizes[gate] = sizes.get(gate, 0) + 1
        if flop in flops and flop not in masked and flops[flop][2] != flops[flop][3]:
            moved[gate] = moved.get(gate, 0) + 1
    gate = sorted(candidates, key=lambda name: (-moved.get(name, 0), -sizes.get(name, 0), name))[0]
    if not moved.get(gate):
        sys.exit(f"{run}: the capture changes no unmasked bit below a gate that passed the second pulse only")

    wire = re.compile(r"^(\s*\(INTERCONNECT \S+ " + re.escape(escape(gate)) + r"\.ENA )(.*)$")
    changed = 0
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(sdf) as source, open(output, "w") as copy:
        for line in source:
            match = wire.match(line.rstrip("\n")) if "INTERCONNECT" in line else None
            if match:
                values = VALUE.sub(lambda number: f"{float(number.group(0)) + delay:.3f}", match.group(2))
                line = match.group(1) + values + "\n"
                changed += 1
            copy.write(line)
    if changed != 1:
        sys.exit(f"{sdf}: {changed} wires into {gate}.ENA, expected one")
    pathlib.Path(f"{output}.gate").write_text(gate + "\n")
    print(f"sdf_late_gate: the wire into {gate}.ENA ({sizes.get(gate, 0)} flops below, {moved[gate]} changed by the "
          f"capture and compared) made {delay:.0f} ps later")


if __name__ == "__main__":
    main()
