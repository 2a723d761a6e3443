#!/usr/bin/env python3
"""Register power of a sign-off run, bank by bank, as the census that clock gating is planned from."""

import argparse
import gzip
import json
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

HOLDING = 0.20
THRESHOLDS = (0.10, 0.25, 0.50)
GOAL = 0.85
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "registers", "workload_ns")

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
PIN = re.compile(r'^\s*(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)')
GROUP = re.compile(r"^\s*(\w+)\s*\([^)]*\)\s*\{")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONNECTIONS = re.compile(r"\s*(?:\.\w+\s*\([^()]*\)\s*,?\s*)*")


def fail(message):
    raise SystemExit(f"FAIL {message}")


def lines(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        yield from handle


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")
    if not math.isfinite(value) or value < 0:
        fail(f"{where}: '{text}' is out of range")
    return value


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        fail(f"no file {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        fail(f"{path} holds no figures")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(run):
    path = run / "power" / "instances.tsv"
    power = {}
    for count, line in enumerate(lines(path), 1):
        fields = line.rstrip("\n").split("\t")
        if count == 1:
            if fields != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path} has no instance header")
            continue
        if len(fields) != 6:
            fail(f"{path}:{count} cannot be read")
        where = f"{path}:{count}"
        power[fields[0]] = (fields[1], *(number(field, where) for field in fields[2:]))
    if not power:
        fail(f"{path} lists no instance")
    return power


def read_groups(run):
    path = run / "power" / "clocks.log"
    groups, clocks, finished = defaultdict(set), {}, False
    for count, line in enumerate(lines(path), 1):
        fields = line.split()
        if fields[:1] == ["GROUP"] and len(fields) == 3:
            groups[fields[1]].add(fields[2])
        elif fields[:1] == ["CLOCK"] and len(fields) == 4:
            clocks[fields[1]] = number(fields[2], f"{path}:{count}")
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        else:
            fail(f"{path}:{count} cannot be read")
    if not finished:
        fail(f"{path} has no SCRIPT FINISHED: the classing run did not end")
    if not groups["sequential"] or not groups["clock"] or not clocks:
        fail(f"{path} gives no registers, clock cells or clocks")
    return groups, clocks


def read_activity(path):
    activity, trailer = {}, None
    for count, line in enumerate(lines(path), 1):
        found = ACTIVITY.match(line.rstrip("\n")) if trailer is None else None
        if found:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            where = f"{path}:{count}"
            activity[name] = (number(found.group(2), where), number(found.group(3), where))
        elif trailer is not None or line.startswith("foreach "):
            trailer = (trailer or "") + line
        else:
            fail(f"{path}:{count} cannot be read")
    # the rates end with the loop that applies them, so a file cut at a line boundary fails too
    if trailer is None or "set_power_pin_activity" not in trailer:
        fail(f"{path} ends before the loop that applies its rates")
    return activity


def library_paths(run):
    path = run / "power" / "power.tcl"
    for line in lines(path):
        if line.startswith("set ::so::libs "):
            return [(path.parent / name) for name in re.findall(r'"([^"]+)"', line)]
    fail(f"{path} names no Liberty files")


def read_liberty(paths, macro_files):
    cells = {}
    for path in paths:
        cell = pin = table = None
        energy_unit = set()
        for count, line in enumerate(lines(path), 1):
            found = CELL.match(line)
            if found:
                cell, pin, table = found.group(1), None, None
                cells[cell] = {"pins": {}, "clocks": set(), "energy": defaultdict(list), "macro": path in macro_files}
                continue
            if re.match(r"^\s*capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", line, re.I):
                energy_unit.add("pf")
            if re.match(r'^\s*voltage_unit\s*:\s*"1V"', line):
                energy_unit.add("volt")
            if cell is None:
                continue
            found = PIN.match(line)
            if found:
                pin, table = (None if found.group(1) == "pg_pin" else found.group(2)), None
                continue
            if pin is None:
                continue
            found = GROUP.match(line)
            if found:
                table = found.group(1) if found.group(1) in ("rise_power", "fall_power") else None
            found = re.match(r"^\s*direction\s*:\s*(\w+)", line)
            if found:
                cells[cell]["pins"].setdefault(pin, found.group(1))
            if re.match(r"^\s*clock\s*:\s*true", line):
                cells[cell]["clocks"].add(pin)
            found = re.match(r'^\s*values\s*\(\s*"([^"]*)"', line)
            if found and table and cells[cell]["macro"]:
                where = f"{path}:{count}"
                cells[cell]["energy"][pin] += [number(value, where) for value in found.group(1).split(",")]
        # macro energies are read as pJ, which holds for a 1 pF load unit at 1 V
        if path in macro_files and energy_unit != {"pf", "volt"}:
            fail(f"{path} is not in pF and V, so its internal energy is not in pJ")
    return cells


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    text = path.read_text()
    instances, ports, line = {}, {}, 1
    for statement in text.split(";"):
        start = line
        line += statement.count("\n")
        statement = statement.strip()
        if statement.startswith("module ") or statement in ("", "endmodule"):
            continue
        found = DECLARATION.match(statement)
        if found:
            kind, high, low, name = found.groups()
            if kind == "wire":
                continue
            name = plain(name)
            if high is None:
                ports[name] = kind
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = kind
            continue
        found = INSTANCE.match(statement)
        if not found or not CONNECTIONS.fullmatch(found.group(3)):
            fail(f"{path}:{start} cannot be read: {statement[:80]}")
        cell, name, body = found.groups()
        pins = {}
        for pin, value in CONNECTION.findall(body):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [plain(net) for net in value.strip("{}").split(",") if net.strip()]
            elif value:
                pins[pin] = [plain(value)]
        if pins:
            instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances, ports


def connect(instances, ports, cells):
    drivers, loads = {}, defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name] = ("port", name)
    for name, (cell, pins) in instances.items():
        if cell not in cells:
            fail(f"instance {name}: no Liberty for {cell}")
        for pin, nets in pins.items():
            direction = cells[cell]["pins"].get(pin)
            if direction is None:
                fail(f"instance {name}: {cell} has no pin {pin}")
            for net in nets:
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(net, drivers, instances, cells, tree, sources, known, path=()):
    if net in known:
        return known[net]
    if net in path:
        fail(f"the clock tree loops at net {net}")
    driver = drivers.get(net)
    found = set()
    if driver and driver[0] == "port":
        found = {driver[1]} & set(sources)
    elif driver and driver[0] in tree:
        cell, pins = instances[driver[0]]
        for pin, nets in pins.items():
            if cells[cell]["pins"][pin] == "input":
                for upper in nets:
                    found |= trace_clocks(upper, drivers, instances, cells, tree, sources, known, path + (net,))
    known[net] = found
    return found


def bank_of(name):
    register = re.sub(r"\$[^.]*$", "", name)
    return re.sub(r"\[\d+\]", "", register)


def has_enable(name):
    found = re.search(r"\$_([A-Z]+)_", name)
    return bool(found) and found.group(1).endswith("E")


def census(run, netlist, activity_path):
    figures = read_report(run)
    power = read_instances(run)
    groups, sources = read_groups(run)
    activity = read_activity(activity_path)
    macro_files = set((run / "power").glob("macro*.lib"))
    cells = read_liberty(library_paths(run), macro_files)
    instances, ports = read_netlist(netlist)
    drivers, loads = connect(instances, ports, cells)

    tree = groups["clock"]
    registers, macros = [], []
    for name in sorted(groups["sequential"]):
        if name not in power:
            fail(f"register {name} is not in instances.tsv")
        if name not in instances:
            fail(f"register {name} is not in the netlist {netlist}")
        (macros if cells[power[name][0]]["macro"] else registers).append(name)
    if len(registers) != int(figures["registers"]):
        fail(f"{len(registers)} registers found, the run reports {int(figures['registers'])}")
    for name in tree:
        if name not in power or name not in instances:
            fail(f"clock cell {name} is not in both instances.tsv and the netlist")

    # clock, domain and rates of each register
    known, flops = {}, {}
    for name in registers:
        cell, pins = instances[name]
        clock_pins = sorted(cells[cell]["clocks"])
        outputs = sorted(pin for pin, direction in cells[cell]["pins"].items() if direction == "output")
        if len(clock_pins) != 1 or not outputs:
            fail(f"register {name} ({cell}) has no single clock pin and an output")
        clock_pin, output = clock_pins[0], outputs[0]
        if clock_pin not in pins:
            fail(f"register {name} has no net on {clock_pin}")
        net = pins[clock_pin][0]
        domains = trace_clocks(net, drivers, instances, cells, tree, sources, known)
        if len(domains) != 1:
            fail(f"register {name}: its clock net {net} reaches {sorted(domains) or 'no clock'}")
        for pin in (output, clock_pin):
            if f"{name}.{pin}" not in activity:
                fail(f"register {name} has no activity on {pin}")
        edges = activity[f"{name}.{clock_pin}"][0] / 2
        if edges <= 0:
            fail(f"register {name} gets no clock in the workload")
        data = activity.get(f"{name}.D")
        flops[name] = {
            "cell": cell, "net": net, "domain": next(iter(domains)),
            "change": activity[f"{name}.{output}"][0] / edges, "edges": edges,
            "quiet": activity[f"{name}.{output}"][0] == 0 and data is not None and data[0] == 0,
            "internal": power[name][1], "total": power[name][4],
        }

    # clock pin power, from registers whose output and data never move
    samples = defaultdict(list)
    for flop in flops.values():
        samples[(flop["cell"], flop["domain"], flop["quiet"])].append(flop["internal"])
    for flop in flops.values():
        quiet = samples.get((flop["cell"], flop["domain"], True))
        reference = statistics.median(quiet) if quiet else min(samples[(flop["cell"], flop["domain"], False)])
        flop["clock"] = min(reference, flop["internal"])

    # leaf buffers share their power among their sinks
    kinds, leaf_other, trunk_fed = defaultdict(lambda: [0, 0.0]), 0.0, 0
    outputs_of = {}
    for name in tree:
        cell, pins = instances[name]
        nets = [net for pin, nets in pins.items() if cells[cell]["pins"][pin] == "output" for net in nets]
        outputs_of[name] = [load for net in nets for load in loads.get(net, [])]
    for name in tree:
        sinks = outputs_of[name]
        to_flops = [sink for sink, _ in sinks if sink in flops]
        to_tree = [sink for sink, _ in sinks if sink in tree]
        to_macros = [sink for sink, _ in sinks if sink in macros]
        watts = power[name][4]
        if to_flops and not to_tree:
            kind = "leaf buffers"
            share = watts / len(sinks)
            for sink in to_flops:
                flops[sink]["leaf"] = flops[sink].get("leaf", 0.0) + share
            leaf_other += share * (len(sinks) - len(to_flops))
        elif to_macros and len(to_macros) == len(sinks):
            kind = "macro clock buffers"
        elif to_tree:
            kind = "trunk, port buffers and OCC cells"
        else:
            kind = "other clock cells"
        kinds[kind][0] += 1
        kinds[kind][1] += watts
    for flop in flops.values():
        if "leaf" not in flop:
            flop["leaf"] = 0.0
            trunk_fed += 1

    # banks
    banks = defaultdict(list)
    for name, flop in flops.items():
        banks[(bank_of(name), flop["domain"])].append(name)
    rows = []
    for (bank, domain), names in banks.items():
        changes = [flops[name]["change"] for name in names]
        rows.append({
            "bank": bank, "unit": bank.split(".")[0], "domain": domain, "registers": len(names),
            "enable": sum(has_enable(name) for name in names),
            "change_mean": statistics.fmean(changes), "change_max": max(changes),
            "flop_mw": 1e3 * sum(flops[name]["total"] for name in names),
            "flop_clock_mw": 1e3 * sum(flops[name]["clock"] for name in names),
            "leaf_mw": 1e3 * sum(flops[name]["leaf"] for name in names),
        })
    for row in rows:
        row["flop_leaf_mw"] = row["flop_mw"] + row["leaf_mw"]
        row["holds"] = "yes" if row["change_mean"] < HOLDING else "no"
    rows.sort(key=lambda row: (-row["flop_leaf_mw"], row["bank"]))

    return {
        "figures": figures, "flops": flops, "rows": rows, "kinds": kinds, "leaf_other": leaf_other,
        "trunk_fed": trunk_fed, "tree_mw": 1e3 * sum(power[name][4] for name in tree),
        "macros": macro_table(run, macros, power, cells, activity, figures),
    }


def macro_table(run, macros, power, cells, activity, figures):
    # sign-off gives each macro its Liberty power plus power.macro_mw, and the drop runs show the sum
    stated = {}
    for path in sorted((run / "ir").glob("*.tcl")):
        for line in lines(path):
            if line.startswith("set ::so::watts "):
                tokens = [re.sub(r"\\(.)", r"\1", token) for token in re.findall(r'"((?:[^"\\]|\\.)*)"', line)]
                for name, watts in zip(tokens[::2], tokens[1::2]):
                    if name in macros:
                        stated.setdefault(name, set()).add(number(watts, str(path)))
    table = []
    for name in macros:
        cell, internal, switching, leakage, total = power[name]
        if len(stated.get(name, ())) != 1:
            fail(f"macro {name}: the drop runs give it no single power")
        clock = 0.0
        for pin in sorted(cells[cell]["clocks"]):
            energies = cells[cell]["energy"].get(pin)
            key = f"{name}.{pin}"
            if not energies or key not in activity:
                fail(f"macro {name}: no clock energy or activity for {pin}")
            clock += statistics.fmean(energies) * 1e-12 * activity[key][0]
        table.append({
            "instance": name, "cell": cell, "clock_mw": 1e3 * clock, "other_mw": 1e3 * (internal - clock),
            "switching_mw": 1e3 * switching, "leakage_mw": 1e3 * leakage, "liberty_mw": 1e3 * total,
            "added_mw": 1e3 * (stated[name].pop() - total),
            "rates": ", ".join(f"{pin} {activity[f'{name}.{pin}'][0]:.4g}/s" for pin in sorted(cells[cell]["clocks"])),
        })
    reported = figures["macro_power_mw"]
    summed = sum(row["liberty_mw"] + row["added_mw"] for row in table)
    if abs(summed - reported) > 1e-3 * max(reported, 1.0):
        fail(f"macro power adds up to {summed:.3f} mW, the run reports {reported:.3f} mW")
    return table


def write_tsv(path, rows):
    columns = ["bank", "unit", "domain", "registers", "enable", "change_mean", "change_max",
               "flop_mw", "flop_clock_mw", "leaf_mw", "flop_leaf_mw", "holds"]
    with open(path, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(f"{row[column]:.4f}" if isinstance(row[column], float) else str(row[column])
                                   for column in columns) + "\n")


def savings(rows, flops):
    gate_cost = {}
    for domain in {flop["domain"] for flop in flops.values()}:
        gate_cost[domain] = 1e3 * statistics.median(flop["clock"] for flop in flops.values() if flop["domain"] == domain)
    results = []
    for threshold in THRESHOLDS:
        chosen = [row for row in rows if row["change_mean"] < threshold]
        cost = sum(gate_cost[row["domain"]] for row in chosen)
        held_mean = sum((row["flop_clock_mw"] + row["leaf_mw"]) * (1 - row["change_mean"]) for row in chosen)
        # a bit of random data changes on half the loads, so twice the busiest bit is a cautious load rate
        held_loads = sum((row["flop_clock_mw"] + row["leaf_mw"]) * max(0.0, 1 - 2 * row["change_max"]) for row in chosen)
        results.append((threshold, len(chosen), sum(row["registers"] for row in chosen), cost,
                        held_mean - cost, held_loads - cost))
    return gate_cost, results


def report(result, tsv):
    figures, flops, rows = result["figures"], result["flops"], result["rows"]
    logic = figures["power_mw"] - figures["macro_power_mw"]
    flop_mw = 1e3 * sum(flop["total"] for flop in flops.values())
    for label, ours, theirs in (("register", flop_mw, figures["sequential_power_mw"]),
                                ("clock cell", result["tree_mw"], figures["clock_power_mw"])):
        if abs(ours - theirs) > 0.01 * theirs:
            fail(f"{label} power adds up to {ours:.3f} mW, the run reports {theirs:.3f} mW")

    print(f"power {figures['power_mw']:.2f} mW, logic {logic:.2f} mW, clock {figures['clock_power_mw']:.2f}, "
          f"sequential {figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, "
          f"macro {figures['macro_power_mw']:.2f} (workload {figures['workload_ns']:.0f} ns)")

    print("\ndomain     registers  clock_mhz  change_mean  flop_mw  flop_clock_mw  leaf_mw")
    for domain in sorted({flop["domain"] for flop in flops.values()}):
        members = [flop for flop in flops.values() if flop["domain"] == domain]
        print(f"{domain:10} {len(members):9d} {statistics.median(f['edges'] for f in members) / 1e6:10.1f} "
              f"{statistics.fmean(f['change'] for f in members):12.4f} {1e3 * sum(f['total'] for f in members):8.3f} "
              f"{1e3 * sum(f['clock'] for f in members):14.3f} {1e3 * sum(f['leaf'] for f in members):8.3f}")

    print("\nunit                 banks  registers  change_mean  flop_mw  flop_clock_mw  leaf_mw")
    for unit in sorted({row["unit"] for row in rows}):
        members = [row for row in rows if row["unit"] == unit]
        count = sum(row["registers"] for row in members)
        mean = sum(row["change_mean"] * row["registers"] for row in members) / count
        print(f"{unit:20} {len(members):5d} {count:10d} {mean:12.4f} {sum(r['flop_mw'] for r in members):8.3f} "
              f"{sum(r['flop_clock_mw'] for r in members):14.3f} {sum(r['leaf_mw'] for r in members):8.3f}")

    print("\nclock cells                        count  mw")
    for kind, (count, watts) in sorted(result["kinds"].items()):
        print(f"{kind:34} {count:5d}  {1e3 * watts:.3f}")
    leaf = sum(flop["leaf"] for flop in flops.values())
    print(f"leaf power shared to registers {1e3 * leaf:.3f} mW, to other sinks {1e3 * result['leaf_other']:.3f} mW; "
          f"{result['trunk_fed']} registers hang on no leaf buffer")

    print(f"\n{len(rows)} banks in {tsv}; the largest:")
    for row in rows[:10]:
        print(f"  {row['bank']:48} {row['domain']:8} {row['registers']:5d}  change {row['change_mean']:.3f}  "
              f"{row['flop_leaf_mw']:.3f} mW")

    gate_cost, results = savings(rows, flops)
    wanted = (1 - GOAL) * logic
    print("\ngating every bank that changes in fewer than X of its cycles (one gate per bank, "
          + ", ".join(f"{domain} {cost * 1e3:.2f} uW" for domain, cost in sorted(gate_cost.items())) + ")")
    print("X     banks  registers  gates_mw  saved_mw (held 1 - mean)  saved_mw (held 1 - 2 x busiest)")
    for threshold, count, registers, cost, saved_mean, saved_loads in results:
        print(f"{threshold:4.0%} {count:6d} {registers:10d} {cost:9.3f} {saved_mean:25.3f} {saved_loads:32.3f}")
    print(f"goal: logic power at most {GOAL:.0%} of {logic:.2f} mW, so {wanted:.2f} mW to recover")

    if not result["macros"]:
        return
    print("\nmacro                                    cell               clock_mw  other_mw  leakage_mw  liberty_mw  added_mw")
    for row in result["macros"]:
        print(f"{row['instance']:40} {row['cell']:18} {row['clock_mw']:8.3f} {row['other_mw'] + row['switching_mw']:9.3f} "
              f"{row['leakage_mw']:11.3f} {row['liberty_mw']:11.3f} {row['added_mw']:9.3f}  ({row['rates']})")
    liberty = sum(row["liberty_mw"] for row in result["macros"])
    added = sum(row["added_mw"] for row in result["macros"])
    print(f"macro total {liberty + added:.3f} mW: {liberty:.3f} from Liberty, {added:.3f} added per instance")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (with power/, activity/, ir/ and report.json)")
    parser.add_argument("netlist", help="routed netlist of the layout that the run signed off")
    parser.add_argument("output", help="bank table to write (TSV)")
    parser.add_argument("--activity", help="activity file to use in place of the run's own")
    args = parser.parse_args()
    run = Path(args.run)
    activity = Path(args.activity) if args.activity else run / "activity" / "activity.tcl"
    result = census(run, args.netlist, activity)
    write_tsv(args.output, result["rows"])
    report(result, args.output)


if __name__ == "__main__":
    sys.exit(main())
