#!/usr/bin/env python3
"""Flat netlists of flit_dll and their values on random patterns, for the metal-only ECO, and the
floorplan check of an ECO layout held to its release's."""

import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram_256x64.lef", "fakeregfile_64x64.lef"]
COMBINATIONAL_LIBERTY = [f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib.gz" for group in ("AO", "INVBUF", "OA", "SIMPLE")
                         for vt in ("RVT", "LVT", "SLVT")]
# patterns of the simulation: blocks of 512 with a leaf high with these odds, so that wide gates and
# comparisons of whole words also see their rare values
PATTERN_ODDS = [(1, 0), (1, 0), (2, 1), (2, 0), (3, 1), (3, 0), (5, 1), (5, 0)]
BLOCK = 512
WIDTH = BLOCK * len(PATTERN_ODDS)
MASK = (1 << WIDTH) - 1
SUPPORT_BITS = 1024

BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
TIES = {"TIELO": 0, "TIEHI": 1}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
SPARE = re.compile(r"^spare_\d+_")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
REGISTER_SUFFIX = re.compile(r"\$_\w+$")


def fail(message):
    sys.exit(f"eco_patch: {message}")


def function_class(master):
    """AND2x2_ASAP7_75t_R gives AND2, BUFx16f_ASAP7_75t_L gives BUF."""
    match = re.match(r"^(.*?)x(?:\d|p\d)", master)
    return match.group(1) if match else master.split("_ASAP7")[0]


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def read_lefs(paths):
    """Pin directions and uses of every macro, and which macros are blocks."""
    pins, blocks = {}, set()
    for path in paths:
        if not path.is_file():
            continue
        macro = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                pins[macro] = {}
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin][0] = words[1]
            elif words[0] == "USE" and macro and pin:
                pins[macro][pin][1] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not pins:
        fail("no LEF read from the kit")
    return pins, blocks


class Netlist:
    """A flat structural netlist: cells with their pin nets, ports with their directions."""

    def __init__(self, path, lef):
        self.path = Path(path)
        if not self.path.is_file() or self.path.stat().st_size == 0:
            fail(f"no netlist at {path}")
        self.pin_info, self.blocks = lef
        self.cells = {}
        self.spares = {}
        self.ports = {}
        self.parse(self.path.read_text())
        self.connect()

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [next(group for group in match.groups() if group is not None) for match in TOKEN.finditer(text)]
        position = 0
        modules = 0

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                fail(f"{self.path}: expected '{value}' and read '{tokens[position]}' near token {position}")
            position += 1

        def net_reference():
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                parts = []
                while tokens[position] != "}":
                    parts.append(net_reference())
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return parts
            position += 1
            if re.match(r"\d+'[bB]", token):
                return token.lower()
            if position < len(tokens) and tokens[position] == "[":
                index = tokens[position + 1]
                expect("[")
                position += 1
                expect("]")
                return f"{token}[{index}]"
            return token

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                modules += 1
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high, low = int(tokens[position + 1]), int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                while tokens[position] != ";":
                    name = tokens[position]
                    if name != "," and token != "wire":
                        if width:
                            step = 1 if width[0] >= width[1] else -1
                            for bit in range(width[1], width[0] + step, step):
                                self.ports[f"{name}[{bit}]"] = token
                        else:
                            self.ports[name] = token
                    position += 1
                position += 1
            elif token == "assign":
                fail(f"{self.path}: an assign statement is not read (near token {position})")
            else:
                master, name = token, tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = None if tokens[position] == ")" else net_reference()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                if name in self.cells or name in self.spares:
                    fail(f"{self.path}: cell {name} appears twice")
                # spare cells serve no function until a metal fix puts them in use
                if SPARE.match(name):
                    self.spares[name] = (master, pins)
                else:
                    self.cells[name] = (master, pins)
        if modules != 1:
            fail(f"{self.path} holds {modules} modules, expected one flat module")

    def connect(self):
        """Bit-level pins, the driver of every net and the loads of every net."""
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            info = self.pin_info.get(master)
            if info is None:
                fail(f"{self.path}: no LEF for {master} ({name})")
            bits = {}
            for pin, net in pins.items():
                if isinstance(net, list):
                    for offset, part in enumerate(net):
                        bits[f"{pin}[{len(net) - 1 - offset}]"] = part
                else:
                    bits[pin] = net
            for pin, net in bits.items():
                if pin not in info:
                    fail(f"{self.path}: {master} {name} has no pin {pin}")
                direction, use = info[pin]
                if use in ("POWER", "GROUND") or net is None:
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = bits
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver.setdefault(port, ("PORT", port))
            else:
                self.loads[port].append(("PORT", port))

    def master(self, cell):
        return self.cells[cell][0]

    def kind(self, cell):
        """block, sequential, tie, buffer, inverter or gate."""
        master = self.cells[cell][0]
        if master in self.blocks:
            return "block"
        base = function_class(master)
        if master.startswith(SEQUENTIAL):
            return "sequential"
        if base in TIES:
            return "tie"
        if base in BUFFERS:
            return "buffer"
        if base in INVERTERS:
            return "inverter"
        return "gate"

    def inputs(self, cell):
        master = self.cells[cell][0]
        info = self.pin_info[master]
        return [(pin, net) for pin, net in self.pins[cell].items()
                if info[pin][0] != "OUTPUT" and info[pin][1] not in ("POWER", "GROUND")]

    def outputs(self, cell):
        master = self.cells[cell][0]
        info = self.pin_info[master]
        return [(pin, net) for pin, net in self.pins[cell].items() if info[pin][0] == "OUTPUT"]

    def input_pins(self, cell):
        """Every signal input pin of the master, connected or not."""
        info = self.pin_info[self.cells[cell][0]]
        return sorted(pin for pin, (direction, use) in info.items()
                      if direction != "OUTPUT" and use not in ("POWER", "GROUND"))

    def registers(self):
        """Sequential cells by register name, without the suffix synthesis gives."""
        found = {}
        for cell in self.cells:
            if self.kind(cell) == "sequential":
                name = register_name(cell)
                if name in found:
                    fail(f"{self.path}: registers {found[name]} and {cell} share the name {name}")
                found[name] = cell
        return found


def read_functions():
    """Boolean function of every output pin of the combinational cells, as Python code on bit vectors."""
    functions = {}
    paths = [path for pattern in COMBINATIONAL_LIBERTY for path in sorted((KIT / "lib/NLDM").glob(pattern))]
    if not paths:
        fail("no Liberty of the combinational cells")
    for path in paths:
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
                    functions[(cell, pin)] = compile(to_python(match.group(1)), f"{cell}/{pin}", "eval")
    return functions


def to_python(expression):
    """Liberty's !, *, &, +, |, ^ and juxtaposition, as operations on integers under MASK."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        parts = [both()]
        while peek() in ("+", "|"):
            take()
            parts.append(both())
        return "(" + " | ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def both():
        parts = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            parts.append(exclusive())
        return "(" + " & ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def exclusive():
        parts = [unary()]
        while peek() == "^":
            take()
            parts.append(unary())
        return "(" + " ^ ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def unary():
        if peek() == "!":
            take()
            return f"(MASK ^ {unary()})"
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                fail(f"cannot read the Liberty function '{expression}'")
            result = inner
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        else:
            result = token
        while peek() == "'":
            take()
            result = f"(MASK ^ {result})"
        return result

    text = either()
    if position != len(tokens):
        fail(f"cannot read the Liberty function '{expression}'")
    return text


class Simulation:
    """Values of nets over a fixed set of random patterns, and a signature of the leaves they depend on.

    Leaves are register outputs, block outputs, ports and constants, and a leaf gets the same values
    in every netlist, so that nets of two netlists with the same function over the same leaves get
    the same values. Equal values are taken as equal functions, which the equivalence check of the
    patched layout then proves."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    @staticmethod
    def leaf_values(key):
        generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
        value = 0
        for block, (draws, high) in enumerate(PATTERN_ODDS):
            bits = generator.getrandbits(BLOCK)
            for _ in range(draws - 1):
                more = generator.getrandbits(BLOCK)
                bits = bits | more if high else bits & more
            value |= bits << (block * BLOCK)
        support = 0
        for _ in range(3):
            support |= 1 << generator.randrange(SUPPORT_BITS)
        return value, support

    def leaf(self, net):
        netlist = self.netlist
        if net is None:
            return (0, 0)
        if net in ("1'b0", "1'b1"):
            return (MASK if net == "1'b1" else 0, 0)
        driver = netlist.driver.get(net)
        if driver is None:
            return (0, 0)
        cell, pin = driver
        if cell == "PORT":
            return self.leaf_values(("port", pin))
        kind = netlist.kind(cell)
        if kind == "sequential":
            return self.leaf_values(("register", register_name(cell), pin))
        if kind == "block":
            return self.leaf_values(("block", cell, pin))
        if kind == "tie":
            return (MASK if TIES[function_class(netlist.master(cell))] else 0, 0)
        return None

    def evaluate(self, cell, pin):
        netlist = self.netlist
        master = netlist.master(cell)
        code = self.functions.get((master, pin))
        if code is None:
            fail(f"no Liberty function for {master}/{pin}")
        pins = netlist.pins[cell]
        values = {"MASK": MASK}
        support = 0
        for name in netlist.input_pins(cell):
            value, leaves = self.memo[pins.get(name)] if pins.get(name) is not None else (0, 0)
            values[name] = value
            support |= leaves
        return (eval(code, {"__builtins__": {}}, values), support)

    def of(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        netlist = self.netlist
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = leaf
                stack.pop()
                continue
            cell, pin = netlist.driver[current]
            waiting = [other for _, other in netlist.inputs(cell) if other is not None and other not in memo]
            if waiting:
                if current in visiting:
                    fail(f"{netlist.path}: a combinational loop through {current}")
                visiting.add(current)
                stack += waiting
                continue
            memo[current] = self.evaluate(cell, pin)
            visiting.discard(current)
            stack.pop()
        return memo[net]


def failed_items(path):
    """The items that a run of the floorplan check failed, without their details."""
    text = Path(path).read_text() if Path(path).is_file() else ""
    summary = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not summary:
        fail(f"no result of the floorplan check in {path}")
    items = {re.sub(r":.*", "", line[len("FAIL "):]).strip() for line in text.splitlines() if line.startswith("FAIL ")}
    if len(items) > int(summary.group(2)):
        fail(f"{path} lists more failures than it counts")
    return items, summary.group(0)


def compare_floorplan(release_path, eco_path):
    """The ECO layout may fail only what the release layout fails in the same check."""
    release, release_summary = failed_items(release_path)
    eco, eco_summary = failed_items(eco_path)
    print(f"eco_patch: floorplan check of the release layout: {release_summary}")
    print(f"eco_patch: floorplan check of the ECO layout: {eco_summary}")
    added = sorted(eco - release)
    if added:
        fail(f"the ECO layout fails {len(added)} floorplan items that the release passes: {'; '.join(added[:5])}")
    print(f"eco_patch: the ECO layout fails no floorplan item that the release passes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    floorplan = sub.add_parser("floorplan", help="failures of the floorplan check, release against ECO")
    floorplan.add_argument("release")
    floorplan.add_argument("eco")
    selftest = sub.add_parser("selftest", help="bad inputs that must fail")
    selftest.add_argument("folder")
    args = parser.parse_args()
    if args.command == "floorplan":
        compare_floorplan(args.release, args.eco)
    else:
        sys.exit(run_cases(args.folder))



def run_cases(folder):
    """Each case folder holds a command (args, CASE standing for the folder) and the message that its
    failure must print (expected.txt)."""
    bad = 0
    for case in sorted(Path(folder).iterdir()):
        if not case.is_dir():
            continue
        words = [word.replace("CASE", str(case)) for word in (case / "args").read_text().split()]
        expected = (case / "expected.txt").read_text().strip()
        result = subprocess.run([sys.executable] + words, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if result.returncode == 0 or expected not in output:
            print(f"case {case.name}: the check missed '{expected}'")
            print(output[-2000:])
            bad += 1
        else:
            print(f"case {case.name}: failed as expected: {expected}")
    return 1 if bad else 0


if __name__ == "__main__":
    main()
