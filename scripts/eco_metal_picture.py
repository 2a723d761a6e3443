#!/usr/bin/env python3
"""Picture of a metal-only ECO: the area of the spare cells that it uses, with the new wiring of each
rerouted net drawn by layer."""

import argparse
import re
from pathlib import Path

import klayout.db as db

from unit_picture import CELL_LEFS, KIT, MACRO_FILL, MACROS, Canvas, add_png_text, footprint, read_lef

TECH_LEF = KIT / "lef/asap7_tech_1x_201209.lef"
MARGIN = 5.0
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

CELL_FILL = "#e4e4e4"
CELL_FRAME = "#bdbdbd"
CLUSTER_FRAME = "#404040"
SPARE_FILL = "#d62f3a"
REGISTER_FILL = "#2f63a8"
LAYER_COLORS = {"M1": "#1a9850", "M2": "#f1a30b", "M3": "#8e44ad", "M4": "#17becf", "M5": "#8c564b", "M6": "#e377c2",
                "M7": "#7f7f7f", "M8": "#bcbd22", "M9": "#393b79", "V1": "#111111", "V2": "#ffffff", "V3": "#ffe119",
                "V4": "#46f0f0", "V5": "#f58231", "V6": "#aaffc3", "V7": "#808080", "V8": "#e6beff",
                "V9": "#fabebe", "Pad": "#000075"}

# the area is drawn magnified to the width of the whole layout, so that the text sizes of the
# layout pictures apply; sizes below are in those units
DRAWN_WIDTH = 400.0
LEGEND_TEXT = 6.5
TAG_TEXT = 5.5
VIA_SIDE = 2.2
CLUSTER_RING = 0.8


def read_tech(path, units):
    """Routing widths in DEF units, the cut and routing layers in order, and each LEF via's layers."""
    widths, kinds, vias = {}, {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "VIA" and len(words) in (2, 3):
            via = words[1]
            vias[via] = []
        elif words[0] == "END":
            layer = via = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and layer not in widths and re.fullmatch(r"WIDTH [\d.]+ ;", " ".join(words[:3])):
            widths[layer] = round(float(words[1]) * units)
        elif via and words[0] == "LAYER":
            vias[via].append(words[1])
    metals = [name for name, kind in kinds.items() if kind == "ROUTING"]
    cuts = [name for name, kind in kinds.items() if kind == "CUT"]
    if not metals or not cuts or any(metal not in widths for metal in metals):
        raise SystemExit(f"eco_metal_picture: no routing layers and widths in {path}")
    return widths, metals, cuts, vias


def read_statements(path):
    """Die, units, and the statements of the vias, components and nets, by name."""
    design = {"VIAS": {}, "COMPONENTS": {}, "NETS": {}}
    section, statement = None, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif re.fullmatch(r"(VIAS|COMPONENTS|NETS) \d+ ;", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if text.startswith("- "):
                    design[section][text.split()[1].replace("\\", "")] = text
    if "die" not in design or "units" not in design or not design["COMPONENTS"] or not design["NETS"]:
        raise SystemExit(f"eco_metal_picture: {path} has no DIEAREA, UNITS, COMPONENTS or NETS")
    return design


def placement(text):
    words = text.split()
    place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not place:
        raise SystemExit(f"eco_metal_picture: {words[1]} is not placed")
    return words[2], int(place.group(2)), int(place.group(3)), place.group(4)


def via_layers(design, tech):
    """The layers of every via that a net can name, from the technology LEF and the DEF."""
    _, metals, cuts, lef_vias = tech
    layers = dict(lef_vias)
    for name, text in design["VIAS"].items():
        listed = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        layers[name] = list(listed.groups()) if listed else re.findall(r"\+ RECT (\S+)", text)
    result = {}
    for name, names in layers.items():
        cut = {layer for layer in names if layer in cuts}
        ends = sorted({layer for layer in names if layer in metals}, key=metals.index)
        if len(cut) == 1 and len(ends) == 2:
            result[name] = (cut.pop(), ends)
    return result


def connections(text):
    head = re.split(r"\+ ", text, maxsplit=1)[0]
    return [inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if inst != "PIN"]


def wiring(name, text, widths, vias):
    """A net's wires and patches as (layer, box) and its vias as (cut, x, y), in DEF units. A regular
    wire reaches half its width past each end point unless the point gives its own extension."""
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes, cuts = set(), set()
    layer, last, connect = None, None, False
    index = 0

    def fail(reason):
        raise SystemExit(f"eco_metal_picture: net {name}: {reason} at '{' '.join(words[index:index + 6])}'")

    def numbers(count):
        if words[index + 1] != "(" or words[index + count + 2] != ")":
            fail("unparsed numbers")
        return words[index + 2:index + count + 2]

    while index < len(words):
        word = words[index]
        if word == "+":
            option = words[index + 1]
            if option in ROUTING:
                layer, last = words[index + 2], None
                index += 3
                continue
            if option in ("NONDEFAULTRULE", "SHAPE"):
                fail("wiring of a non-default rule or a special shape")
            layer = None
            index += 2
        elif layer is None:
            index += 1
        elif word == "NEW":
            layer, last = words[index + 1], None
            index += 2
        elif layer not in widths:
            fail(f"no width for layer {layer}")
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3) or (last is None and "*" in values):
                fail("unparsed point")
            x, y = (int(value) if value != "*" else last[axis] for axis, value in enumerate(values[:2]))
            point = (x, y, int(values[2]) if len(values) == 3 else None)
            if last is not None and connect:
                if last[0] != point[0] and last[1] != point[1]:
                    fail("a wire that is not straight")
                shapes.add((layer, segment(last, point, widths[layer])))
            last, connect = point, True
            index = close + 1
        elif word == "RECT" and last is not None:
            dx1, dy1, dx2, dy2 = (int(value) for value in numbers(4))
            shapes.add((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index += 7
        elif word == "VIRTUAL":
            x, y = (int(value) for value in numbers(2))
            last, connect = (x, y, None), False
            index += 5
        elif word == "MASK":
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in vias and last is not None:
            cut, ends = vias[word]
            if layer not in ends:
                fail(f"via {word} not on {layer}")
            cuts.add((cut, last[0], last[1]))
            layer = ends[1 - ends.index(layer)]
            index += 2 if index + 1 < len(words) and words[index + 1] in ORIENTS else 1
        elif word == ";":
            index += 1
        else:
            fail("unparsed word")
    return shapes, cuts


def segment(start, end, width):
    (x1, y1, e1), (x2, y2, e2) = sorted([start, end])
    e1 = width // 2 if e1 is None else e1
    e2 = width // 2 if e2 is None else e2
    half = width // 2
    if y1 == y2:
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    return (x1 - half, y1 - e1, x1 + half, y2 + e2)


def read_edits(path):
    """Spare cells that the edits connect, and the cells and pins that they move to another net."""
    spares, moved = [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "net" and len(words) == 2:
            continue
        if words[0] == "connect" and len(words) == 4:
            spares.append(words[1])
        elif words[0] == "reconnect" and len(words) == 4:
            moved.append((words[1], words[2]))
        else:
            raise SystemExit(f"eco_metal_picture: {path}:{number}: unparsed line '{line}'")
    if not spares:
        raise SystemExit(f"eco_metal_picture: no spare cell put to use in {path}")
    return list(dict.fromkeys(spares)), moved


def ring(box, width):
    corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    return db.DPath(corners, width).polygon()


def widen(view, canvas, keys, pixels):
    """Draws the frames of the given layers wider, so that wires of a few pixels stand out."""
    sources = {f"{canvas.layout.get_info(canvas.layers[key]).layer}/0@1" for key in keys if key in canvas.layers}
    node = view.begin_layers()
    while not node.at_end():
        if node.current().source in sources:
            node.current().width = pixels
        node.next()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="DEF of the routed release")
    parser.add_argument("--final", required=True, help="DEF of the layout after the ECO")
    parser.add_argument("--edits", required=True, help="the spare-cell edits of the ECO")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    used, moved = read_edits(arguments.edits)
    registers = [cell for cell, _ in moved]
    release = read_statements(arguments.release)
    final = read_statements(arguments.final)
    units = final["units"]
    if release["units"] != units or release["die"] != final["die"]:
        raise SystemExit("eco_metal_picture: the two layouts have different units or die areas")

    # a metal-only ECO changes no component
    before, after = release["COMPONENTS"], final["COMPONENTS"]
    changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
    if changed:
        for name in changed[:5]:
            print(f"eco_metal_picture: {name}\n  release: {before.get(name, '(none)')}\n  final:   {after.get(name, '(none)')}")
        raise SystemExit(f"eco_metal_picture: {len(changed)} of {len(after)} components differ between the two layouts, "
                         "which a metal-only ECO must leave as they are")

    # nets whose wiring differs
    tech = read_tech(TECH_LEF, units)
    widths = tech[0]
    vias = {**via_layers(release, tech), **via_layers(final, tech)}
    nets = {}
    for name in sorted(release["NETS"].keys() | final["NETS"].keys()):
        old, new = release["NETS"].get(name), final["NETS"].get(name)
        if old == new:
            continue
        old_wiring = wiring(name, old, widths, vias) if old else (set(), set())
        new_wiring = wiring(name, new, widths, vias) if new else (set(), set())
        if old_wiring != new_wiring:
            nets[name] = (new_wiring, "new" if old is None else "removed" if new is None else None)
    if not nets:
        raise SystemExit("eco_metal_picture: no net's wiring differs between the two layouts")
    print(f"eco_metal_picture: {len(nets)} nets with other wiring: {' '.join(nets)}")

    # area of the ECO
    cluster_names = sorted({match.group(1) for match in map(re.compile(r"(spare_\d+)_").match, used) if match})
    missing = [name for name in used + registers if name not in after]
    if missing or not cluster_names:
        raise SystemExit(f"eco_metal_picture: edited cells not in {arguments.final}: {missing or used}")
    sizes, classes = read_lef([KIT / "lef" / name for name in CELL_LEFS] + [KIT / "lef" / f"{name}.lef" for name in MACROS])
    to_um = 1 / units
    boxes = {}
    for name, text in after.items():
        master, x, y, orient = placement(text)
        if master not in sizes:
            raise SystemExit(f"eco_metal_picture: no LEF size for {master}")
        if not classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
            boxes[name] = (master, footprint(sizes, master, x * to_um, y * to_um, orient))
    touched = set(used + registers)
    for name in nets:
        touched.update(cell for cell in connections(final["NETS"].get(name) or release["NETS"][name]) if cell in boxes)
    area = db.DBox()
    for name in touched:
        area += boxes[name][1]
    window = area.enlarged(MARGIN, MARGIN) & db.DBox(*(value * to_um for value in final["die"]))
    zoom = DRAWN_WIDTH / window.width()
    print(f"eco_metal_picture: {len(touched)} cells on the rerouted nets, area {area.left:.2f} {area.bottom:.2f} "
          f"{area.right:.2f} {area.top:.2f} um, drawn {window.width():.1f} x {window.height():.1f} um")

    def drawn(box):
        return (box & window).moved(-window.left, -window.bottom) * zoom

    canvas = Canvas()
    frame = drawn(window)
    canvas.bounds += frame

    # cells of the area
    clusters = tuple(name + "_" for name in cluster_names)
    for name, (master, box) in boxes.items():
        if not box.overlaps(window):
            continue
        key = "spare" if name in used else "register" if name in registers else "macros" if master in MACROS else "cells"
        canvas.shapes(key).insert(drawn(box).to_itype(0.001))

        # the edited cells are framed again above the wiring, which covers most of them
        if key in ("spare", "register"):
            canvas.shapes(("ring", key)).insert(ring(drawn(box).enlarged(-CLUSTER_RING / 2, -CLUSTER_RING / 2),
                                                     CLUSTER_RING).to_itype(0.001))
        elif name.startswith(clusters):
            canvas.shapes("cluster").insert(ring(drawn(box).enlarged(-CLUSTER_RING / 2, -CLUSTER_RING / 2),
                                                 CLUSTER_RING).to_itype(0.001))

    # wiring by layer, and a numbered tag on the longest free wire of each net
    metals, cut_layers = tech[1], tech[2]
    used_layers, used_cuts, tags = set(), set(), []
    for number, (name, ((shapes, cuts), _)) in enumerate(nets.items(), 1):
        pieces = []
        for layer, (x1, y1, x2, y2) in shapes:
            box = db.DBox(x1 * to_um, y1 * to_um, x2 * to_um, y2 * to_um)
            if box.overlaps(window):
                canvas.shapes(("metal", layer)).insert(drawn(box).to_itype(0.001))
                used_layers.add(layer)
                pieces.append(drawn(box))
        for cut, x, y in cuts:
            centre = db.DPoint(x * to_um, y * to_um)
            if window.contains(centre):
                square = drawn(db.DBox(centre, centre)).enlarged(VIA_SIDE / 2, VIA_SIDE / 2)
                canvas.shapes(("via", cut)).insert(square.to_itype(0.001))
                used_cuts.add(cut)
        extent = canvas.extent(str(number), TAG_TEXT).enlarged(0.8, 0.6)
        for piece in sorted(pieces, key=lambda piece: -max(piece.width(), piece.height())):
            if piece.width() > piece.height():
                offset = db.DVector(0, piece.height() / 2 + extent.height() / 2 + 0.5)
            else:
                offset = db.DVector(piece.width() / 2 + extent.width() / 2 + 0.5, 0)
            places = [piece.center() + offset, piece.center() - offset]
            free = [place for place in places if frame.contains(place + extent.p1) and frame.contains(place + extent.p2)
                    and not any(extent.moved(place.x, place.y).overlaps(other) for other in tags)]
            if free:
                plate = extent.moved(free[0].x, free[0].y)
                tags.append(plate)
                canvas.shapes("plates").insert(plate.to_itype(0.001))
                canvas.text("tag text", str(number), free[0], TAG_TEXT, weight=0.12)
                break
        else:
            print(f"eco_metal_picture: net {name} has no tag in the picture")

    # scale bar
    length = max(step for step in (0.5, 1, 2, 5, 10, 20, 50) if step <= window.width() / 4)
    label = f"{length:g} um"
    extent = canvas.extent(label, LEGEND_TEXT)
    left, middle = frame.left + 4, frame.bottom - 3 - LEGEND_TEXT / 2
    canvas.shapes("scale").insert(db.DBox(left, middle - 0.4, left + length * zoom, middle + 0.4).to_itype(0.001))
    canvas.text("legend text", label, db.DPoint(left + length * zoom + 2 + extent.width() / 2, middle), LEGEND_TEXT, weight=0.15)

    # legend: cells, layers, the nets by tag, then the source
    entries = [("cell", CELL_FILL, CELL_FRAME, "cells")]
    if "macros" in canvas.layers:
        entries.append(("macro", MACRO_FILL, None, "macros"))
    entries += [(f"cluster {', '.join(cluster_names)}", CELL_FILL, CLUSTER_FRAME, "cluster"),
                (f"spare cell in use ({', '.join(used)})", SPARE_FILL, None, "spare"),
                (f"new {', '.join(sorted({pin for _, pin in moved}))} input ({', '.join(cell for cell, _ in moved)})",
                 REGISTER_FILL, None, "register")]
    entries += [(layer, LAYER_COLORS[layer], None, ("metal", layer)) for layer in metals if layer in used_layers]
    entries += [(f"{cut} via", LAYER_COLORS[cut], "#111111", ("via", cut)) for cut in cut_layers if cut in used_cuts]
    entries += [(name + (f" ({state})" if state else ""), None, None, ("tag", str(number)))
                for number, (name, (_, state)) in enumerate(nets.items(), 1)]
    entries.append((f"{arguments.final} against {arguments.release}", None, None, None))
    swatch = LEGEND_TEXT
    x, y = frame.left, middle - LEGEND_TEXT * 1.5
    styles = []
    for label, fill, edge, key in entries:
        text = canvas.extent(label, LEGEND_TEXT).width()
        width = text + (swatch + 2.5 if key else 0)
        if key is None or x + width > frame.right:
            x, y = frame.left, y - LEGEND_TEXT * 2
        if key and key[0] == "tag":
            canvas.shapes("plates").insert(db.DBox(x, y - swatch, x + swatch, y).to_itype(0.001))
            canvas.text("tag text", key[1], db.DPoint(x + swatch / 2, y - swatch / 2), TAG_TEXT, weight=0.12)
        elif key:
            canvas.shapes(("legend", key)).insert(db.DBox(x, y - swatch, x + swatch, y).to_itype(0.001))
            styles.append((("legend", key), fill, edge or "#555555"))
        canvas.text("legend text", label, db.DPoint(x + width - text / 2, y - swatch / 2), LEGEND_TEXT, weight=0.15)
        x += width + 7

    # styles, later ones on top
    styles += [("cells", CELL_FILL, CELL_FRAME), ("macros", MACRO_FILL, None), ("spare", SPARE_FILL, "#7a1018"),
               ("register", REGISTER_FILL, "#14325e"), ("cluster", CLUSTER_FRAME, None)]
    styles += [(("metal", layer), LAYER_COLORS[layer], None) for layer in metals if layer in used_layers]
    styles += [(("via", cut), LAYER_COLORS[cut], "#111111") for cut in cut_layers if cut in used_cuts]
    styles += [(("ring", key), color, None) for key, color in (("spare", SPARE_FILL), ("register", REGISTER_FILL))]
    styles += [("plates", "#ffffff", "#222222"), ("tag text", "#111111", None), ("scale", "#111111", None),
               ("legend text", "#222222", None)]
    canvas.shapes("border").insert(ring(frame, 0.4).to_itype(0.001))
    styles.append(("border", "#111111", None))
    view = canvas.view(styles)
    widen(view, canvas, [("metal", layer) for layer in metals], 2)
    picture = canvas.bounds.enlarged(4, 4)
    height = int(arguments.width * picture.height() / picture.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, picture, False)
    add_png_text(arguments.out, [("Title", "flit_dll, metal-only ECO: spare cells and rerouted nets"),
                                 ("Software", "scripts/eco_metal_picture.py"),
                                 ("Description", f"Generated by scripts/eco_metal_picture.py from {arguments.release}, "
                                                 f"{arguments.final} and {arguments.edits}.")])
    print(f"eco_metal_picture: wrote {arguments.out}, {arguments.width} x {height} px")


if __name__ == "__main__":
    main()
