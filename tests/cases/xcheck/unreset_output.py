"""Writes a copy of the bench file list in which pipe_tx_valid keeps its value in reset.

The X check must fail on this build. Usage: unreset_output.py FILELIST OUTDIR
"""
import pathlib
import re
import sys

TARGET = "rtl/tx_line.sv"
RESET_LINE = re.compile(r"pipe_tx_valid\s*<=\s*1'b0\s*;")


def main():
    file_list = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    files = file_list.read_text().split()
    if TARGET not in files:
        sys.exit(f"{TARGET} is not in {file_list}")
    source = pathlib.Path(TARGET).read_text()
    mutated, count = RESET_LINE.subn("pipe_tx_valid <= pipe_tx_valid;", source, count=1)
    if count != 1:
        sys.exit(f"no reset of pipe_tx_valid found in {TARGET}")
    copy = out_dir / "tx_line.sv"
    copy.write_text(mutated)
    files = [str(copy) if name == TARGET else name for name in files]
    (out_dir / "files").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
