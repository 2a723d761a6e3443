#!/usr/bin/env python3
"""Works out a metal-only fix of the routed flit_dll on its spare cells.

The equivalence check of the patched synthesis (golden) against the routed netlist (candidate)
names the register inputs that differ and gives a witness for each. For each such input the fix
takes the form D_new = f(D_old, h), where D_old is the routed net at the input, h is a routed net
of the same unit, and f is one of a few two-input functions that the spare kinds build. The
candidates are found by simulation on random patterns and on patterns that hold the witness's
leaves; the equivalence check of the patched layout then proves the choice."""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
from eco_patch import (COMBINATIONAL_LIBERTY, KIT, LEFS, MASK, TIES, WIDTH, Netlist, Simulation, fail,  # noqa: E402
                       function_class, read_functions, read_lefs, register_name, to_python)

SPARE = re.compile(r"^(spare_\d+)_")

# forms of the fix, cheapest first: the spare kinds that build each, and how they are wired
# (a is D_old, h the chosen net, n0 an inner net, y the new register input)
FORMS = [
    ("xor", ["XOR2"], [("XOR2", {"A": "a", "B": "h"}, "y")]),
    ("xnor", ["XOR2", "INV"], [("XOR2", {"A": "a", "B": "h"}, "n0"), ("INV", {"A": "n0"}, "y")]),
    ("and_not", ["INV", "NOR2"], [("INV", {"A": "a"}, "n0"), ("NOR2", {"A": "n0", "B": "h"}, "y")]),
    ("or_not", ["INV", "NAND2"], [("INV", {"A": "a"}, "n0"), ("NAND2", {"A": "n0", "B": "h"}, "y")]),
    ("and", ["NAND2", "INV"], [("NAND2", {"A": "a", "B": "h"}, "n0"), ("INV", {"A": "n0"}, "y")]),
    ("or", ["NOR2", "INV"], [("NOR2", {"A": "a", "B": "h"}, "n0"), ("INV", {"A": "n0"}, "y")]),
]


def form_holds(form, old, new, h):
    """Whether new equals form(old, h) on every pattern."""
    if form == "xor":
        return h == old ^ new
    if form == "xnor":
        return h == (old ^ new) ^ MASK
    if form == "and_not":
        return new & ~old & MASK == 0 and (h & old) == (old & ~new & MASK)
    if form == "or_not":
        return old & ~new & MASK == 0 and (~h & ~old & MASK) == (new & ~old & MASK)
    if form == "and":
        return new & ~old & MASK == 0 and (h & old) == (new & old)
    if form == "or":
        return old & ~new & MASK == 0 and (h & ~old & MASK) == (new & ~old & MASK)
    raise ValueError(form)


class CareSimulation(Simulation):
    """Patterns near a witness: its leaves keep their values but for one flip in 256 (none in the
    first 64 patterns), and other leaves are random."""

    def __init__(self, netlist, functions, fixed, seed):
        super().__init__(netlist, functions)
        self.fixed = fixed
        self.seed = seed

    def leaf_values(self, key):
        generator = random.Random(f"{self.seed}:{key}")
        if key in self.fixed:
            flips = MASK
            for _ in range(8):
                flips &= generator.getrandbits(WIDTH)
            flips &= MASK ^ ((1 << 64) - 1)
            return ((MASK if self.fixed[key] else 0) ^ flips, 0)
        return (generator.getrandbits(WIDTH), 0)


def function_texts():
    """Boolean function of every output pin of the combinational cells, as Verilog expressions."""
    texts = {}
    for path in [path for pattern in COMBINATIONAL_LIBERTY for path in sorted((KIT / "lib/NLDM").glob(pattern))]:
        cell = pin = None
        with gzip.open(path, "rt") as source:
            for line in source:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*(\w+)\s*\)", words)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"pin\s*\(\s*(\w+)\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'function\s*:\s*"([^"]*)"', words)
                if match and cell and pin:
                    texts[(cell, pin)] = to_python(match.group(1)).replace("MASK ^ ", "~").replace("MASK", "1'b1")
    if not texts:
        fail("no Liberty of the combinational cells")
    return texts


def leaf_key(netlist, net):
    """The simulation's key of a leaf net, a constant, or None for a net that a gate drives."""
    if net is None or net == "1'b0":
        return 0
    if net == "1'b1":
        return 1
    driver = netlist.driver.get(net)
    if driver is None:
        return 0
    cell, pin = driver
    if cell == "PORT":
        return ("port", pin)
    kind = netlist.kind(cell)
    if kind == "sequential":
        return ("register", register_name(cell), pin)
    if kind == "block":
        return ("block", cell, pin)
    if kind == "tie":
        return TIES[function_class(netlist.master(cell))]
    return None


def cone_assigns(netlist, net, prefix, texts, leaves):
    """Verilog assigns of a net's combinational cone, leaves named in the shared map."""
    lines, names, stack = [], {}, [net]
    while stack:
        current = stack[-1]
        if current in names:
            stack.pop()
            continue
        key = leaf_key(netlist, current)
        if key is not None:
            if key in (0, 1):
                names[current] = f"1'b{key}"
            else:
                names[current] = leaves.setdefault(key, f"leaf_{len(leaves)}")
            stack.pop()
            continue
        cell, pin = netlist.driver[current]
        waiting = [other for _, other in netlist.inputs(cell) if other not in names]
        if waiting:
            stack += waiting
            continue
        text = texts.get((netlist.master(cell), pin))
        if text is None:
            fail(f"no Liberty function for {netlist.master(cell)}/{pin}")
        values = {name: names.get(other, "1'b0") for name, other in netlist.pins[cell].items()}
        for name in netlist.input_pins(cell):
            values.setdefault(name, "1'b0")
        expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: values.get(match.group(0), match.group(0)), text)
        names[current] = f"{prefix}_{len(names)}"
        lines.append(f"  wire {names[current]} = {expression};")
        stack.pop()
    return lines, names[net]


def witness_by_sat(routed, old_net, patched, new_net, texts):
    """Leaf values under which the routed and the patched inputs differ, from a SAT run on both cones."""
    leaves = {}
    old_lines, old_name = cone_assigns(routed, old_net, "old", texts, leaves)
    new_lines, new_name = cone_assigns(patched, new_net, "new", texts, leaves)
    ports = ", ".join([f"input {name}" for name in leaves.values()] + ["output diff"])
    text = "\n".join([f"module miter({ports});"] + old_lines + new_lines
                     + [f"  assign diff = {old_name} ^ {new_name};", "endmodule", ""])
    with tempfile.TemporaryDirectory() as folder:
        source = Path(folder) / "miter.v"
        source.write_text(text)
        result = subprocess.run(["yosys", "-p", f"read_verilog {source}; prep -top miter; sat -set diff 1 -show-inputs miter"],
                                capture_output=True, text=True)
    if result.returncode != 0 or "model found" not in result.stdout:
        fail(f"the SAT run on the two cones found no difference:\n{result.stdout[-1500:]}{result.stderr[-500:]}")
    values = {}
    for match in re.finditer(r"^\s*\\(leaf_\d+)\s+(-?\d+)\s+\S+\s+([01])\s*$", result.stdout, re.M):
        values[match.group(1)] = int(match.group(3))
    fixed = {key: values[name] for key, name in leaves.items() if name in values}
    if len(fixed) != len(leaves):
        fail(f"the SAT model gives {len(fixed)} of {len(leaves)} leaves")
    return fixed


def read_places(def_path):
    """Lower-left corner and master of every placed component, in um."""
    places = {}
    units = 1000
    section = False
    for line in Path(def_path).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif re.match(r"COMPONENTS \d+", stripped):
            section = True
        elif stripped.startswith("END COMPONENTS"):
            break
        elif section and stripped.startswith("- "):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                           int(match.group(4)) / units)
    if not places:
        fail(f"no placed components in {def_path}")
    return places


def cone_nets(netlist, roots, limit):
    """Nets in the combinational fan-in of the roots, registers and ports included as leaves."""
    found, stack = set(), list(roots)
    while stack and len(found) < limit:
        net = stack.pop()
        if net is None or net in found or net in ("1'b0", "1'b1"):
            continue
        found.add(net)
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PORT" or netlist.kind(driver[0]) in ("sequential", "block", "tie"):
            continue
        stack += [other for _, other in netlist.inputs(driver[0])]
    return found


def spare_kind(master):
    return eco_patch.function_class(master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed database")
    parser.add_argument("--report", required=True, help="equivalence report, patched synthesis against the routed netlist")
    parser.add_argument("--module", action="append", required=True, help="units where the change may lie")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis") or {}
    if verdict == "EQUIVALENT":
        fail("the routed netlist already does what the patched synthesis does: nothing to fix")
    if verdict != "NOT-EQUIVALENT" or diagnosis.get("undecided"):
        fail(f"the equivalence check gave {verdict} with {diagnosis.get('undecided')} undecided points")
    failing = diagnosis.get("failing") or []
    if not failing or report.get("comparison", {}).get("differences_truncated"):
        fail("the equivalence report lists no failing point, or a truncated list")

    lef = read_lefs([KIT / "lef" / name for name in LEFS])
    functions = read_functions()
    texts = function_texts()
    patched = Netlist(args.patched, lef)
    routed = Netlist(args.routed, lef)
    places = read_places(args.def_path)
    routed_registers = routed.registers()
    patched_registers = patched.registers()
    plain = (Simulation(routed, functions), Simulation(patched, functions))

    lines = []
    used = set()
    for number, point in enumerate(failing):
        name, _, pin = point["candidate"].rpartition(":")
        if pin != "data":
            fail(f"{point['candidate']}: only register data inputs are fixed here")
        register = register_name(name)
        if not any(register.startswith(module + ".") for module in args.module):
            fail(f"{register} lies outside {', '.join(args.module)}")
        if register not in routed_registers or register not in patched_registers:
            fail(f"register {register} is not in both netlists")
        routed_cell, patched_cell = routed_registers[register], patched_registers[register]
        old_net, new_net = routed.pins[routed_cell].get("D"), patched.pins[patched_cell].get("D")
        if old_net is None or new_net is None:
            fail(f"{register} has no D net")

        fixed = witness_by_sat(routed, old_net, patched, new_net, texts)
        print(f"eco_rectify: {register}: a SAT model of the difference over {len(fixed)} leaves")
        care = (CareSimulation(routed, functions, fixed, number), CareSimulation(patched, functions, fixed, number))
        values = []
        for routed_sim, patched_sim in (plain, care):
            values.append((routed_sim.of(old_net)[0], patched_sim.of(new_net)[0]))
        differing = bin(values[1][0] ^ values[1][1]).count("1")
        if not differing:
            fail(f"{register}: the witness's patterns show no difference")
        print(f"eco_rectify: {register} differs on {bin(values[0][0] ^ values[0][1]).count('1')} random and "
              f"{differing} witness patterns of {WIDTH} each")

        # candidates h: nets of the unit's register cones, nearest to the register first
        module = next(module for module in args.module if register.startswith(module + "."))
        roots = [routed.pins[cell].get("D") for reg, cell in routed_registers.items() if reg.startswith(module + ".")]
        candidates = cone_nets(routed, roots, 200000)
        _, register_x, register_y = places[routed_cell]
        found = []
        for net in sorted(candidates):
            if net == old_net:
                continue
            h = [routed_sim.of(net)[0] for routed_sim, _ in (plain, care)]
            for form, kinds, _ in FORMS:
                if all(form_holds(form, old, new, value) for (old, new), value in zip(values, h)):
                    driver = routed.driver.get(net)
                    where = places.get(driver[0]) if driver and driver[0] != "PORT" else None
                    distance = abs(where[1] - register_x) + abs(where[2] - register_y) if where else float("inf")
                    found.append((len(kinds), distance, form, net))
        if not found:
            fail(f"{register}: no routed net h gives the patched function in any form")
        found.sort()
        for cells, distance, form, net in found[:5]:
            print(f"eco_rectify: candidate {form}(D, {net}): {cells} spare cells, driver {distance:.1f} um from the register")
        cells, distance, form, h_net = found[0]
        kinds = next(entry[1] for entry in FORMS if entry[0] == form)
        wiring = next(entry[2] for entry in FORMS if entry[0] == form)

        # the cluster nearest to the register and the drivers of D and h that has those kinds free
        points = [(register_x, register_y)]
        for net in (old_net, h_net):
            driver = routed.driver.get(net)
            if driver and driver[0] != "PORT" and driver[0] in places:
                points.append(places[driver[0]][1:])
        clusters = {}
        for cell, (master, x, y) in places.items():
            match = SPARE.match(cell)
            if match and cell not in used:
                clusters.setdefault(match.group(1), []).append((cell, master, x, y))
        best = None
        for cluster, members in sorted(clusters.items()):
            chosen, free = [], list(members)
            for kind in kinds:
                pick = next((member for member in free if spare_kind(member[1]) == kind), None)
                if pick is None:
                    break
                chosen.append(pick)
                free.remove(pick)
            if len(chosen) < len(kinds):
                continue
            x = sum(member[2] for member in chosen) / len(chosen)
            y = sum(member[3] for member in chosen) / len(chosen)
            reach = sum(abs(x - px) + abs(y - py) for px, py in points)
            if best is None or reach < best[0]:
                best = (reach, cluster, chosen, x, y)
        if best is None:
            fail(f"{register}: no cluster has {kinds} free")
        _, cluster, chosen, cluster_x, cluster_y = best
        reaches = ", ".join(f"{abs(cluster_x - px) + abs(cluster_y - py):.1f}" for px, py in points)
        print(f"eco_rectify: {register}: D = {form}(D, {h_net}) on {cluster} ({', '.join(c[0] for c in chosen)}), "
              f"um to the register, D's driver and h's driver: {reaches}")

        # edits
        stem = re.sub(r"\W+", "_", register).strip("_")
        names = {"a": old_net, "h": h_net, "n0": f"eco_{stem}_n0", "y": f"eco_{stem}_d"}
        lines.append(f"# {register}: D = {form}(D, {h_net}) on {cluster}")
        for _, _, output in wiring:
            lines.append(f"net {names[output]}")
        for (kind, connections, output), (cell, master, _, _) in zip(wiring, chosen):
            for spare_pin, role in connections.items():
                lines.append(f"connect {cell} {spare_pin} {names[role]}")
            lines.append(f"connect {cell} Y {names[output]}")
            used.add(cell)
        lines.append(f"reconnect {routed_cell} D {names['y']}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco_rectify: {len(failing)} register inputs fixed on {len(used)} spare cells")


if __name__ == "__main__":
    main()
