"""Writes a copy of a prepared netlist with chain 3 broken, which the scan shift bench must fail on.

Usage: scan_break.py bypass|swap FILELIST CHAINS OUTDIR
"""
import pathlib
import re
import sys

CHAIN = 3
FIRST = 500
DISTANCE = 100


def scan_input(text, instance):
    """Span and net of the SI connection of one instance."""
    start = text.find(f"\\{instance} ")
    if start < 0:
        sys.exit(f"no instance {instance} in the netlist")
    end = text.index(";", start)
    match = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not match:
        sys.exit(f"{instance} has no SI connection")
    return match.start(1), match.end(1), match.group(1).strip()


def main():
    mode, file_list, chains, out_dir = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3], pathlib.Path(sys.argv[4])
    if mode not in ("bypass", "swap"):
        sys.exit("mode is bypass or swap")
    out_dir.mkdir(parents=True, exist_ok=True)
    files = file_list.read_text().split()
    netlist = next((name for name in files if name.endswith("netlist.v")), None)
    if netlist is None:
        sys.exit(f"no netlist.v in {file_list}")

    flops = None
    for line in pathlib.Path(chains).read_text().splitlines():
        words = line.split()
        if words and words[0] == str(CHAIN):
            flops = [name.replace("\\", "") for name in words[3:]]
    if flops is None or len(flops) <= FIRST + DISTANCE:
        sys.exit(f"chain {CHAIN} is missing or too short in {chains}")

    text = pathlib.Path(netlist).read_text()
    # bypass: the stage after FIRST takes the net that fed FIRST, so the chain is one flop shorter
    # and its inversion flips; swap: two scan inputs DISTANCE stages apart trade nets
    if mode == "bypass":
        _, _, feed = scan_input(text, flops[FIRST])
        start, end, _ = scan_input(text, flops[FIRST + 1])
        text = text[:start] + feed + text[end:]
    else:
        low, high = sorted([scan_input(text, flops[FIRST]), scan_input(text, flops[FIRST + DISTANCE])])
        text = text[:low[0]] + high[2] + text[low[1]:high[0]] + low[2] + text[high[1]:]

    copy = out_dir / "netlist.v"
    copy.write_text(text)
    files = [str(copy) if name == netlist else name for name in files]
    (out_dir / "files").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
