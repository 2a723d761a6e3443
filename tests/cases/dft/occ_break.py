"""Writes a copy of a prepared netlist with a faulty OCC, which the OCC bench must fail on.

Usage: occ_break.py three|ungated OCC FILELIST OUTDIR
"""
import pathlib
import re
import sys

PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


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

    # three: the gate's enable is held one fast cycle longer, so a request gives three pulses
    if mode == "three":
        replacement = (
            f" wire {prefix}_held_n;\n wire {prefix}_held;\n wire {prefix}_enable;\n"
            f" DFFHQNx1_ASAP7_75t_R {prefix}_hold (.CLK({clock}), .D({enable}), .QN({prefix}_held_n));\n"
            f" INVx1_ASAP7_75t_R {prefix}_invert (.A({prefix}_held_n), .Y({prefix}_held));\n"
            f" OR2x2_ASAP7_75t_R {prefix}_widen (.A({enable}), .B({prefix}_held), .Y({prefix}_enable));\n"
            + gate.group(0).replace(f".ENA({pins['ENA']})", f".ENA({prefix}_enable)", 1)
        )
    # ungated: an AND in place of the gate, so the enable switches the fast clock while it is high
    else:
        name = re.search(r"\\\S+", gate.group(0)).group(0)
        replacement = f" AND2x2_ASAP7_75t_R {name} (.A({clock}), .B({enable}), .Y({gated}));\n"

    text = text[:gate.start()] + replacement + text[gate.end():]
    copy = out_dir / "netlist.v"
    copy.write_text(text)
    files = [str(copy) if name == netlist else name for name in files]
    (out_dir / "files").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
