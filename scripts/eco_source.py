#!/usr/bin/env python3
"""Copies the sources of flit_dll, applies the ECO patches to the copy and points its design.json at it."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"eco_source: {message}")


def apply(patch, folder):
    """patch -p1 without fuzz; a reject, a fuzzy hunk or an already applied hunk fails."""
    if not patch.is_file():
        fail(f"no patch at {patch}")
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch", "--reject-file=-",
                             "-d", str(folder), "-i", str(patch.resolve())], capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(output.rstrip())
    if result.returncode != 0:
        fail(f"{patch} does not apply cleanly")
    if "fuzz" in output or "FAILED" in output or "Reversed" in output:
        fail(f"{patch} applies only with fuzz or partly")


def pointed(value, folder, copied):
    """A path of design.json, moved into the folder where the copy holds it."""
    if not isinstance(value, str) or "/" not in value or value.startswith("/"):
        return value
    target = folder / value
    if target.exists():
        return str(target)
    if any(value.startswith(name + "/") for name in copied):
        fail(f"design.json names {value}, which the copy does not hold")
    return value


def rewrite(node, folder, copied):
    if isinstance(node, dict):
        return {key: rewrite(value, folder, copied) for key, value in node.items()}
    if isinstance(node, list):
        return [rewrite(value, folder, copied) for value in node]
    return pointed(node, folder, copied)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the copy, relative to the project's root")
    parser.add_argument("patches", nargs="+")
    parser.add_argument("--copy", nargs="+", default=["rtl", "tb", "design.json"])
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = Path(args.root)
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in args.copy:
        source = root / name
        if source.is_dir():
            shutil.copytree(source, folder / name)
        elif source.is_file():
            (folder / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, folder / name)
        else:
            fail(f"nothing to copy at {source}")

    for patch in args.patches:
        apply(Path(patch), folder)

    # Only what was copied is pointed at. The other paths keep naming the project's own files,
    # because a snapshot of them here would not follow their changes.
    design = json.loads((folder / "design.json").read_text())
    (folder / "design.json").write_text(json.dumps(rewrite(design, folder, args.copy), indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {folder}")


if __name__ == "__main__":
    main()
