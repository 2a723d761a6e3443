#!/usr/bin/env python3
"""Picture of an ECO: the cells that it added, resized, moved and removed, over the placed layout that it started from."""

import argparse

import klayout.db as db

from unit_picture import CELL_LEFS, KIT, MACROS, Canvas, add_png_text, footprint, read_def, read_lef

LEGEND_TEXT = 6.5
KINDS = [
    ("added", "#d62f3a"),
    ("resized", "#f28e2b"),
    ("moved", "#2f63a8"),
    ("removed", "#111111"),
]
UNCHANGED = "#d9d9d9"
MACRO_FILL = "#262633"


def logic_cells(design, classes):
    return {name: place for name, place in design["components"].items()
            if place[0] not in MACROS
            and not classes.get(place[0], "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start database")
    parser.add_argument("--after", required=True, help="DEF of the ECO database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes, classes = read_lef([KIT / "lef" / name for name in CELL_LEFS] + [KIT / "lef" / f"{name}.lef" for name in MACROS])
    before = read_def(arguments.before)
    after = read_def(arguments.after)
    if before["die"] != after["die"]:
        raise SystemExit("eco_picture: the two layouts have different die areas")
    to_um = 1 / after.get("units", 1000)
    old = logic_cells(before, classes)
    new = logic_cells(after, classes)
    unknown = sorted({master for master, *_ in list(old.values()) + list(new.values()) if master not in sizes})
    if unknown:
        raise SystemExit(f"eco_picture: no LEF size for {unknown[:5]}")

    # cells by kind of change
    kinds = {kind: [] for kind, _ in KINDS}
    unchanged = []
    for name, place in new.items():
        if name not in old:
            kinds["added"].append(place)
        elif old[name][0] != place[0]:
            kinds["resized"].append(place)
        elif old[name][1:] != place[1:]:
            kinds["moved"].append(place)
        else:
            unchanged.append(place)
    kinds["removed"] = [place for name, place in old.items() if name not in new]
    counts = {kind: len(cells) for kind, cells in kinds.items()}
    print("eco_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items())
          + f", {len(unchanged)} unchanged logic cells")
    if not any(counts.values()):
        raise SystemExit("eco_picture: the two layouts hold the same cells in the same places")

    canvas = Canvas()
    for master, x, y, orient in unchanged:
        canvas.shapes("unchanged").insert(footprint(sizes, master, x * to_um, y * to_um, orient).to_itype(0.001))
    for kind, cells in kinds.items():
        for master, x, y, orient in cells:
            box = footprint(sizes, master, x * to_um, y * to_um, orient)

            # a removed cell is drawn as its outline, so that it does not hide what replaced it
            if kind == "removed":
                corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
                canvas.shapes(kind).insert(db.DPath(corners, 0.05).polygon().to_itype(0.001))
            else:
                canvas.shapes(kind).insert(box.to_itype(0.001))
    for name, (master, x, y, orient) in after["components"].items():
        if master in MACROS:
            canvas.shapes("macros").insert(footprint(sizes, master, x * to_um, y * to_um, orient).to_itype(0.001))

    die = db.DBox(*(value * to_um for value in after["die"]))
    corners = [die.p1, db.DPoint(die.right, die.bottom), die.p2, db.DPoint(die.left, die.top), die.p1]
    canvas.shapes("die").insert(db.DPath(corners, 0.5).polygon().to_itype(0.001))
    canvas.bounds += die

    # legend with the counts
    swatch = LEGEND_TEXT
    x, y = die.left, die.bottom - 4
    entries = [(f"{kind} ({counts[kind]})", color, kind) for kind, color in KINDS]
    entries.append(("unchanged", UNCHANGED, "unchanged"))
    for label, color, kind in entries:
        width = canvas.extent(label, LEGEND_TEXT).width()
        canvas.shapes(("legend", kind)).insert(db.DBox(x, y - swatch, x + swatch, y).to_itype(0.001))
        canvas.text("legend text", label, db.DPoint(x + swatch + 1.5 + width / 2, y - swatch / 2), LEGEND_TEXT, weight=0.15)
        x += swatch + 1.5 + width + 7

    # styles, later ones on top
    styles = [("unchanged", UNCHANGED, None), ("macros", MACRO_FILL, "#000000"), ("die", "#111111", None)]
    styles += [(kind, color, None) for kind, color in KINDS]
    styles += [(("legend", kind), color, "#555555") for _, color, kind in entries]
    styles += [("legend text", "#222222", None)]
    view = canvas.view(styles)
    frame = (canvas.top.dbbox() + canvas.bounds).enlarged(4, 4)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, frame, False)
    add_png_text(arguments.out, [("Title", "flit_dll, cells changed by the ECO"),
                                 ("Software", "scripts/eco_picture.py"),
                                 ("Description", f"Generated by scripts/eco_picture.py from {arguments.before} and {arguments.after}.")])
    print(f"eco_picture: wrote {arguments.out}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
