#!/usr/bin/env python3
"""Works out the functional patch of the routed flit_dll from its base and its patched synthesis."""

import argparse
import fnmatch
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
LIBERTY = KIT / "lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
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
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ|MAJI|FA|HA)\d*$")
# scan pins are added by the layout flow and compared in no netlist
INSERTED_PINS = {"SE", "SI"}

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
                if name in self.cells:
                    fail(f"{self.path}: cell {name} appears twice")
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


class Signatures:
    """Structural signatures of nets down to register outputs, block outputs, ports and constants.

    Buffers are passed through, inverter pairs cancel, and the inputs of gates whose pins are
    interchangeable are sorted, so that sizing, buffering and pin swaps leave a signature as it is.
    Signatures are numbers from one table that every netlist shares, so equal numbers are equal
    structures."""

    table = {}
    inverse = {}

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    @classmethod
    def intern(cls, key):
        number = cls.table.get(key)
        if number is None:
            number = cls.table[key] = len(cls.table)
        return number

    def leaf(self, net):
        netlist = self.netlist
        if net is None:
            return self.intern(("open",))
        if net in ("1'b0", "1'b1"):
            return self.intern(("const", int(net[-1])))
        driver = netlist.driver.get(net)
        if driver is None:
            return self.intern(("undriven", net))
        cell, pin = driver
        if cell == "PORT":
            return self.intern(("port", pin))
        kind = netlist.kind(cell)
        if kind == "sequential":
            return self.intern(("register", register_name(cell), pin))
        if kind == "block":
            return self.intern(("block", cell, pin))
        if kind == "tie":
            return self.intern(("const", TIES[function_class(netlist.master(cell))]))
        return None

    def combine(self, cell, pin):
        netlist = self.netlist
        base = function_class(netlist.master(cell))
        pins = netlist.pins[cell]
        values = {name: self.memo[pins.get(name)] if pins.get(name) is not None else self.intern(("open",))
                  for name in netlist.input_pins(cell)}
        kind = netlist.kind(cell)
        if kind == "buffer":
            return values["A"]
        if kind == "inverter":
            inner = values["A"]
            if inner in self.inverse:
                return self.inverse[inner]
            number = self.intern(("INV", inner))
            self.inverse[number] = inner
            return number
        if SYMMETRIC.match(base):
            groups = defaultdict(list)
            for name, value in values.items():
                groups[re.match(r"[A-Z]+", name).group(0)].append(value)
            key = (base, pin, tuple(sorted(tuple(sorted(group)) for group in groups.values())))
        else:
            key = (base, pin, tuple(sorted(values.items())))
        return self.intern(key)

    def of(self, net):
        memo = self.memo
        key = net if net is not None else None
        if key in memo:
            return memo[key]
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
                    # a combinational loop: the net stands for itself
                    memo[current] = self.intern(("loop", current))
                    stack.pop()
                    continue
                visiting.add(current)
                for other in waiting:
                    if other in visiting:
                        memo[other] = self.intern(("loop", other))
                    else:
                        stack.append(other)
                continue
            memo[current] = self.combine(cell, pin)
            visiting.discard(current)
            stack.pop()
        return memo[key]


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


def endpoints(netlist, skip_ports):
    """Every sequential and block input pin and output port, keyed so that netlists compare."""
    found = {}
    for cell in netlist.cells:
        kind = netlist.kind(cell)
        if kind not in ("sequential", "block"):
            continue
        key_cell = register_name(cell) if kind == "sequential" else cell
        for pin in netlist.input_pins(cell):
            if kind == "sequential" and pin in INSERTED_PINS:
                continue
            found[(key_cell, pin)] = (cell, pin, netlist.pins[cell].get(pin))
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in skip_ports):
            found[("PORT", port)] = ("PORT", port, port)
    return found


def is_clock_pin(netlist, cell, pin):
    master = netlist.master(cell)
    return netlist.pin_info[master][pin][1] == "CLOCK" or pin in ("CLK", "clk", "rclk", "wclk")


def group_names(names):
    """u_x.bus[0] to u_x.bus[15] become u_x.bus[0:15]."""
    buses = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name].append(None)
    lines = []
    for bus, bits in sorted(buses.items()):
        numbered = sorted(bit for bit in bits if bit is not None)
        if numbered:
            lines.append(f"{bus}[{numbered[0]}:{numbered[-1]}] ({len(numbered)} bits)")
        if None in bits:
            lines.append(bus)
    return lines


def check_register_names(base, patched, modules):
    """Registers that appear, disappear or change their suffix must lie in the changed modules."""
    old, new = base.registers(), patched.registers()
    removed = sorted(set(old) - set(new))
    added = sorted(set(new) - set(old))
    renamed = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    inside = lambda name: any(name.startswith(module + ".") for module in modules)
    outside = [name for name in removed + added + renamed if not inside(name)]
    print(f"eco_patch: {len(old)} registers in {base.path}, {len(new)} in {patched.path}")
    print(f"eco_patch: {len(old) - len(removed)} keep their names, {len(removed)} removed, {len(added)} added, "
          f"{len(renamed)} with another synthesis suffix")
    for title, names in (("removed", removed), ("added", added), ("renamed", renamed)):
        for line in group_names(names):
            print(f"eco_patch: {title} {line}")
    if outside:
        fail(f"{len(outside)} registers outside {', '.join(modules)} appear, disappear or are renamed, "
             f"such as {', '.join(outside[:5])}")
    return removed, added, renamed


def check_scan_twin(liberty_path):
    """DFFHQN and its SDFH twin must store the same bit with SE low and drive it on QN alike."""
    text = Path(liberty_path).read_text() if Path(liberty_path).is_file() else ""
    if not text:
        fail(f"no Liberty at {liberty_path}")

    def cell(name):
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"{liberty_path} has no {name}")
        end = text.find("\n  cell (", start + 10)
        body = text[start:end if end > 0 else len(text)]
        state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
        output = re.search(r'pin\s*\(QN\).*?function\s*:\s*"([^"]*)"', body, re.S)
        if not state or not output:
            fail(f"{liberty_path}: no next state or QN function for {name}")
        return state.group(1), output.group(1)

    def evaluate(expression, values):
        python = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        return bool(eval(python, {}, values))

    for drive in (1, 2, 3):
        plain_state, plain_output = cell(f"DFFHQNx{drive}_ASAP7_75t_R")
        scan_state, scan_output = cell(f"SDFHx{drive}_ASAP7_75t_R")
        if plain_output != scan_output:
            fail(f"QN of DFFHQNx{drive} is {plain_output} and of SDFHx{drive} {scan_output}")
        for data in (False, True):
            for scan_data in (False, True):
                values = {"D": data, "SI": scan_data, "SE": False}
                if evaluate(plain_state, values) != evaluate(scan_state, values):
                    fail(f"SDFHx{drive} with SE low stores another bit than DFFHQNx{drive} for D={int(data)}")
    print("eco_patch: DFFHQN and SDFH store and drive the same bit with SE low (CLK, D, QN map one to one)")


class Patch:
    """The edits that give the routed netlist the patched synthesis' function."""

    def __init__(self, base, patched, routed, modules, skip_ports, functions):
        self.base, self.patched, self.routed = base, patched, routed
        self.modules = modules
        self.base_values = Simulation(base, functions)
        self.patched_values = Simulation(patched, functions)
        self.routed_values = Simulation(routed, functions)
        self.skip_ports = skip_ports
        self.lines = []
        self.new_cells = {}
        self.new_nets = {}
        self.reused = 0
        self.ties = 0

    def inside(self, name):
        return any(name.startswith(module + ".") for module in self.modules)

    def index_routed(self):
        """The routed net to use for each function: the one nearest its driver."""
        routed = self.routed
        best = {}
        for net, (cell, _) in routed.driver.items():
            if cell == "PORT":
                continue
            kind = routed.kind(cell)
            if kind == "tie":
                continue
            # nets on a port are left alone, so that the port keeps its buffer as its only load
            if any(load == "PORT" for load, _ in routed.loads.get(net, [])):
                continue
            depth = 0
            current = net
            while True:
                driver = routed.driver.get(current)
                if driver is None or driver[0] == "PORT" or routed.kind(driver[0]) != "buffer":
                    break
                depth += 1
                current = routed.pins[driver[0]].get("A")
                if depth > 64:
                    break
            value, support = self.routed_values.of(net)
            if value in (0, MASK):
                continue
            best.setdefault(value, []).append(((depth, net), support, net))
        self.routed_index = {value: sorted(candidates) for value, candidates in best.items()}

    def routed_twin(self, value, support):
        """A routed net with the same values over the same leaves. Two functions that agree on every
        pattern can still differ where a leaf that only one of them reads is rare, so leaves must be
        the same."""
        for _, candidate_support, net in self.routed_index.get(value, []):
            if candidate_support == support:
                return net
        return None

    def name_for(self, name):
        candidate = f"eco{name}" if name.startswith("_") else f"eco_{name}"
        while candidate in self.routed.cells or candidate in self.routed.driver or candidate in self.routed.loads:
            candidate += "_"
        return candidate

    def build(self, net):
        """A routed or new net that carries the patched net's function."""
        patched = self.patched
        if net is None:
            return None
        if net in ("1'b0", "1'b1"):
            return ("tie", int(net[-1]))
        value, support = self.patched_values.of(net)
        if value in (0, MASK) and support == 0:
            return ("tie", 1 if value else 0)
        existing = self.routed_twin(value, support)
        if existing is not None:
            self.reused += 1
            return ("net", existing)
        driver = patched.driver.get(net)
        if driver is None:
            fail(f"patched net {net} has no driver and no routed twin")
        cell, pin = driver
        if cell == "PORT":
            # a port without a buffer of its own is read directly
            if self.routed.ports.get(pin) != "input":
                fail(f"port {pin} has no routed net to read it from")
            return ("net", pin)
        kind = patched.kind(cell)
        if kind == "tie":
            return ("tie", TIES[function_class(patched.master(cell))])
        if kind == "sequential":
            name = register_name(cell)
            if name in self.routed_registers:
                routed_cell = self.routed_registers[name]
                routed_net = self.routed.pins[routed_cell].get(pin)
                if routed_net is None:
                    routed_net = self.name_for(net)
                    self.lines.append(f"net {routed_net}")
                    self.lines.append(f"connect {routed_cell} {pin} {routed_net}")
                return ("net", routed_net)
            return ("net", self.new_output(cell, pin, net))
        if kind == "block":
            fail(f"block output {cell}/{pin} has no routed net")
        return ("net", self.new_gate(cell, pin, net))

    def new_output(self, cell, pin, net):
        if net not in self.new_nets:
            name = self.name_for(net)
            self.new_nets[net] = name
            self.lines.append(f"net {name}")
            self.pending_outputs.append((cell, pin, name))
        return self.new_nets[net]

    def new_gate(self, cell, pin, net):
        output = self.new_output(cell, pin, net)
        if cell in self.new_cells:
            return output
        name = self.name_for(cell)
        self.new_cells[cell] = name
        self.lines.append(f"cell {name} {self.patched.master(cell)}")
        for input_pin, input_net in self.patched.inputs(cell):
            self.connect(name, input_pin, self.build(input_net))
        return output

    def connect(self, cell, pin, reference, verb="connect"):
        if reference is None:
            return
        if reference[0] == "tie":
            self.ties += 1
            self.lines.append(f"tie {cell} {pin} {'H' if reference[1] else 'L'}")
            return
        self.lines.append(f"{verb} {cell} {pin} {reference[1]}")

    def work_out(self):
        base, patched, routed = self.base, self.patched, self.routed
        self.routed_registers = routed.registers()
        base_registers = base.registers()
        patched_registers = patched.registers()
        self.index_routed()
        self.pending_outputs = []

        base_ends = endpoints(base, self.skip_ports)
        patched_ends = endpoints(patched, self.skip_ports)
        routed_ends = endpoints(routed, self.skip_ports)

        changed, noise, routed_only, new_registers, clock_differs = [], [], [], [], []
        edits = []
        base_structure, patched_structure = Signatures(base), Signatures(patched)
        self.restructured = 0
        for key, (cell, pin, net) in sorted(patched_ends.items()):
            cell_kind = "PORT" if cell == "PORT" else patched.kind(cell)
            signature = self.patched_values.of(net)[0]
            base_end = base_ends.get(key)
            if base_end is not None and base_structure.of(base_end[2]) != patched_structure.of(net):
                self.restructured += 1
            if key not in routed_ends:
                if cell_kind == "sequential" and register_name(cell) not in self.routed_registers:
                    if register_name(cell) not in [name for name, _ in new_registers]:
                        new_registers.append((register_name(cell), cell))
                    continue
                fail(f"{key[0]}/{key[1]} of the patched synthesis has no routed twin")
            routed_cell, routed_pin, routed_net = routed_ends[key]
            if cell_kind != "PORT" and is_clock_pin(patched, cell, pin):
                if self.routed_values.of(routed_net)[0] != signature:
                    clock_differs.append(f"{key[0]}/{key[1]}")
                continue
            if self.routed_values.of(routed_net)[0] == signature:
                continue
            # the routed logic must do what the base synthesis did wherever the patch changed nothing
            if base_end is not None and self.base_values.of(base_end[2])[0] == signature:
                routed_only.append(key)
                continue
            (changed if cell_kind == "PORT" or self.inside(key[0]) else noise).append(key)
            edits.append((key, cell, pin, net, routed_cell, routed_pin, routed_net))
        if clock_differs:
            fail(f"{len(clock_differs)} clock pins are clocked otherwise in the patched synthesis, "
                 f"such as {', '.join(clock_differs[:5])}")
        if routed_only:
            fail(f"{len(routed_only)} routed endpoints do other than in the base synthesis, such as "
                 + ", ".join(f"{cell}/{pin}" for cell, pin in routed_only[:5]))

        removed = sorted(name for name in self.routed_registers if name not in patched_registers
                         and name in base_registers)
        strays = sorted(name for name in self.routed_registers if name not in base_registers)
        if strays:
            fail(f"{len(strays)} routed registers are not in the base synthesis, such as {', '.join(strays[:5])}")

        self.lines.append("# new registers")
        for name, cell in new_registers:
            new_name = cell
            if new_name in routed.cells:
                fail(f"new register {cell} is already a routed cell")
            self.new_cells[cell] = new_name
            self.lines.append(f"flop {new_name} {patched.master(cell)}")
            for pin, net in patched.outputs(cell):
                if net is not None:
                    net_name = self.name_for(net)
                    self.new_nets[net] = net_name
                    self.lines.append(f"net {net_name}")
                    self.lines.append(f"connect {new_name} {pin} {net_name}")
        for name, cell in new_registers:
            for pin, net in patched.inputs(cell):
                if is_clock_pin(patched, cell, pin):
                    driver = patched.driver.get(net)
                    if driver is None or driver[0] == "PORT" or driver[0] not in routed.cells:
                        fail(f"the clock of new register {cell} comes from no routed cell")
                    self.lines.append(f"clock {cell} {pin} {driver[0]} {driver[1]}")
                elif pin not in INSERTED_PINS:
                    self.connect(cell, pin, self.build(net))

        self.lines.append("# changed endpoints")
        for key, cell, pin, net, routed_cell, routed_pin, routed_net in edits:
            reference = self.build(net)
            if routed_cell == "PORT":
                driver = routed.driver.get(routed_net)
                if driver is None or driver[0] == "PORT" or routed.kind(driver[0]) != "buffer":
                    fail(f"output port {routed_pin} has no port buffer in the routed netlist")
                self.connect(driver[0], "A", reference, "reconnect")
            else:
                self.connect(routed_cell, routed_pin, reference, "reconnect")

        self.lines.append("# outputs of new cells")
        for cell, pin, name in self.pending_outputs:
            if cell in self.new_cells and patched.kind(cell) != "sequential":
                self.lines.append(f"connect {self.new_cells[cell]} {pin} {name}")

        self.changed, self.noise, self.routed_only = changed, noise, routed_only
        self.new_registers, self.removed = new_registers, removed
        self.edits = edits

    def sweep(self):
        """Removed registers leave the chains, and cells that fed only what the patch replaced go."""
        routed = self.routed
        removed_cells = {self.routed_registers[name] for name in self.removed}
        moved = {}
        ports_moved = {}
        new_loads = set()
        for line in self.lines:
            words = line.split()
            if words[0] == "reconnect":
                moved[(words[1], words[2])] = words[3]
                new_loads.add(words[3])
            elif words[0] == "connect":
                new_loads.add(words[3])

        # the chain is bridged around each run of removed flops
        def upstream_flop(net):
            for _ in range(64):
                driver = routed.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    return None
                if routed.kind(driver[0]) in ("buffer", "inverter"):
                    net = routed.pins[driver[0]].get("A")
                    continue
                return driver[0] if routed.kind(driver[0]) == "sequential" else None
            return None

        def chain_targets(net, seen):
            found = []
            for cell, pin in routed.loads.get(net, []):
                if cell == "PORT":
                    if pin.startswith("scan_out"):
                        found.append(("PORT", pin))
                elif routed.kind(cell) in ("buffer", "inverter") and pin == "A":
                    output = routed.pins[cell].get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        found += chain_targets(output, seen)
                elif pin == "SI" and routed.master(cell).startswith("SDFH"):
                    if cell in removed_cells:
                        found += chain_targets(routed.pins[cell].get("QN"), seen)
                    else:
                        found.append((cell, "SI"))
            return found

        bridges = []
        for cell in sorted(removed_cells):
            if not routed.master(cell).startswith("SDFH"):
                continue
            scan_in = routed.pins[cell].get("SI")
            if upstream_flop(scan_in) in removed_cells:
                continue
            for target in chain_targets(routed.pins[cell].get("QN"), set()):
                if target[0] == "PORT":
                    ports_moved[target[1]] = scan_in
                    bridges.append(f"port {target[1]} {scan_in}")
                else:
                    moved[target] = scan_in
                    bridges.append(f"reconnect {target[0]} SI {scan_in}")
                new_loads.add(scan_in)

        # live cells before and after, from the registers, blocks and ports back
        def live_cells(after):
            live_nets = set()
            stack = []
            for cell, (master, _) in routed.cells.items():
                kind = routed.kind(cell)
                if kind not in ("sequential", "block") or (after and cell in removed_cells):
                    continue
                for pin, net in routed.inputs(cell):
                    if after and (cell, pin) in moved:
                        net = moved[(cell, pin)]
                    stack.append(net)
            for port, direction in routed.ports.items():
                if direction == "output":
                    stack.append(ports_moved.get(port, port) if after else port)
            if after:
                stack += list(new_loads)
            live = set()
            while stack:
                net = stack.pop()
                if net is None or net in live_nets:
                    continue
                live_nets.add(net)
                driver = routed.driver.get(net)
                if driver is None or driver[0] == "PORT":
                    continue
                cell = driver[0]
                if cell in live or routed.kind(cell) in ("sequential", "block"):
                    continue
                live.add(cell)
                for pin, input_net in routed.inputs(cell):
                    if after and (cell, pin) in moved:
                        input_net = moved[(cell, pin)]
                    stack.append(input_net)
            return live, live_nets

        before, _ = live_cells(False)
        after, live_nets = live_cells(True)
        clock_cells = self.clock_cells()
        port_nets = {port for port in routed.ports}
        dead = []
        for cell in routed.cells:
            kind = routed.kind(cell)
            if kind in ("sequential", "block") or not routed.outputs(cell):
                continue
            if cell in before and cell not in after:
                if cell in clock_cells:
                    fail(f"clock cell {cell} would be left without loads")
                if any(net in port_nets for _, net in routed.pins[cell].items()):
                    continue
                dead.append(cell)

        stale = []
        for cell in removed_cells:
            for pin, net in routed.outputs(cell):
                for load, load_pin in routed.loads.get(net, []):
                    if load == "PORT":
                        if load_pin not in ports_moved:
                            stale.append(load_pin)
                    elif load in removed_cells or (load, load_pin) in moved:
                        continue
                    elif routed.kind(load) in ("sequential", "block") or load in after:
                        stale.append(f"{load}/{load_pin}")
        if stale:
            fail(f"{len(stale)} live pins still read removed registers, such as {', '.join(stale[:5])}")
        self.bridges, self.dead = bridges, sorted(dead)

    def clock_cells(self):
        routed = self.routed
        cells = set()
        stack = []
        for cell in routed.cells:
            if routed.kind(cell) in ("sequential", "block"):
                for pin, net in routed.inputs(cell):
                    if is_clock_pin(routed, cell, pin):
                        stack.append(net)
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "PORT" or routed.kind(driver[0]) in ("sequential", "block"):
                continue
            cells.add(driver[0])
            stack += [input_net for _, input_net in routed.inputs(driver[0])]
        return cells

    def write(self, path):
        lines = list(self.lines)
        lines.append("# scan bridges around removed flops")
        lines += self.bridges
        lines.append("# removed registers")
        lines += [f"remove {self.routed_registers[name]}" for name in self.removed]
        lines.append("# gates left without loads")
        lines += [f"sweep {cell}" for cell in self.dead]

        # a kept register whose suffix changed takes the patched synthesis's name, by which
        # sign-off pairs it with that netlist
        patched_registers = self.patched.registers()
        lines.append("# registers renamed to the patched synthesis")
        lines += [f"rename {cell} {patched_registers[name]}" for name, cell in sorted(self.routed_registers.items())
                  if name in patched_registers and name not in self.removed and patched_registers[name] != cell]
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text("\n".join(lines) + "\n")

    def report(self):
        new_gates = sum(1 for cell in self.new_cells if self.patched.kind(cell) != "sequential")
        print(f"eco_patch: {self.restructured} endpoints of the patched synthesis differ from the base in structure")
        print(f"eco_patch: {len(self.edits)} endpoints take new logic by their function: {len(self.changed)} in "
              f"{', '.join(self.modules)} or at ports, {len(self.noise)} elsewhere")
        for title, keys in (("changed", self.changed), ("noise", self.noise)):
            names = [f"{cell}/{pin}" if cell != "PORT" else pin for cell, pin in keys]
            for line in group_names(sorted({name.rsplit("/", 1)[0] for name in names})):
                print(f"eco_patch: {title} {line}")
        for line in group_names([name for name, _ in self.new_registers]):
            print(f"eco_patch: new {line}")
        for line in group_names(self.removed):
            print(f"eco_patch: removed {line}")
        print(f"eco_patch: {len(self.new_registers)} new registers, {new_gates} new gates, {self.ties} tie loads, "
              f"{self.reused} routed nets reused, {len(self.removed)} registers removed, "
              f"{len(self.bridges)} scan links bridged, {len(self.dead)} gates swept")


IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")
TIE_MASTERS = {"H": "TIEHIx1_ASAP7_75t_R", "L": "TIELOx1_ASAP7_75t_R"}


class NetlistPatch:
    """The edit list of the routed database, applied to a synthesis netlist: the same verbs, with
    the scan and placement lines of the layout stage refused, since a synthesis netlist has no scan."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.cells = {name: [master, dict(netlist.pins[name])] for name, (master, _) in netlist.cells.items()}
        self.shape = {name: pins for name, (_, pins) in netlist.cells.items()}
        self.nets = set(netlist.driver) | set(netlist.loads)
        self.added, self.removed, self.swept, self.renamed, self.ties = [], [], [], 0, 0

    def cell(self, name):
        if name not in self.cells:
            fail(f"edit names no cell {name}")
        return self.cells[name]

    def net(self, name):
        if name not in self.nets:
            fail(f"edit names no net {name}")
        return name

    def pin(self, name, pin):
        master, pins = self.cell(name)
        info = self.netlist.pin_info.get(master, {})
        if pin not in info and not any(bus == pin.split("[")[0] for bus in info):
            fail(f"{name} ({master}) has no pin {pin}")
        if pin in INSERTED_PINS:
            fail(f"edit on scan pin {name}/{pin}: the synthesis netlist has no scan")
        return pins

    def new_cell(self, name, master):
        if name in self.cells:
            fail(f"new cell {name} is already in the netlist")
        if master not in self.netlist.pin_info:
            fail(f"no LEF for {master} of new cell {name}")
        self.cells[name] = [master, {}]
        self.shape[name] = None
        self.added.append(name)

    def apply(self, path):
        renames = {}
        swept = []
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            verb = words[0]
            if verb in ("cell", "flop") and len(words) == 3:
                self.new_cell(words[1], words[2])
            elif verb == "net" and len(words) == 2:
                if words[1] in self.nets:
                    fail(f"new net {words[1]} is already in the netlist")
                self.nets.add(words[1])
            elif verb in ("connect", "reconnect") and len(words) == 4:
                pins = self.pin(words[1], words[2])
                if verb == "connect" and pins.get(words[2]) is not None:
                    fail(f"line {number}: {words[1]}/{words[2]} is connected already")
                pins[words[2]] = self.net(words[3])
            elif verb == "tie" and len(words) == 4 and words[3] in TIE_MASTERS:
                pins = self.pin(words[1], words[2])
                name = f"eco_tie_{self.ties}"
                self.new_cell(name, TIE_MASTERS[words[3]])
                self.nets.add(f"{name}_net")
                self.cells[name][1][words[3]] = f"{name}_net"
                pins[words[2]] = f"{name}_net"
                self.ties += 1
            elif verb == "clock" and len(words) == 5:
                root = self.cell(words[3])[1].get(words[4])
                if root is None:
                    fail(f"line {number}: clock root {words[3]}/{words[4]} drives no net")
                self.pin(words[1], words[2])[words[2]] = root
            elif verb == "remove" and len(words) == 2:
                self.cell(words[1])
                del self.cells[words[1]]
                self.removed.append(words[1])
            elif verb == "sweep" and len(words) == 2:
                self.cell(words[1])
                swept.append(words[1])
            elif verb == "rename" and len(words) == 3:
                self.cell(words[1])
                renames[words[1]] = words[2]
            else:
                fail(f"line {number} of {path} is not an edit of a synthesis netlist: '{line}'")
        # a swept gate may drive only other swept gates
        sweeping = set(swept)
        loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            info = self.netlist.pin_info[master]
            for pin, net in pins.items():
                if net is not None and info.get(pin, info.get(pin.split("[")[0], ["INPUT"]))[0] != "OUTPUT":
                    loads[net].append(name)
        for name in swept:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                if self.netlist.pin_info[master][pin][0] != "OUTPUT" or net is None:
                    continue
                if net in self.netlist.ports:
                    fail(f"swept gate {name} drives port {net}")
                staying = [load for load in loads.get(net, []) if load not in sweeping]
                if staying:
                    fail(f"swept gate {name} still drives {staying[0]}")
        for name in swept:
            del self.cells[name]
        self.swept = swept
        for old, new in renames.items():
            if new in self.cells:
                fail(f"rename of {old} to {new}, which is already a cell")
            self.cells[new] = self.cells.pop(old)
            self.shape[new] = self.shape.pop(old)
        self.renamed = len(renames)

    @staticmethod
    def reference(name, ports):
        if name is None:
            return ""
        if re.match(r"^\d+'[bh]", name) or IDENTIFIER.match(name) or name in ports:
            return name
        return f"\\{name} "

    def write(self, path, source, edits):
        ports = self.netlist.ports
        header = []
        for line in self.netlist.path.read_text().splitlines():
            stripped = line.strip()
            if stripped.startswith(("wire ", "assign ")) or stripped.split(" ", 1)[0] in self.netlist.pin_info:
                break
            if stripped.startswith("/*"):
                continue
            header.append(line)
        used = set()
        body = []
        for name, (master, pins) in self.cells.items():
            shape = self.shape.get(name)
            order = list(shape) if shape else []
            texts = []
            written = set()
            for pin in order:
                if isinstance(shape[pin], list):
                    bits = [pins.get(f"{pin}[{len(shape[pin]) - 1 - offset}]") for offset in range(len(shape[pin]))]
                    used.update(bit for bit in bits if bit is not None)
                    texts.append(f".{pin}({{ {', '.join(self.reference(bit, ports) for bit in bits)} }})")
                    written.update(f"{pin}[{index}]" for index in range(len(bits)))
                else:
                    texts.append(f".{pin}({self.reference(pins.get(pin), ports)})")
                    written.add(pin)
                    if pins.get(pin) is not None:
                        used.add(pins[pin])
            for pin, net in pins.items():
                if pin not in written:
                    if "[" in pin:
                        fail(f"{name}: bus pin bit {pin} of a new cell is not written")
                    texts.append(f".{pin}({self.reference(net, ports)})")
                    if net is not None:
                        used.add(net)
            body.append(f"  {master} {self.reference(name, {})} (\n    " + ",\n    ".join(texts) + "\n  );")
        wires = sorted(net for net in used if net not in ports and not re.match(r"^\d+'", net))
        text = [f"/* made by scripts/eco_patch.py apply: {source} with the edits of {edits} */"] + header
        text += [f"  wire {self.reference(net, ports)};" for net in wires] + body + ["endmodule", ""]
        Path(path).write_text("\n".join(text))

    def check(self, path):
        """The patched netlist reads back, every new gate has all its inputs, and no net that a
        patched pin reads is left without a driver."""
        lef = (self.netlist.pin_info, self.netlist.blocks)
        result = Netlist(path, lef)
        for name in self.added:
            if name not in result.cells:
                continue
            missing = [pin for pin in result.input_pins(name) if result.pins[name].get(pin) is None]
            if missing:
                fail(f"new cell {name} has no net on {', '.join(missing)}")
        undriven = sorted(net for net, loads in result.loads.items() if net not in result.driver
                          and not re.match(r"^\d+'", net) and any(load[0] != "PORT" for load in loads))
        before = {net for net in self.netlist.loads if net not in self.netlist.driver}
        new_undriven = [net for net in undriven if net not in before]
        if new_undriven:
            fail(f"{len(new_undriven)} nets are read and driven by nothing after the edits, such as "
                 f"{', '.join(new_undriven[:5])}")
        print(f"eco_patch: {len(self.added)} cells added ({self.ties} ties), {len(self.removed)} registers removed, "
              f"{len(self.swept)} gates swept, {self.renamed} registers renamed: {len(result.cells)} cells in {path}")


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
    names = sub.add_parser("names", help="registers of the two syntheses")
    names.add_argument("base")
    names.add_argument("patched")
    names.add_argument("--module", action="append", required=True)
    edits = sub.add_parser("edits", help="the edit list for the routed database")
    edits.add_argument("--base", required=True)
    edits.add_argument("--patched", required=True)
    edits.add_argument("--routed", required=True)
    edits.add_argument("--module", action="append", required=True)
    edits.add_argument("--skip-port", action="append", default=["scan_out*"])
    edits.add_argument("--liberty", default=str(LIBERTY))
    edits.add_argument("--out", required=True)
    floorplan = sub.add_parser("floorplan", help="failures of the floorplan check, release against ECO")
    floorplan.add_argument("release")
    floorplan.add_argument("eco")
    apply = sub.add_parser("apply", help="the edit list applied to a synthesis netlist")
    apply.add_argument("netlist")
    apply.add_argument("edits")
    apply.add_argument("--out", required=True)
    selftest = sub.add_parser("selftest", help="bad inputs that must fail")
    selftest.add_argument("folder")
    args = parser.parse_args()

    if args.command == "floorplan":
        compare_floorplan(args.release, args.eco)
        return
    lef = read_lefs([KIT / "lef" / name for name in LEFS])
    if args.command == "names":
        check_register_names(Netlist(args.base, lef), Netlist(args.patched, lef), args.module)
    elif args.command == "edits":
        check_scan_twin(args.liberty)
        base, patched, routed = Netlist(args.base, lef), Netlist(args.patched, lef), Netlist(args.routed, lef)
        check_register_names(base, patched, args.module)
        patch = Patch(base, patched, routed, args.module, args.skip_port, read_functions())
        patch.work_out()
        patch.sweep()
        patch.report()
        patch.write(args.out)
    elif args.command == "apply":
        patch = NetlistPatch(Netlist(args.netlist, lef))
        patch.apply(args.edits)
        patch.write(args.out, args.netlist, args.edits)
        patch.check(args.out)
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
