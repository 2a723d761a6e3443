#!/usr/bin/env python3
"""Picture of the spare-cell clusters of a flit_dll layout, coloured by the reason for their site."""

import argparse
import re
from pathlib import Path

import klayout.db as db

from unit_picture import (CELL_LEFS, KIT, MACRO_FILL, MACROS, Canvas, add_png_text, fit_macro_label, footprint,
                          macro_role, read_def, read_lef)

KINDS = [
    ("coarse grid", "#e08214"),
    ("coarse grid, free rows", "#c51b7d"),
    ("control grid", "#1f6fb4"),
]
CELL_FILL = "#d4d4d4"
LEGEND_TEXT = 6.0

# margin of a cluster's box in um, so that a cluster shows at the whole layout's scale
CLUSTER_MARGIN = 1.2


def read_spares(path):
    clusters = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(spare_\d+) (-?[\d.]+) (-?[\d.]+) (\d+) ((box|control) .*)", line.strip())
        if not match:
            raise SystemExit(f"spare_picture: {path}:{number}: unparsed line '{line}'")
        name, _, _, cells, reason, grid = match.groups()
        if grid == "control":
            kind = "control grid"
        elif reason.endswith("free rows"):
            kind = "coarse grid, free rows"
        else:
            kind = "coarse grid"
        clusters[name] = (int(cells), kind)
    if not clusters:
        raise SystemExit(f"spare_picture: no cluster in {path}")
    return clusters


def ring(box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    return db.DPath(corners, width).polygon().to_itype(0.001)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True, help="the spare stage's list of clusters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    listed = read_spares(arguments.spares)
    design = read_def(arguments.def_path)
    components = design["components"]
    to_um = 1 / design.get("units", 1000)

    # spare cells by cluster
    found = {}
    for name in components:
        match = re.match(r"(spare_\d+)_", name)
        if match:
            found.setdefault(match.group(1), []).append(name)
    if not found:
        raise SystemExit(f"spare_picture: no spare cell in {arguments.def_path}")
    missing = [name for name in listed if name not in found]
    unlisted = [name for name in found if name not in listed]
    wrong = [f"{name} ({len(found[name])} of {listed[name][0]})" for name in listed
             if name in found and len(found[name]) != listed[name][0]]
    if missing or unlisted or wrong:
        for label, names in (("missing from the layout", missing), ("not in the list", unlisted),
                             ("with other cell counts", wrong)):
            if names:
                print(f"spare_picture: clusters {label} ({len(names)}): {' '.join(names[:10])}")
        raise SystemExit(f"spare_picture: the clusters of {arguments.def_path} and {arguments.spares} differ")

    sizes, classes = read_lef([KIT / "lef" / name for name in CELL_LEFS] + [KIT / "lef" / f"{name}.lef" for name in MACROS])
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"spare_picture: no LEF size for {unknown[:5]}")
    physical = {name for name, (master, *_) in components.items()
                if classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))}
    spare_cells = {cell for cells in found.values() for cell in cells}

    canvas = Canvas()

    # ordinary cells and macros
    cells = canvas.shapes("cells")
    for name, (master, x, y, orient) in components.items():
        if name in physical or name in spare_cells:
            continue
        box = footprint(sizes, master, x * to_um, y * to_um, orient)
        if master in MACROS:
            canvas.shapes("macros").insert(box.to_itype(0.001))
            fit_macro_label(canvas, macro_role(name), box)
        else:
            cells.insert(box.to_itype(0.001))

    # clusters
    counts = {kind: 0 for kind, _ in KINDS}
    for cluster, (_, kind) in listed.items():
        outline = db.DBox()
        for name in found[cluster]:
            master, x, y, orient = components[name]
            box = footprint(sizes, master, x * to_um, y * to_um, orient)
            canvas.shapes(("spares", kind)).insert(box.to_itype(0.001))
            outline += box
        canvas.shapes(("boxes", kind)).insert(outline.enlarged(CLUSTER_MARGIN, CLUSTER_MARGIN).to_itype(0.001))
        counts[kind] += 1
    print("spare_picture: " + ", ".join(f"{counts[kind]} {kind}" for kind, _ in KINDS)
          + f", {len(spare_cells)} spare cells")

    die = db.DBox(*(value * to_um for value in design["die"]))
    canvas.shapes("die").insert(ring(die, 0.5))
    canvas.bounds += die

    # scale bar and source
    label = canvas.extent("50 um", LEGEND_TEXT)
    centre = db.DPoint(die.left + 56 + label.width() / 2, die.bottom - 2 - label.top)
    middle = centre.y + label.center().y
    canvas.shapes("scale").insert(db.DBox(die.left + 4, middle - 0.4, die.left + 54, middle + 0.4).to_itype(0.001))
    canvas.text("legend text", "50 um", centre, LEGEND_TEXT, weight=0.15)
    source = f"{sum(counts.values())} clusters in {arguments.def_path}"
    width = canvas.extent(source, LEGEND_TEXT).width()
    canvas.text("legend text", source, db.DPoint(die.right - width / 2, centre.y), LEGEND_TEXT, weight=0.15)

    # legend with the cluster count of each kind
    swatch = LEGEND_TEXT
    entries = [(f"{kind} ({counts[kind]})", color, ("legend", kind)) for kind, color in KINDS]
    entries.append(("other cells", CELL_FILL, ("legend", "cells")))
    x, y = die.left, canvas.bounds.bottom - 3
    for label, color, key in entries:
        width = canvas.extent(label, LEGEND_TEXT).width()
        if x + swatch + 1.5 + width > die.right:
            x, y = die.left, y - LEGEND_TEXT * 2
        canvas.shapes(key).insert(db.DBox(x, y - swatch, x + swatch, y).to_itype(0.001))
        canvas.text("legend text", label, db.DPoint(x + swatch + 1.5 + width / 2, y - swatch / 2), LEGEND_TEXT, weight=0.15)
        x += swatch + 1.5 + width + 7

    # styles, later ones on top
    styles = [("cells", CELL_FILL, None), ("macros", MACRO_FILL, "#000000"), ("macro text", "#ffffff", None),
              ("die", "#111111", None), ("scale", "#111111", None)]
    styles += [(("boxes", kind), color, "#000000") for kind, color in KINDS]
    styles += [(("spares", kind), "#ffffff", None) for kind, _ in KINDS]
    styles += [(key, color, "#555555") for _, color, key in entries]
    styles += [("legend text", "#222222", None)]
    view = canvas.view(styles)
    frame = (canvas.top.dbbox() + canvas.bounds).enlarged(4, 4)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, frame, False)
    add_png_text(arguments.out, [("Title", "flit_dll, spare-cell clusters by reason"),
                                 ("Software", "scripts/spare_picture.py"),
                                 ("Description", f"Generated by scripts/spare_picture.py from {arguments.def_path} "
                                                 f"and {arguments.spares}.")])
    print(f"spare_picture: wrote {arguments.out}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
