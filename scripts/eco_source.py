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


def pointed(value, root, folder):
    """A path of design.json, copied into the folder when it is not there yet, and its new name."""
    if not isinstance(value, str) or "/" not in value or value.startswith("/"):
        return value
    target = folder / value
    if not target.exists():
        if not (root / value).exists():
            return value
        target.parent.mkdir(parents=True, exist_ok=True)
        if (root / value).is_dir():
            shutil.copytree(root / value, target)
        else:
            shutil.copy2(root / value, target)
    return str(target)


def rewrite(node, root, folder):
    if isinstance(node, dict):
        return {key: rewrite(value, root, folder) for key, value in node.items()}
    if isinstance(node, list):
        return [rewrite(value, root, folder) for value in node]
    return pointed(node, root, folder)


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

    # paths of the copy, and copies of what else design.json names
    design = json.loads((folder / "design.json").read_text())
    (folder / "design.json").write_text(json.dumps(rewrite(design, root, folder), indent=2) + "\n")
    print(f"eco_source: {len(args.patches)} patches applied in {folder}")


if __name__ == "__main__":
    main()
