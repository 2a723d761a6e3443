#!/usr/bin/env python3
"""Gives the capture bench its taps into a flit_dll netlist, and reads the captured patterns: the
masks from the zero-delay runs with unknown sources, and the comparison of a timed run with the
zero-delay one."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import is_buffer, is_inverter, read_netlist  # noqa: E402
from scan_shift import CHAIN_COUNT, read_description  # noqa: E402

DOMAINS = {"core": ("core_clk", "u_occ_core"), "pclk": ("pclk", "u_occ_pclk")}
MACRO_MODELS = Path("tb/macros")
SEQUENTIAL = ("SDFH", "DFF")
SHOWN = 20
USAGE = ("usage: capture.py taps MASKS NETLIST DESCRIPTION OUTPUT BANKS | masks DESCRIPTION BANKS MASKS OCC RUNS OUTPUT"
         " | compare DESCRIPTION BANKS MASKED OCC EXPECTED RESULT")


def fail(message):
    sys.exit(f"capture: {message}")


def read_masks(path):
    """Groups of unknown sources: name to (patterns, reason), in the order of the file."""
    path = Path(path)
    if not path.is_file():
        fail(f"no list of unknown sources at {path}")
    groups = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split(None, 2)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3 or not re.fullmatch(r"[a-z]+", words[0]):
            fail(f"{path}:{number}: a group needs a name, instance patterns and a reason")
        if words[0] in groups:
            fail(f"{path}:{number}: group {words[0]} listed twice")
        if (words[0] == "other") != (words[1] == "-"):
            fail(f"{path}:{number}: the group other, and only it, forces nothing and gives - for its patterns")
        patterns = [re.compile(".*".join(map(re.escape, pattern.split("*")))) for pattern in words[1].split(",")]
        groups[words[0]] = (patterns, words[2].strip())
    if "other" not in groups:
        fail(f"{path} has no group other, for the sources of the stopped domain")
    return groups


def macro_models():
    """Each SRAM model: its read data port, the depth of its array and its read clock."""
    models = {}
    for path in sorted(MACRO_MODELS.glob("*.sv")):
        text = path.read_text()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        output = re.findall(r"^\s*output\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M)
        depth = re.search(r"\bmemory\s*\[\s*0\s*:\s*(\d+)\s*\]", text)
        inputs = re.findall(r"^\s*input\s+logic\s+(?:\[[^]]*\]\s*)?(\w+)", text, re.M)
        clock = "rclk" if "rclk" in inputs else "clk"
        if not module or len(output) != 1 or not depth or clock not in inputs:
            fail(f"cannot read the SRAM model {path}")
        models[module.group(1)] = (output[0], int(depth.group(1)) + 1, clock)
    if not models:
        fail(f"no SRAM models in {MACRO_MODELS}")
    return models


def clock_root(net, cells, drivers, roots):
    """The domain whose OCC output reaches a clock pin through buffers, inverters and clock gates,
    and the gate nearest the pin."""
    gate = None
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return None, None
        if name in roots:
            return roots[name], gate
        master, pins = cells[name]
        if master.startswith("ICG"):
            gate = gate or name
            net = pins.get("CLK")
        elif is_buffer(master) or is_inverter(master):
            net = pins.get("A")
        else:
            return None, None
    return None, None


def escaped(name):
    return f"capture_tb.dut.\\{name} "


def write_taps(masks, netlist, description, output, banks):
    groups = read_masks(masks)
    models = macro_models()
    cells, drivers = read_netlist(netlist)
    roots = {f"{occ}.u_mode_mux.u_cell": domain for domain, (_, occ) in DOMAINS.items()}

    # sources: every flop and SRAM below an OCC, with its domain and clock gate; the OCC's own
    # registers run ahead of it and stay known
    sources = {}
    gates = []
    for name, (master, pins) in sorted(cells.items()):
        if master.startswith(SEQUENTIAL):
            domain, gate = clock_root(pins.get("CLK"), cells, drivers, roots)
            if domain:
                sources[name] = ("flop", domain, gate)
        elif master in models:
            domain, gate = clock_root(pins.get(models[master][2]), cells, drivers, roots)
            if not domain:
                fail(f"the read clock of SRAM {name} comes from no OCC")
            sources[name] = (master, domain, gate)
        elif master.startswith("ICG") and not name.startswith(tuple(occ + "." for _, occ in DOMAINS.values())):
            domain, _ = clock_root(pins.get("CLK"), cells, drivers, roots)
            if not domain or "GCLK" not in pins:
                fail(f"clock gate {name} is not clocked from an OCC")
            gates.append((name, domain))
    if not gates:
        fail(f"no clock gates in {netlist}")
    if {gate for _, _, gate in sources.values() if gate} != {name for name, _ in gates}:
        fail(f"the clock gates of {netlist} and the gates above its flops differ")

    members = {}
    for group, (patterns, _) in groups.items():
        if group == "other":
            continue
        members[group] = [name for name in sources if any(pattern.fullmatch(name) for pattern in patterns)]
        if not members[group]:
            fail(f"{masks}: group {group} names no flop or SRAM of {netlist} below an OCC")

    # a flop's output and an SRAM's read data are forced; the SRAM model keeps X in its read data
    # after the release until its next read
    tasks = []
    for action in ("set", "release"):
        tasks.append(f"  task automatic {action}_unknown(string group);")
        tasks.append("    case (group)")
        for group, names in members.items():
            tasks.append(f'      "{group}": begin')
            for name in names:
                kind = sources[name][0]
                pin = models[kind][0] if kind in models else "QN" if "QN" in cells[name][1] else "Q"
                tasks.append(f"        force {escaped(name)}.{pin} = 'x;" if action == "set"
                             else f"        release {escaped(name)}.{pin};")
            tasks.append("      end")
        tasks.append('      default: $fatal(1, "no group %s of unknown sources", group);')
        tasks.append("    endcase")
        tasks.append("  endtask")
        tasks.append("")

    clocks = chain_clocks(description)
    domains = {clock: domain for domain, (clock, _) in DOMAINS.items()}
    if sorted(clocks) != list(range(CHAIN_COUNT)) or any(clock not in domains for clock in clocks.values()):
        fail(f"{description} gives the chains clocks {clocks}")

    text = "\n".join([
        "`timescale 1ns/1ps",
        "",
        f"// written by scripts/capture.py from {masks}, {netlist} and {description}",
        "module capture_taps;",
        "",
        f"  localparam int GATES = {len(gates)};",
        "",
        "  wire [GATES-1:0] gate_clock;",
        "  string gate_name [GATES];",
        "  string gate_domain [GATES];",
        "  int gate_pulses [GATES];",
        "  int gate_last [GATES];",
        f"  string chain_domain [{CHAIN_COUNT}];",
        "",
        *[f"  assign gate_clock[{index}] = {escaped(name)}.GCLK;" for index, (name, _) in enumerate(gates)],
        "",
        "  for (genvar index = 0; index < GATES; index++) begin : g_count",
        "    always @(posedge gate_clock[index]) begin",
        "      if (capture_tb.counting) begin",
        "        gate_pulses[index]++;",
        "        gate_last[index] = capture_tb.use_pclk ? capture_tb.pclk_pulses : capture_tb.core_pulses;",
        "      end",
        "    end",
        "  end",
        "",
        "  initial begin",
        *[f'    gate_name[{index}] = "{name}";\n    gate_domain[{index}] = "{domain}";'
          for index, (name, domain) in enumerate(gates)],
        *[f'    chain_domain[{index}] = "{domains[clock]}";' for index, clock in sorted(clocks.items())],
        "  end",
        "",
        *tasks,
        "endmodule",
        "",
    ])
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text)
    Path(banks).write_text("".join(f"{name}\t{gate or '-'}\n" for name, (kind, _, gate) in sources.items()
                                   if kind == "flop"))
    counts = ", ".join(f"{group} {len(names)}" for group, names in members.items())
    print(f"capture: {len(gates)} clock gates tapped, forced sources by group: {counts}")


def chain_clocks(description):
    clocks = {}
    for line in Path(description).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            clocks[int(words[1])] = words[4]
    return clocks


def read_run(path, chains):
    """Stored bit of every flop after the load and after the capture, from the streams of a run."""
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no captured pattern at {path}")
    shifts = None
    streams = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["shifts"] and len(words) == 2 and words[1].isdigit():
            shifts = int(words[1])
        elif len(words) == 3 and words[0] in ("loaded", "unloaded") and words[1].isdigit() \
                and re.fullmatch(r"[01x]+", words[2]):
            streams[words[0], int(words[1])] = words[2]
        else:
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
    if shifts is None:
        fail(f"{path} gives no shift count")

    flops = {}
    flip = {"0": "1", "1": "0", "x": "x"}
    for index, (length, inverted, members) in chains.items():
        loaded, unloaded = streams.get(("loaded", index)), streams.get(("unloaded", index))
        if loaded is None or unloaded is None or len(loaded) != shifts or len(unloaded) != shifts:
            fail(f"{path}: chain {index} lacks a stream of {shifts} bits")
        if length > shifts:
            fail(f"{path}: chain {index} is longer than the {shifts} shifts")
        # the flop at position k holds the bit shifted in k edges before the last, and unloads at
        # scan out after length - 1 - k edges
        for position, (stored_inverted, name) in enumerate(members):
            before = loaded[shifts - 1 - position]
            after = unloaded[length - 1 - position]
            if stored_inverted:
                before = flip[before]
            if stored_inverted ^ inverted:
                after = flip[after]
            flops[name] = (index, position, before, after)
    return flops


def domain_of(occ, description):
    if occ not in DOMAINS:
        fail(f"no OCC {occ}, expected one of {', '.join(DOMAINS)}")
    clock = DOMAINS[occ][0]
    return clock, {index for index, chain_clock in chain_clocks(description).items() if chain_clock == clock}


def read_banks(path, flops):
    """The clock gate above each flop of the chains, or None for an ungated flop."""
    path = Path(path)
    if not path.is_file():
        fail(f"no bank listing at {path}")
    gates = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 2 or not words[0] or not words[1]:
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
        gates[words[0]] = None if words[1] == "-" else words[1]
    missing = [name for name in flops if name not in gates]
    if missing:
        fail(f"{path} gives no clock for {len(missing)} flops of the chains, the first {missing[0]}")
    return gates


def counts_line(occ, clock, compared, masked, groups, flops, gates):
    by_group = ", ".join(f"{group} {sum(1 for kinds in masked.values() if group in kinds)}" for group in groups)
    changed = [name for name in compared if flops[name][2] != flops[name][3]]
    gated = sum(1 for name in changed if gates[name])
    ones = sum(1 for name in compared if flops[name][3] == "1")
    return (f"u_occ_{occ}: {len(compared) + len(masked)} bits of {clock}, {len(compared)} compared, "
            f"{len(masked)} masked ({by_group}), {len(changed)} changed by the capture ({gated} below clock gates), "
            f"{ones} captured as 1")


def write_masks(description, banks, masks, occ, runs, output):
    """Bits of the capturing domain that an unknown source turns to X in the zero-delay capture are
    masked with the reason of its group. The run with no unknown source must give every other bit
    as 0 or 1, and the stopped domain must unload what it loaded."""
    groups = read_masks(masks)
    chains = read_description(description)
    clock, own = domain_of(occ, description)
    expected = read_run(f"{runs}.txt", chains)
    gates = read_banks(banks, expected)
    masked = {}
    for group in groups:
        for name, (index, _, _, after) in read_run(f"{runs}_{group}.txt", chains).items():
            if index in own and after == "x":
                masked.setdefault(name, []).append(group)

    failures = []
    moved = 0
    for name, (index, position, before, after) in expected.items():
        if index not in own and after != before:
            moved += 1
            failures.append(f"MASK FAIL {name} (chain {index} position {position}) of the stopped domain "
                            f"loaded {before} and unloaded {after}")
        elif after == "x" and name not in masked:
            failures.append(f"MASK FAIL {name} (chain {index} position {position}) is unknown in the zero-delay "
                            f"capture and no group masks it")

    rows = [f"{name}\t{','.join(kinds)}\t{groups[kinds[0]][1]}\n" for name, kinds in sorted(masked.items())]
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text("".join(rows))

    compared = [name for name, (index, _, _, _) in expected.items() if index in own and name not in masked]
    print("MASK " + counts_line(occ, clock, compared, masked, groups, expected, gates))
    held = sum(1 for index, _, _, _ in expected.values() if index not in own)
    print(f"MASK {held} bits of the stopped domain, {held - moved} unloaded as loaded")
    for line in failures[:SHOWN]:
        print(line)
    if failures:
        print(f"MASK FAIL {len(failures)} bits")
        sys.exit(1)
    print(f"MASK PASS {output}: {len(masked)} bits masked")


def compare(description, banks, masked_path, occ, expected_path, result_path):
    """Every bit that no group masks must be captured as at zero delay, and wrong bits are counted
    by the clock gate above them, or by register for ungated flops."""
    chains = read_description(description)
    clock, own = domain_of(occ, description)
    masked_path = Path(masked_path)
    if not masked_path.is_file():
        fail(f"no mask listing at {masked_path}")
    masked = {}
    for number, line in enumerate(masked_path.read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 3 or not words[2]:
            fail(f"{masked_path}:{number}: cannot read '{line[:60]}'")
        masked[words[0]] = words[1].split(",")
    expected = read_run(expected_path, chains)
    result = read_run(result_path, chains)
    gates = read_banks(banks, expected)
    if set(expected) != set(result) or any(name not in expected or expected[name][0] not in own for name in masked):
        fail(f"{expected_path}, {result_path} and {masked_path} do not name the same flops of {clock}")

    wrong = []
    for name, (index, position, before, after) in expected.items():
        if name in masked:
            continue
        if after == "x":
            fail(f"{name} is unknown in {expected_path} and not masked")
        if result[name][2] != before:
            fail(f"{name} loaded {result[name][2]} in {result_path} and {before} in {expected_path}")
        if result[name][3] != after:
            wrong.append((name, index, position, result[name][3], after))

    groups = sorted({kind for kinds in masked.values() for kind in kinds})
    compared = [name for name, (index, _, _, _) in expected.items() if index in own and name not in masked]
    print(f"COMPARE {result_path} against {expected_path}")
    print("COMPARE " + counts_line(occ, clock, compared, masked, groups, expected, gates))
    held = sum(1 for index, _, _, _ in expected.values() if index not in own)
    print(f"COMPARE {held} bits of the stopped domain compared")
    for name, index, position, got, want in wrong[:SHOWN]:
        print(f"COMPARE FAIL {name} (chain {index} position {position}): captured {got}, expected {want}")
    if wrong:
        places = {}
        for name, *_ in wrong:
            place = f"below {gates[name]}" if gates[name] else "in " + re.sub(r"\[\d+\]$", "", name.split("$")[0])
            places[place] = places.get(place, 0) + 1
        for place, count in sorted(places.items(), key=lambda item: (-item[1], item[0]))[:SHOWN]:
            print(f"COMPARE FAIL {count} bits wrong {place}")
        print(f"COMPARE FAIL {len(wrong)} of {len(expected) - len(masked)} bits differ from the zero-delay capture")
        sys.exit(1)
    print(f"COMPARE PASS u_occ_{occ}: {len(expected) - len(masked)} bits as at zero delay")


def main():
    if len(sys.argv) == 7 and sys.argv[1] == "taps":
        write_taps(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "masks":
        write_masks(*sys.argv[2:])
    elif len(sys.argv) == 8 and sys.argv[1] == "compare":
        compare(*sys.argv[2:])
    else:
        fail(USAGE)


if __name__ == "__main__":
    main()
