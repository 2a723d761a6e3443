#!/usr/bin/env python3
"""Writes a copy of a placed DEF without the spare cluster nearest to a named cell."""

import re
import sys
from pathlib import Path

source, cell, target = sys.argv[1:4]
text = Path(source).read_text()
places = {name.replace("\\", ""): (int(x), int(y)) for name, x, y in
          re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
if cell not in places:
    sys.exit(f"remove_cluster: no cell {cell} in {source}")
x, y = places[cell]
clusters = {}
for name, (cx, cy) in places.items():
    match = re.match(r"(spare_\d+)_", name)
    if match:
        clusters.setdefault(match.group(1), []).append(abs(cx - x) + abs(cy - y))
if not clusters:
    sys.exit(f"remove_cluster: no spare cluster in {source}")
nearest = min(clusters, key=lambda name: min(clusters[name]))
lines = [line for line in text.splitlines(keepends=True) if not re.match(rf"^\s*- {nearest}_\S+ ", line)]
Path(target).parent.mkdir(parents=True, exist_ok=True)
Path(target).write_text("".join(lines))
print(f"remove_cluster: {nearest} left out, {len(clusters[nearest])} cells")
