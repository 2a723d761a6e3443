"""Writes a copy of the bench file list in which the decoder takes fault space words up
to 4 x FAULT_SLOTS.

The config run must fail on this build. Usage: wide_fault_space.py FILELIST OUTDIR
"""
import pathlib
import re
import sys

TARGET = "rtl/cfg_decoder.sv"
FAULT_WORDS = re.compile(r"(FAULT_WORDS\s*=\s*17'\()2(\s*\*\s*FAULT_SLOTS\))")


def main():
    file_list = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    files = file_list.read_text().split()
    if TARGET not in files:
        sys.exit(f"{TARGET} is not in {file_list}")
    source = pathlib.Path(TARGET).read_text()
    mutated, count = FAULT_WORDS.subn(r"\g<1>4\g<2>", source, count=1)
    if count != 1:
        sys.exit(f"no FAULT_WORDS of 2 x FAULT_SLOTS found in {TARGET}")
    copy = out_dir / "cfg_decoder.sv"
    copy.write_text(mutated)
    files = [str(copy) if name == TARGET else name for name in files]
    (out_dir / "files").write_text("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
