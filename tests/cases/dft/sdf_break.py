"""Writes an SDF that times only one OCC, without its mode mux and with its test mux under another
cell type, which both the check of the OCC cells and the simulator's summary must fail on.

Usage: sdf_break.py SDF OCC OUTPUT
"""
import pathlib
import sys

OTHER_TYPE = "AO21x1_ASAP7_75t_R"


def main():
    sdf, occ, output = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    text = sdf.read_text().rstrip()
    if not text.startswith("(DELAYFILE") or not text.endswith(")"):
        sys.exit(f"{sdf} is not a whole SDF")
    header, *cells = text[:-1].split("\n (CELL\n")

    prefix = f"(INSTANCE {occ}\\."
    kept = []
    for cell in cells:
        if prefix not in cell or f"{prefix}u_mode_mux\\.u_cell)" in cell:
            continue
        if f"{prefix}u_test_mux\\.u_cell)" in cell:
            start = cell.index('(CELLTYPE "') + len('(CELLTYPE "')
            cell = cell[:start] + OTHER_TYPE + cell[cell.index('"', start):]
        kept.append(cell.rstrip())
    if len(kept) < 2:
        sys.exit(f"{sdf} holds too few cells of {occ}")

    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n (CELL\n".join([header.rstrip()] + kept) + "\n)\n")


if __name__ == "__main__":
    main()
