"""Writes a copy of a zero-delay capture run in which one captured bit of the capturing domain is
unknown although no group of unknown sources turns it to X, which the mask step must fail on.

Usage: unknown_bit.py DESCRIPTION CLOCK RUNS OUTPUT GROUP..., where RUNS.txt is the run with no
unknown source and RUNS_GROUP.txt the run of each group
"""
import pathlib
import sys


def streams(path):
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["unloaded"]:
            found[int(words[1])] = words[2]
    if not found:
        sys.exit(f"unknown_bit: no unloaded stream in {path}")
    return found


def main():
    description, clock, runs, output = sys.argv[1:5]
    groups = sys.argv[5:]
    if not groups:
        sys.exit("unknown_bit: no groups given")
    chains = {}
    for line in pathlib.Path(description).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"] and words[4] == clock:
            chains[int(words[1])] = int(words[5])
    if not chains:
        sys.exit(f"unknown_bit: no chain of {clock} in {description}")
    expected = streams(f"{runs}.txt")
    others = [streams(f"{runs}_{group}.txt") for group in groups]

    # the first bit of the domain that every run gives as 0 or 1
    for index, length in sorted(chains.items()):
        for place in range(length):
            if all(run[index][place] != "x" for run in [expected] + others):
                lines = []
                for line in pathlib.Path(f"{runs}.txt").read_text().splitlines():
                    words = line.split()
                    if words[:2] == ["unloaded", str(index)]:
                        bits = words[2]
                        line = f"unloaded {index} {bits[:place]}x{bits[place + 1:]}"
                    lines.append(line)
                pathlib.Path(output).parent.mkdir(parents=True, exist_ok=True)
                pathlib.Path(output).write_text("\n".join(lines) + "\n")
                print(f"unknown_bit: chain {index} unload bit {place} set unknown in {output}")
                return
    sys.exit(f"unknown_bit: every bit of {clock} is unknown in some run")


if __name__ == "__main__":
    main()
