"""Writes a copy of a scan chain description with two neighbouring flops of chain 3 swapped, which
the scan shift bench must fail on.

Usage: chain_swap.py DESCRIPTION FILELIST OUTDIR

The file list in OUTDIR/files takes the flop order from OUTDIR/scan_order.sv, which scan_shift.py
writes from OUTDIR/chains.txt.
"""
import pathlib
import sys

CHAIN = 3
FIRST = 500


def main():
    description, file_list, out_dir = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    files = file_list.read_text().split()
    order = next((name for name in files if name.endswith("scan_order.sv")), None)
    if order is None:
        sys.exit(f"no scan_order.sv in {file_list}")

    # the instance names trade places, and the positions and inversions stay
    lines = description.read_text().splitlines()
    chain = None
    places = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            chain = int(words[1])
        elif words[:1] == ["flop"] and chain == CHAIN and int(words[1]) in (FIRST, FIRST + 1):
            places[int(words[1])] = (number, words)
    if sorted(places) != [FIRST, FIRST + 1]:
        sys.exit(f"chain {CHAIN} has no flops {FIRST} and {FIRST + 1} in {description}")
    (low, low_words), (high, high_words) = places[FIRST], places[FIRST + 1]
    lines[low] = " ".join(low_words[:3] + high_words[3:])
    lines[high] = " ".join(high_words[:3] + low_words[3:])

    (out_dir / "chains.txt").write_text("\n".join(lines) + "\n")
    files = [str(out_dir / "scan_order.sv") if name == order else name for name in files]
    (out_dir / "files").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
