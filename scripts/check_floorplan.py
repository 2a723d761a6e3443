#!/usr/bin/env python3
"""Holds a placed flit_dll layout (DEF) and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef"]
MACROS = ["fakeram7_256x256", "fakeram_256x64", "fakeregfile_64x64"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# the side of the pin edge for each DEF orientation, with the pins on the west edge in R0
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
# the side of the clock pin, at the top of the edge in R0
CLOCK_SIDE = {"N": "north", "FN": "north", "FS": "south", "S": "south"}


def read_settings(path):
    """Tcl 'set name value' lines, with braced lists kept as text."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{(?:[^{}]|\{(?:[^{}]|\{[^{}]*\})*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def tcl_list(text):
    """A flat or nested Tcl list, as Python lists of strings."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(tcl_list(word) if " " in word.strip() or "{" in word else word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                pins.setdefault(macro, {})[pin] = None
            elif words[:1] == ["DIRECTION"] and macro and pin:
                pins[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": []}
    section = None
    statement = ""
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers
        elif stripped.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(stripped.split()[3])
        elif stripped.startswith("ROW "):
            words = stripped.split()
            design.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
            section = stripped.split()[0]
        elif stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("- "):
        return
    name = text.split()[1].replace("\\", "")
    if section == "COMPONENTS":
        words = text.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
        design["components"][name] = {
            "master": words[2],
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+)", text)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        use = re.search(r"\+ USE (\w+)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "NETS":
        body = text.split("+", 1)[0]
        terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        design["nets"][name] = terms
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d)", text):
            design["wires"].append((name, layer))


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, what, detail=""):
        if ok:
            self.passes.append(what)
        else:
            self.failures.append(f"{what}{': ' + detail if detail else ''}")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(def_path, settings_path, findings):
    settings = read_settings(settings_path)
    sizes, macro_pins = read_lef_sizes([KIT / "lef" / name for name in CELL_LEFS] +
                                       [KIT / "lef" / f"{name}.lef" for name in MACROS])
    design = read_def(def_path)
    unit = design.get("units", 1000)
    die = [value / unit for value in design["die"]]
    rows = design.get("rows", [])
    findings.check(bool(rows), "rows", "the layout has no rows")
    if not rows:
        return
    site = 0.054
    core = [min(r[0] for r in rows) / unit, min(r[1] for r in rows) / unit,
            max(r[0] / unit + r[2] * site for r in rows), max(r[1] for r in rows) / unit + 0.27]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    components = design["components"]

    # utilization: standard cells with taps and ties, not fill or decap, plus macros, over the core
    cell_area = macro_area = 0.0
    unknown = []
    for name, comp in components.items():
        master = comp["master"]
        if master not in sizes:
            unknown.append(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master in MACROS:
            macro_area += area
        elif not re.match(r"(FILLER|DECAP)", master):
            cell_area += area
    findings.check(not unknown, "cells known", f"no size for {sorted(set(unknown))[:5]}")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["utilization"])
    findings.check(abs(utilization - target) <= 0.03, "utilization",
                   f"{utilization:.3f} against {target:.2f} (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    aspect = core_width / core_height
    wanted = float(settings["aspect_ratio"])
    findings.check(abs(aspect / wanted - 1) <= 0.05, "aspect", f"{core_width:.1f} x {core_height:.1f} um is {aspect:.2f}:1, against {wanted:.0f}:1")

    # macros: orientation, inside the core, apart, pin edge facing logic
    halo = float(settings["macro_halo"])
    macros = {}
    for name, comp in components.items():
        if comp["master"] not in MACROS:
            continue
        width, height = sizes[comp["master"]]
        x, y = comp["x"] / unit, comp["y"] / unit
        macros[name] = {"box": (x, y, x + width, y + height), "orient": comp["orient"], "master": comp["master"]}
    findings.check(len(macros) == 10, "macro count", f"{len(macros)} macros, not 10")
    for name, macro in sorted(macros.items()):
        box = macro["box"]
        findings.check(macro["orient"] in PIN_SIDE, f"orientation of {name}", f"{macro['orient']} turns the pin edge away from upright")
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        findings.check(inside, f"{name} inside the core", f"{box}")
        side = PIN_SIDE.get(macro["orient"])
        if side is None:
            continue
        edge = box[0] if side == "west" else box[2]
        core_edge = core[0] if side == "west" else core[2]
        findings.check(abs(edge - core_edge) > halo, f"pin edge of {name}", f"faces the {side} die edge")
        for other, other_macro in macros.items():
            if other == name:
                continue
            other_box = other_macro["box"]
            findings.check(not overlap(box, other_box), f"{name} apart from {other}")
            other_side = PIN_SIDE.get(other_macro["orient"])
            vertical = box[1] < other_box[3] and other_box[1] < box[3]
            if side == "east" and vertical and other_box[0] >= box[2] - 1e-6 and other_box[0] - box[2] < 2 * halo + 1:
                findings.check(other_side == "west", f"pin edge of {name}", f"faces the back of {other}")
            if side == "west" and vertical and other_box[2] <= box[0] + 1e-6 and box[0] - other_box[2] < 2 * halo + 1:
                findings.check(other_side == "east", f"pin edge of {name}", f"faces the back of {other}")
        if "u_replay_store" in name:
            findings.check(CLOCK_SIDE[macro["orient"]] == "south", f"clock pin of {name}", "not turned toward the TX band")

    # keep-outs around the macros
    blocked = [tuple(m["box"][i] + (halo if i > 1 else -halo) for i in range(4)) for m in macros.values()]
    intruders = []
    for name, comp in components.items():
        master = comp["master"]
        if master in MACROS or master not in sizes or comp["x"] is None:
            continue
        x, y = comp["x"] / unit, comp["y"] / unit
        box = (x + 1e-3, y + 1e-3, x + sizes[master][0] - 1e-3, y + sizes[master][1] - 1e-3)
        if any(overlap(box, keepout) for keepout in blocked):
            intruders.append(name)
    findings.check(not intruders, "macro keep-outs", f"{len(intruders)} cells inside, such as {intruders[:3]}")

    # pin sides
    pins = design["pins"]
    def edge_of(pin):
        x, y = pin["x"] / unit, pin["y"] / unit
        distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        return min(distances, key=distances.get), x, y
    groups = tcl_list(settings["pin_groups"])
    for group, spec in zip(groups[0::2], groups[1::2]):
        edge, start, end, patterns = spec[0], float(spec[1]), float(spec[2]), spec[3]
        patterns = patterns if isinstance(patterns, list) else [patterns]
        extent = die[2] - die[0] if edge in ("top", "bottom") else die[3] - die[1]
        members = [p for p in pins if any(fnmatch.fnmatchcase(p, pattern) for pattern in patterns)]
        findings.check(bool(members), f"pins of {group}", "no pin matches")
        wrong = []
        for name in members:
            side, x, y = edge_of(pins[name])
            along = x if edge in ("top", "bottom") else y
            if side != edge or not (start * extent - 1 <= along <= end * extent + 1):
                wrong.append(name)
        findings.check(not wrong, f"pins of {group}", f"{len(wrong)} off the {edge} edge span, such as {wrong[:3]}")
    clocks = tcl_list(settings["clock_pins"])
    for name, spec in zip(clocks[0::2], clocks[1::2]):
        side, _, _ = edge_of(pins[name]) if name in pins else (None, 0, 0)
        findings.check(side == spec[0], f"pin {name}", f"on the {side} edge, not the {spec[0]}")

    # routing layers
    low, high = settings["signal_layers"].split("-")
    findings.check(LAYERS.index(high) <= LAYERS.index("M7"), "signal layers", f"{settings['signal_layers']} reaches above M7")
    high_pins = [p for p, pin in pins.items() if pin["use"] == "SIGNAL" or pin["use"] == "CLOCK"
                 if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index("M7")]
    findings.check(not high_pins, "signal pins on M1 to M7", f"{high_pins[:3]}")
    high_wires = sorted({net for net, layer in design["wires"] if LAYERS.index(layer) > LAYERS.index("M7")})
    findings.check(not high_wires, "signal wires on M1 to M7", f"{high_wires[:3]}")
    return design


SPARE = re.compile(r"^(spare_\d+)_")


def check_spares(design, settings, findings, used_wanted, plan_path):
    """Spare clusters: every kind in each, inputs tied, outputs open, and a cluster of each kind near every cell."""
    sizes, pins = read_lef_sizes([KIT / "lef" / name for name in CELL_LEFS])
    components = design["components"]
    unit = design.get("units", 1000)
    wanted = tcl_list(settings["spare_cluster"])
    wanted = dict(zip(wanted[0::2], (int(count) for count in wanted[1::2])))
    for tie in tcl_list(settings["spare_ties"]):
        wanted[tie] = 1
    ties = set(tcl_list(settings["spare_ties"]))
    reach = float(settings["spare_reach"])

    net_of, drivers, loads = {}, {}, {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            direction = pins.get(components.get(inst, {}).get("master"), {}).get(pin)
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append(inst)
            elif inst == "PIN" or direction == "INPUT":
                loads.setdefault(net, []).append((inst, pin))

    clusters = {}
    for name, comp in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), []).append(name)
    findings.check(bool(clusters), "spare clusters", "the layout has none")

    # every cluster that the spare stage placed, near its site
    if plan_path:
        planned = {}
        for line in Path(plan_path).read_text().splitlines():
            words = line.split()
            if len(words) < 4 or not re.match(r"spare_\d+$", words[0]):
                findings.check(False, "spare plan", f"cannot read '{line}'")
                continue
            planned[words[0]] = (float(words[1]), float(words[2]))
        findings.check(bool(planned), "spare plan", f"{plan_path} lists no cluster")
        for cluster, (x, y) in sorted(planned.items()):
            members = clusters.get(cluster, [])
            findings.check(bool(members), f"{cluster} in the layout", "missing")
            if members:
                centre_x = sum(components[name]["x"] for name in members) / len(members) / unit
                centre_y = sum(components[name]["y"] for name in members) / len(members) / unit
                far = abs(centre_x - x) + abs(centre_y - y)
                findings.check(far <= 10.0, f"{cluster} at its site", f"{far:.1f} um from ({x:.1f}, {y:.1f})")
        findings.check(set(clusters) <= set(planned), "spare clusters planned", f"{sorted(set(clusters) - set(planned))[:3]}")
        total = {kind: count * len(planned) for kind, count in wanted.items()}
        counted = {}
        for members in clusters.values():
            for name in members:
                counted[components[name]["master"]] = counted.get(components[name]["master"], 0) + 1
        findings.check(counted == total, "spare count by kind", f"{counted} against {total}")

    # kinds and ties
    used, free = [], {}
    for cluster, members in sorted(clusters.items()):
        kinds = {}
        for name in members:
            kinds[components[name]["master"]] = kinds.get(components[name]["master"], 0) + 1
        short = {kind: wanted[kind] - kinds.get(kind, 0) for kind in wanted if kinds.get(kind, 0) < wanted[kind]}
        findings.check(not short, f"kinds of {cluster}", f"missing {short}")
        for name in members:
            master = components[name]["master"]
            if master in ties:
                continue
            outputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "OUTPUT"]
            inputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "INPUT"]
            loaded = [pin for pin in outputs if loads.get(net_of.get((name, pin)))]
            if loaded:
                used.append(name)
                continue
            untied = [pin for pin in inputs
                      if not any(components.get(driver, {}).get("master") in ties for driver in drivers.get(net_of.get((name, pin)), []))]
            findings.check(not untied, f"inputs of {name} tied", f"{untied} not on a tie cell")
            if not untied:
                free.setdefault(master, []).append(name)
    findings.check(len(used) == used_wanted, "spares in use", f"{len(used)} ({used[:6]}), expected {used_wanted}")

    counts = {kind: len(names) for kind, names in free.items()}
    print("spares free by kind: " + ", ".join(f"{kind.split('_')[0]} {counts.get(kind, 0)}" for kind in wanted if kind not in ties))

    # reach: the farthest standard cell, and the farthest control register, from the nearest free
    # spare of each kind, centre to centre
    def centre(name):
        comp = components[name]
        width, height = sizes[comp["master"]]
        return comp["x"] / unit + width / 2, comp["y"] / unit + height / 2

    control_units = tcl_list(settings["spare_control_units"])
    control_exclude = tcl_list(settings["spare_control_exclude"])
    cells, registers = [], []
    for name, comp in components.items():
        master = comp["master"]
        if SPARE.match(name) or master not in sizes or comp["x"] is None or re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        cells.append((*centre(name), name))
        if (re.match(r"(SDFH|DFF)", master) and any(name.startswith(u + ".") for u in control_units)
                and not any(name.startswith(u + ".") for u in control_exclude)):
            registers.append((*centre(name), name))
    findings.check(bool(registers), "control registers", "none found")
    farthest = {}
    for title, members, bound in (("reach", cells, reach), ("control reach", registers, float(settings["spare_control_reach"]))):
        for kind in wanted:
            if kind in ties:
                continue
            sites = sorted({centre(name) for name in free.get(kind, [])})
            if not sites:
                findings.check(False, f"{title} of {kind}", "no free spare of this kind")
                continue
            key = (title, tuple(sites))
            if key not in farthest:
                worst, worst_cell = 0.0, None
                for x, y, name in members:
                    nearest = min(abs(x - sx) + abs(y - sy) for sx, sy in sites)
                    if nearest > worst:
                        worst, worst_cell = nearest, name
                farthest[key] = (worst, worst_cell)
            worst, worst_cell = farthest[key]
            findings.check(worst <= bound, f"{title} of {kind}", f"{worst:.1f} um from {worst_cell} to the nearest one, bound {bound:g} um")
            print(f"spare {title} {kind.split('_')[0]}: {worst:.1f} um (at {worst_cell})")


def check_chains(design, chains_wanted, findings):
    """Follows each chain from scan_in[i] to scan_out[i] through SI pins, buffers and inverters."""
    nets = design["nets"]
    components = design["components"]
    loads, drivers, clock_of, gate_of = {}, {}, {}, {}
    outputs = {"QN", "Y", "QN", "Q"}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in outputs:
                drivers[(inst, pin)] = net
            if pin == "GCLK":
                gate_of[net] = inst
            loads.setdefault(net, []).append((inst, pin))
            if pin == "CLK":
                clock_of[inst] = net
    domain_net = {}
    for occ, domain in (("u_occ_core", "core"), ("u_occ_pclk", "pclk")):
        net = drivers.get((f"{occ}.u_mode_mux.u_cell", "Y"))
        findings.check(net is not None, f"clock root of {domain}")
        domain_net[net] = domain
    pin_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                pin_nets[pin] = net
    counted = 0
    for chain in range(chains_wanted):
        net = pin_nets.get(f"scan_in[{chain}]")
        findings.check(net is not None, f"chain {chain}", "scan_in is unconnected")
        flops, seen = [], set()
        while net is not None and net not in seen:
            seen.add(net)
            if ("PIN", f"scan_out[{chain}]") in nets.get(net, []):
                break
            # the next SI or scan_out, through buffers and inverters that repair put in
            step, frontier, depth = None, [net], 0
            while frontier and step is None and depth < 6:
                following = []
                for current in frontier:
                    if current != net and ("PIN", f"scan_out[{chain}]") in nets.get(current, []):
                        step = ("out", current)
                        break
                    for inst, pin in loads.get(current, []):
                        master = components.get(inst, {}).get("master", "")
                        if pin == "SI" and master.startswith("SDFH"):
                            step = ("flop", inst)
                            break
                        if pin == "A" and re.match(r"(BUF|INV|HB)", master) and (inst, "Y") in drivers:
                            following.append(drivers[(inst, "Y")])
                    if step:
                        break
                frontier, depth = following, depth + 1
            if step is None:
                net = None
            elif step[0] == "out":
                net = step[1]
            else:
                flops.append(step[1])
                net = drivers.get((step[1], "QN"))
        ends = net is not None and ("PIN", f"scan_out[{chain}]") in nets.get(net, [])
        findings.check(ends and flops, f"chain {chain}", f"does not reach scan_out[{chain}] ({len(flops)} flops)")
        domains = set()
        for flop in flops:
            # a bank behind a clock gate takes the domain of the gate's clock
            clock, hops = clock_of.get(flop), 0
            while clock in gate_of and hops < 4:
                clock, hops = clock_of.get(gate_of[clock]), hops + 1
            domains.add(domain_net.get(clock))
        findings.check(len(domains) == 1 and None not in domains, f"chain {chain} in one domain", f"{domains}")
        if flops:
            findings.check(".stage1" not in flops[-1], f"chain {chain} end", f"ends on the synchronizer stage {flops[-1]}")
        counted += len(flops)
    scan_flops = [name for name, comp in components.items() if comp["master"].startswith("SDFH")]
    findings.check(counted == len(scan_flops), "every scan flop in a chain", f"{counted} of {len(scan_flops)}")


def run(def_path, settings_path, verbose, spares_used=0, spares_plan=None):
    findings = Findings()
    design = check(def_path, settings_path, findings)
    if design is not None:
        settings = read_settings(settings_path)
        check_chains(design, int(settings["scan_chains"]), findings)
        check_spares(design, settings, findings, spares_used, spares_plan)
    for line in findings.failures:
        print(f"FAIL {line}")
    if verbose:
        for line in findings.passes:
            print(f"ok   {line}")
    print(f"{len(findings.passes)} passed, {len(findings.failures)} failed")
    return findings


def selftest(folder):
    """Each case holds layout.def and expected.txt, the failures it must show, and may hold its own settings.tcl."""
    bad = 0
    for case in sorted(Path(folder).iterdir()):
        if not case.is_dir():
            continue
        settings = case / "settings.tcl" if (case / "settings.tcl").exists() else Path("flow/settings.tcl")
        findings = run(case / "layout.def", settings, False)
        expected = [line.strip() for line in (case / "expected.txt").read_text().splitlines() if line.strip()]
        missing = [text for text in expected if not any(text in failure for failure in findings.failures)]
        if missing or not findings.failures:
            print(f"case {case.name}: the check missed {missing or 'everything'}")
            bad += 1
        else:
            print(f"case {case.name}: failed as expected")
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--chains", help="the stitch stage's listing, for reference only")
    parser.add_argument("--selftest", help="a folder of bad layouts that must fail")
    parser.add_argument("--spares", help="the spare stage's list of clusters and their sites")
    parser.add_argument("--spares-used", type=int, default=0, help="spare cells that a metal fix has put in use")
    parser.add_argument("-v", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(1 if selftest(args.selftest) else 0)
    if not args.def_path or not Path(args.def_path).exists():
        print(f"FAIL no layout at {args.def_path}")
        sys.exit(1)
    findings = run(args.def_path, args.settings, args.v, args.spares_used, args.spares)
    sys.exit(1 if findings.failures else 0)


if __name__ == "__main__":
    main()
