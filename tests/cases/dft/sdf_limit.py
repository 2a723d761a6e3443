"""Writes a copy of an SDF in which one flop's setup limits on D are 10 ns, so that every change of
its D that a clock edge follows within 10 ns is a violation, which the timing-check reading must
fail on.

Usage: sdf_limit.py SDF INSTANCE OUTPUT, where INSTANCE is the start of the flop's name
"""
import pathlib
import re
import sys

LIMIT = "(10000.000::10000.000)"
SETUP_D = re.compile(r"^(\s*\(SETUP (?:\(COND \w+ )?\((?:posedge|negedge) D\)\)? .*?)\([-0-9.:]+\)\)$")


def escape(name):
    return re.sub(r"([^\w])", r"\\\1", name)


def main():
    sdf, instance, output = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    prefix = f"(INSTANCE {escape(instance)}"
    matched = set()
    changed = 0
    current = None
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(sdf) as source, open(output, "w") as copy:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                current = stripped if stripped.startswith(prefix) else None
                if current:
                    matched.add(current)
            elif current and stripped.startswith("(SETUP"):
                match = SETUP_D.match(line.rstrip("\n"))
                if match:
                    line = match.group(1) + LIMIT + ")\n"
                    changed += 1
            copy.write(line)
    if len(matched) != 1 or changed == 0:
        sys.exit(f"{sdf}: {len(matched)} instances start with {instance} and {changed} setup limits on D changed")
    name = re.sub(r"\\(.)", r"\1", matched.pop()[len("(INSTANCE "):-1])
    print(f"sdf_limit: {changed} setup limits on D of {name} set to 10 ns")


if __name__ == "__main__":
    main()
