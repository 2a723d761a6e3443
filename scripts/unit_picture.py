#!/usr/bin/env python3
"""Picture of a placed flit_dll layout, with the cells coloured by unit and the macros and units labelled."""

import argparse
import os
import re
import struct
import zlib
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]
MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeregfile_64x64"]

# units, deeper prefix first
UNITS = [
    ("fault_inject", "u_tx_line.u_fault_inject", "#f4a6c0"),
    ("tx_line", "u_tx_line", "#f28e2b"),
    ("rx_trace", "u_rx_line.u_trace", "#9ecae9"),
    ("rx_line", "u_rx_line", "#3c9c97"),
    ("replay_seq", "u_replay_seq", "#d62f3a"),
    ("replay_store", "u_replay_store", "#e8c22a"),
    ("tx_fifo", "u_tx_fifo", "#8c5a3c"),
    ("cfg_bridge", "u_cfg_bridge", "#9467bd"),
    ("line_regs", "u_line_regs", "#7b8c2a"),
    ("script_engine", "u_script_engine", "#5aae4e"),
    ("cfg_decoder", "u_cfg_decoder", "#2f63a8"),
]
OTHER = ("clocks, resets, buffers", "#c4c4c4")
MACRO_FILL = "#262633"

MACRO_ROLES = [
    (r"u_replay_store\.u_bank(\d)\.", "replay bank {}"),
    (r"u_tx_fifo\.u_bank(\d)\.", "FIFO {}"),
    (r"u_script_engine\.u_template_store\.", "template store"),
    (r"u_script_engine\.u_command_list\.", "command list"),
]

PIN_GROUPS = [
    ("host stream", r"host_"),
    ("trace", r"trace_"),
    ("PIPE TX", r"pipe_tx_"),
    ("PIPE RX", r"pipe_rx_|pipe_phy_ready"),
    ("scan, test, reset", r"scan_|test_mode|\w+_rst_n"),
]

# connections left out of the vote
IGNORED_PINS = {"SI", "SE", "CLK", "clk", "rclk", "wclk"}
FANOUT_LIMIT = 24

# text heights in um
UNIT_TEXT = 7.5
MACRO_TEXT = 7.0
LEGEND_TEXT = 6.5
PIN_TEXT = 6.0
FONT = 2
SHARE_TO_LABEL = 0.4
SMALLEST_LABELLED = 0.03


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and macro not in classes:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": []}
    section = None
    statement = []
    options = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    design["die"] = [int(n) for n in re.findall(r"-?\d+", stripped)]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped == f"END {section}":
                section = None
                continue

            # of a net only the connections count, which come before its first option
            if section == "NETS" and not options and "+" in stripped:
                statement.append(stripped.split("+", 1)[0])
                options = True
            elif not options:
                statement.append(stripped)
            if stripped.endswith(";"):
                parse_statement(design, section, " ".join(statement))
                statement = []
                options = False
    if "die" not in design or "rows" not in design or not design["components"]:
        raise SystemExit(f"unit_picture: {path} has no DIEAREA, ROW or COMPONENTS")
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    words = text.split()
    name = words[1].replace("\\", "")
    if section == "COMPONENTS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not place:
            raise SystemExit(f"unit_picture: {name} is not placed")
        design["components"][name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
    elif section == "PINS":
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        if place and "+ SPECIAL" not in text:
            design["pins"][name] = (int(place.group(2)), int(place.group(3)))
    elif section == "NETS":
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
        design["nets"].append([(inst.replace("\\", ""), pin) for inst, pin in terms if inst != "PIN"])


def unit_of(name):
    for index, (_, prefix, _) in enumerate(UNITS):
        if name.startswith(prefix + "."):
            return index
    return None


def macro_role(name):
    for pattern, role in MACRO_ROLES:
        match = re.match(pattern, name)
        if match:
            return role.format(*match.groups())
    raise SystemExit(f"unit_picture: no role for macro {name}")


def attribute(design, unnamed):
    """Units of the cells that synthesis and the flow numbered, from the named cells they connect to."""
    labels = {name: unit_of(name) for name in design["components"] if unit_of(name) is not None}

    # nets that vote
    nets = []
    for terms in design["nets"]:
        members = sorted({inst for inst, pin in terms if pin not in IGNORED_PINS and inst in design["components"]})
        if 1 < len(members) <= FANOUT_LIMIT:
            nets.append(members)

    # majority vote by wave
    waves = 0
    while True:
        votes = {}
        for members in nets:
            known = Counter(labels[m] for m in members if m in labels)
            if not known:
                continue
            for member in members:
                if member not in labels and member in unnamed:
                    votes.setdefault(member, Counter()).update(known)
        if not votes:
            return labels, waves
        for member, count in votes.items():
            labels[member] = min(count, key=lambda unit: (-count[unit], unit))
        waves += 1


def footprint(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def draw_text(shapes, string, centre, height, turned, weight):
    # the view strokes text one pixel wide, so each label is drawn nine times a little apart
    for dx in (-weight, 0, weight):
        for dy in (-weight, 0, weight):
            text = db.DText(string, db.DTrans(1 if turned else 0, False, centre.x + dx, centre.y + dy))
            text.size = height
            text.font = FONT
            text.halign = db.Text.HAlignCenter
            text.valign = db.Text.VAlignCenter
            shapes.insert(text)


class Canvas:
    """A layout of plain shapes by drawing layer, rendered by a layout view."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("flit_dll")
        self.layers = {}
        self.extents = {}
        self.bounds = db.DBox()

    def shapes(self, key):
        if key not in self.layers:
            self.layers[key] = self.layout.layer(len(self.layers) + 1, 0)
        return self.top.shapes(self.layers[key])

    def view(self, styles):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("apply-text-trans", "true"), ("text-lazy-rendering", "false")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        for key, fill, frame in styles:
            if key not in self.layers:
                continue
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.layers[key]).layer}/0@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int((frame or fill)[1:], 16)
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        return view

    def text(self, key, string, centre, height, turned=False, weight=0.17):
        extent = self.extent(string, height)
        if turned:
            extent = extent.transformed(db.DTrans(1, False, 0, 0))
        self.bounds += extent.moved(centre.x, centre.y)
        draw_text(self.shapes(key), string, centre, height, turned, weight)

    def extent(self, string, height):
        """The box that a centred label covers, in um about its centre, measured on a drawing of it alone."""
        if (string, height) in self.extents:
            return self.extents[(string, height)]
        sample = Canvas()
        draw_text(sample.shapes("text"), string, db.DPoint(0, 0), height, False, 0.17)
        width = len(string) * height * 1.2 + 4
        window = db.DBox(-width / 2, -height * 1.5, width / 2, height * 1.5)
        pixels_per_um = 8
        columns, rows = int(window.width() * pixels_per_um), int(window.height() * pixels_per_um)
        view = sample.view([("text", "#000000", None)])
        buffer = view.get_pixels_with_options(columns, rows, 0, 1, 0, window)
        image = numpy.frombuffer(buffer.to_bytes(), dtype=numpy.uint32, offset=8).reshape(rows, columns) & 0xFFFFFF
        ys, xs = numpy.nonzero(image != 0xFFFFFF)
        if not len(xs):
            raise SystemExit(f"unit_picture: the label '{string}' drew nothing")
        box = db.DBox(window.left + xs.min() / pixels_per_um, window.top - (ys.max() + 1) / pixels_per_um,
                      window.left + (xs.max() + 1) / pixels_per_um, window.top - ys.min() / pixels_per_um)
        self.extents[(string, height)] = box
        return box


def fit_macro_label(canvas, role, box):
    """The role in one or two lines, upright or turned, at the largest height up to MACRO_TEXT that fits the box."""
    words = role.split()
    layouts = [[role]] + [[" ".join(words[:split]), " ".join(words[split:])] for split in range(1, len(words))]
    best = None
    for lines in layouts:
        # digits are measured as 0, so that every bank of a kind is set alike
        widest = max(canvas.extent(re.sub(r"\d", "0", line), MACRO_TEXT).width() for line in lines) / MACRO_TEXT
        depth = (len(lines) - 1) * 1.5 + 1.3
        for turned in (False, True):
            across, along = (box.height(), box.width()) if turned else (box.width(), box.height())
            height = min(MACRO_TEXT, 0.75 * across / widest, 0.85 * along / depth)
            if best is None or height > best[0] * (1.15 if len(lines) > len(best[1]) else 1.0):
                best = (height, lines, turned)
    height, lines, turned = best
    for row, line in enumerate(lines):
        offset = (len(lines) - 1) / 2 - row
        shift = db.DVector(-offset * height * 1.5, 0) if turned else db.DVector(0, offset * height * 1.5)
        centre = box.center() + shift
        canvas.text("macro text", line, centre, height, turned)


def label_units(canvas, drawn, sizes, core, macro_boxes, counts):
    """Each unit's name where its own cells are densest, clear of the macros and of other labels."""
    grid = 1.0
    columns, rows = int(core.width() / grid) + 1, int(core.height() / grid) + 1
    density = numpy.zeros((rows, columns))
    own = numpy.zeros((len(UNITS), rows, columns))
    for index, cells in drawn.items():
        for master, x, y, _ in cells:
            column = min(columns - 1, max(0, int((x - core.left) / grid)))
            row = min(rows - 1, max(0, int((y - core.bottom) / grid)))
            area = sizes[master][0] * sizes[master][1]
            density[row, column] += area
            if index is not None:
                own[index, row, column] += area
    blocked = numpy.zeros((rows, columns))

    def block(box, margin):
        low = (max(0, int((box.bottom - margin - core.bottom) / grid)), max(0, int((box.left - margin - core.left) / grid)))
        high = (int((box.top + margin - core.bottom) / grid) + 1, int((box.right + margin - core.left) / grid) + 1)
        blocked[low[0]:high[0], low[1]:high[1]] = 1

    def box_sums(values, height, width):
        summed = numpy.zeros((rows + 1, columns + 1))
        summed[1:, 1:] = values.cumsum(0).cumsum(1)
        return summed[height:, width:] - summed[:-height, width:] - summed[height:, :-width] + summed[:-height, :-width]

    for box in macro_boxes:
        block(box, 0.5)
    labelled = []
    for index in sorted(range(len(UNITS)), key=lambda index: -counts.get(index, 0)):
        name = UNITS[index][0]
        if counts.get(index, 0) < SMALLEST_LABELLED * sum(counts.values()):
            print(f"unit_picture: {name} only in the legend, {counts.get(index, 0)} cells")
            continue

        # a unit whose cells lie between macros gets a smaller label before it is left to the legend
        for height in (UNIT_TEXT, UNIT_TEXT * 0.85, UNIT_TEXT * 0.75):
            extent = canvas.extent(name, height).enlarged(1.2, 0.9)
            width, depth = int(extent.width() / grid) + 1, int(extent.height() / grid) + 1
            mine = box_sums(own[index], depth, width)
            total = box_sums(density, depth, width)
            mine[box_sums(blocked, depth, width) > 0] = -1
            row, column = numpy.unravel_index(numpy.argmax(mine), mine.shape)
            share = mine[row, column] / total[row, column] if total[row, column] else 0
            if mine[row, column] > 0 and share >= SHARE_TO_LABEL:
                break
        else:
            print(f"unit_picture: {name} only in the legend, {max(share, 0):.0%} of the cells under the best free place")
            continue
        centre = db.DPoint(core.left + (column + width / 2) * grid, core.bottom + (row + depth / 2) * grid)
        plate = extent.moved(centre.x, centre.y)
        canvas.shapes("plates").insert(plate.to_itype(0.001))
        canvas.text("unit text", name, centre, height)
        block(plate, 1.0)
        labelled.append(name)
        print(f"unit_picture: {name} at {centre.x:.0f}, {centre.y:.0f} um in {height:.1f} um letters, "
              f"{share:.0%} of the cells under its label")
    return labelled


def add_png_text(path, entries):
    data = Path(path).read_bytes()
    end = data.rindex(b"IEND") - 4
    chunks = b""
    for key, value in entries:
        body = b"tEXt" + key.encode("latin-1") + b"\0" + value.encode("latin-1")
        chunks += struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    Path(path).write_bytes(data[:end] + chunks + data[end:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    arguments = parser.parse_args()

    sizes, classes = read_lef([KIT / "lef" / name for name in CELL_LEFS] + [KIT / "lef" / f"{name}.lef" for name in MACROS])
    design = read_def(arguments.def_path)
    to_um = 1 / design.get("units", 1000)
    components = design["components"]
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        raise SystemExit(f"unit_picture: no LEF size for {unknown[:5]}")

    # cells by kind
    physical = {name for name, (master, *_) in components.items()
                if classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP"))}
    macros = sorted(name for name, (master, *_) in components.items() if master in MACROS)
    numbered = {name for name in components if re.fullmatch(r"_\d+_", name)}
    unnamed = {name for name in components if not name.startswith("u_")} - physical - set(macros)
    labels, waves = attribute(design, unnamed)
    unreached = len(numbered - labels.keys())
    print(f"unit_picture: {len(components)} components, {len(physical)} physical only, {len(macros)} macros, "
          f"{len(numbered)} numbered by synthesis and attributed in {waves} waves, {unreached} of them to no unit")
    if len(macros) != 10:
        raise SystemExit(f"unit_picture: {len(macros)} macros, not 10")

    drawn = {}
    for name, (master, x, y, orient) in components.items():
        if name in physical or name in macros:
            continue
        index = labels.get(name) if name.startswith("u_") or name in numbered else None
        drawn.setdefault(index, []).append((master, x * to_um, y * to_um, orient))
    counts = {index: len(cells) for index, cells in drawn.items()}
    print("unit_picture: cells by colour: " + ", ".join(
        f"{UNITS[index][0] if index is not None else 'other'} {count}" for index, count in sorted(counts.items(), key=lambda item: -item[1])))

    die = db.DBox(*(value * to_um for value in design["die"]))
    rows = design["rows"]
    core = db.DBox(min(r[0] for r in rows) * to_um, min(r[1] for r in rows) * to_um,
                   max(r[0] * to_um + r[2] * r[3] * to_um for r in rows), max(r[1] for r in rows) * to_um + 0.27)
    canvas = Canvas()

    # cells by unit
    for index, cells in drawn.items():
        target = canvas.shapes(("cells", index))
        for master, x, y, orient in cells:
            target.insert(footprint(sizes, master, x, y, orient).to_itype(0.001))

    # macros
    macro_boxes = []
    for name in macros:
        master, x, y, orient = components[name]
        box = footprint(sizes, master, x * to_um, y * to_um, orient)
        macro_boxes.append(box)
        canvas.shapes("macros").insert(box.to_itype(0.001))
        fit_macro_label(canvas, macro_role(name), box)

    # outline and pins
    for key, box, width in (("die", die, 0.5), ("core", core, 0.2)):
        corners = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
        canvas.shapes(key).insert(db.DPath(corners, width).polygon().to_itype(0.001))
    spans = {}
    for pin, (x, y) in design["pins"].items():
        x, y = x * to_um, y * to_um
        across = min(abs(y - die.top), abs(y - die.bottom)) < min(abs(x - die.left), abs(x - die.right))
        tick = db.DBox(x - 0.3, y - 1.2, x + 0.3, y + 1.2) if across else db.DBox(x - 1.2, y - 0.3, x + 1.2, y + 0.3)
        canvas.shapes("pins").insert(tick.to_itype(0.001))
        group = next((label for label, pattern in PIN_GROUPS if re.match(pattern, pin)), None)
        if group:
            spans.setdefault(group, []).append((x, y))
    for group, points in spans.items():
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        extent = canvas.extent(group, PIN_TEXT)
        if y > die.top - 1:
            centre, turned = db.DPoint(x, die.top + 2 - extent.bottom), False
        elif y < die.bottom + 1:
            centre, turned = db.DPoint(x, die.bottom - 2 - extent.top), False
        else:
            centre, turned = db.DPoint(die.left - 2 - extent.top, y), True
        canvas.text("pin text", group, centre, PIN_TEXT, turned, 0.15)

    # scale bar
    label = canvas.extent("50 um", PIN_TEXT)
    centre = db.DPoint(die.left + 56 + label.width() / 2, die.bottom - 2 - label.top)
    middle = centre.y + label.center().y
    canvas.shapes("scale").insert(db.DBox(die.left + 4, middle - 0.4, die.left + 54, middle + 0.4).to_itype(0.001))
    canvas.text("pin text", "50 um", centre, PIN_TEXT, weight=0.15)

    # unit labels
    labelled = label_units(canvas, drawn, sizes, core, macro_boxes, counts)

    # legend
    entries = [(name, color, ("cells", index)) for index, (name, _, color) in enumerate(UNITS)] + [(OTHER[0], OTHER[1], ("cells", None))]
    swatch = LEGEND_TEXT
    x, y = die.left, canvas.bounds.bottom - 3
    styles_legend = []
    for name, color, key in entries:
        width = canvas.extent(name, LEGEND_TEXT).width()
        if x + swatch + 1.5 + width > die.right:
            x, y = die.left, y - LEGEND_TEXT * 2
        canvas.shapes(("legend", key)).insert(db.DBox(x, y - swatch, x + swatch, y).to_itype(0.001))
        centre = db.DPoint(x + swatch + 1.5 + width / 2, y - swatch / 2)
        canvas.text("legend text", name, centre, LEGEND_TEXT, weight=0.15)
        styles_legend.append((("legend", key), color, "#555555"))
        x += swatch + 1.5 + width + 7

    # styles, later ones on top
    styles = [(("cells", None), OTHER[1], None)]
    styles += [(("cells", index), color, None) for index, (_, _, color) in enumerate(UNITS)]
    styles += [("core", "#8a8a8a", None), ("die", "#111111", None), ("pins", "#111111", None),
               ("macros", MACRO_FILL, "#000000"), ("macro text", "#ffffff", None),
               ("plates", "#ffffff", "#444444"), ("unit text", "#111111", None), ("pin text", "#222222", None),
               ("scale", "#111111", None), ("legend text", "#222222", None)]
    view = canvas.view(styles + styles_legend)
    frame = (canvas.top.dbbox() + canvas.bounds).enlarged(4, 4)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, frame, False)
    add_png_text(arguments.out, [("Title", "flit_dll, placed cells by unit"),
                                 ("Software", "scripts/unit_picture.py"),
                                 ("Description", f"Generated by scripts/unit_picture.py from {arguments.def_path}.")])
    print(f"unit_picture: wrote {arguments.out}, {arguments.width} x {height} px, units labelled: {', '.join(labelled)}")


if __name__ == "__main__":
    main()
