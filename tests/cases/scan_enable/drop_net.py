"""Writes a copy of a SPEF without the parasitics of one net: drop_net.py IN OUT NET."""
import sys

source, target, net = sys.argv[1:4]
index = None
dropped = 0
skipping = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        words = line.split()
        if index is None and len(words) == 2 and words[0].startswith("*") and words[1] == net:
            index = words[0]
        if line.startswith("*D_NET "):
            skipping = words[1] in (net, index)
            dropped += skipping
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
if dropped != 1:
    sys.exit(f"drop_net: {dropped} parasitic nets named {net} in {source}, not one")
print(f"drop_net: {net} left out of {target}")
