"""Writes a copy of an SDF in which the enable of one clock gate arrives a given time later, so that
in capture the gate misses the second pulse and its bank keeps what it loaded, which the comparison
of a timed capture must fail on. Shift keeps its timing, because scan_en holds every gate open.

The gate is the largest bank's among those that passed the second capture pulse only in a
zero-delay run of the capture bench, so its enable rises between the two pulses.

Usage: sdf_late_gate.py SDF LOG BANKS DELAY_PS OUTPUT, where LOG is the capture bench's log and
BANKS the listing of the gate above each flop; the gate's name is written to OUTPUT.gate
"""
import pathlib
import re
import sys

PASSED = re.compile(r"^CAPTURE gate (\S+) passed the second pulse only$")
VALUE = re.compile(r"-?\d+(?:\.\d+)?")


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def main():
    sdf, log, banks, delay, output = (pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3]),
                                      float(sys.argv[4]), pathlib.Path(sys.argv[5]))
    candidates = [match.group(1) for match in map(PASSED.match, log.read_text().splitlines()) if match]
    if not candidates:
        sys.exit(f"{log}: no clock gate passed the second pulse only")
    sizes = {}
    for line in banks.read_text().splitlines():
        gate = line.split("\t")[-1]
        sizes[gate] = sizes.get(gate, 0) + 1
    gate = sorted(candidates, key=lambda name: (-sizes.get(name, 0), name))[0]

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
    print(f"sdf_late_gate: the wire into {gate}.ENA ({sizes.get(gate, 0)} flops below) made {delay:.0f} ps later")


if __name__ == "__main__":
    main()
