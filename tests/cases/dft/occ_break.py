"""Writes a copy of a prepared netlist with a faulty OCC, which the OCC bench must fail on.

Usage: occ_break.py three|ungated OCC FILELIST OUTDIR
"""
import pathlib
import re
import sys

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def connect(name):
    # an escaped name ends at white space
    return name + " " if name.startswith("\\") else name


def main():
    mode, occ, file_list, out_dir = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3]), pathlib.Path(sys.argv[4])
    if mode not in ("three", "ungated"):
        sys.exit("mode is three or ungated")
    out_dir.mkdir(parents=True, exist_ok=True)
    files = file_list.read_text().split()
    netlist = next((name for name in files if name.endswith("netlist.v")), None)
    if netlist is None:
        sys.exit(f"no netlist.v in {file_list}")

    text = pathlib.Path(netlist).read_text()
    gate = re.search(r"^\s*ICG\w+\s+\\" + re.escape(f"{occ}.u_capture_gate.u_cell") + r"\s+\(.*?\);\n", text, re.M | re.S)
    if not gate:
        sys.exit(f"no capture gate of {occ} in the netlist")
    pins = {name: net.strip() for name, net in PIN.findall(gate.group(0))}
    if not {"CLK", "ENA", "GCLK"} <= set(pins):
        sys.exit(f"the capture gate of {occ} lacks a pin: {sorted(pins)}")
    clock, enable, gated = pins["CLK"], pins["ENA"], pins["GCLK"]
    prefix = f"{occ}_case"

    # three: the gate's enable also rises one fast cycle early, decoded from the next state of the
    # pulse counter, so a request gives three pulses. A copy of the enable taken on the clock would
    # fall with no delay of its own and beat the SDF's wire delay on the gate's clock pin, so
    # the extra pulse would be lost in a timed run.
    if mode == "three":
        state = []
        for bit in (0, 1):
            flop = re.search(r"^\s*\w+\s+\\" + re.escape(f"{occ}.pulse_state[{bit}]") + r"\S*\s+\(.*?\);\n",
                             text, re.M | re.S)
            if not flop:
                sys.exit(f"no pulse_state[{bit}] flop of {occ} in the netlist")
            state.append(dict(PIN.findall(flop.group(0))).get("D", "").strip())
        if not all(state):
            sys.exit(f"a pulse_state flop of {occ} has no D pin")
        connection = re.search(r"\.ENA\(\s*" + re.escape(enable) + r"\s*\)", gate.group(0))
        if not connection:
            sys.exit(f"the enable of the capture gate of {occ} is not a plain net")
        replacement = (
            f" wire {prefix}_next;\n wire {prefix}_enable;\n"
            f" XOR2x1_ASAP7_75t_R {prefix}_next_state (.A({connect(state[0])}), .B({connect(state[1])}), .Y({prefix}_next));\n"
            f" OR2x2_ASAP7_75t_R {prefix}_widen (.A({connect(enable)}), .B({prefix}_next), .Y({prefix}_enable));\n"
            + gate.group(0)[:connection.start()] + f".ENA({prefix}_enable)" + gate.group(0)[connection.end():]
        )
    # ungated: an AND in place of the gate, so the enable switches the fast clock while it is high
    else:
        name = re.search(r"\\\S+", gate.group(0)).group(0)
        replacement = f" AND2x2_ASAP7_75t_R {name} (.A({connect(clock)}), .B({connect(enable)}), .Y({connect(gated)}));\n"

    text = text[:gate.start()] + replacement + text[gate.end():]
    copy = out_dir / "netlist.v"
    copy.write_text(text)
    files = [str(copy) if name == netlist else name for name in files]
    (out_dir / "files").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
