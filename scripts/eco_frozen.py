#!/usr/bin/env python3
"""Writes the except list of an ECO's sign-off configuration from the ECO stage's own lists.

The list holds the registers that the patch adds, with any flop type that synthesis appends, and every
released cell that the sweep took out. It goes under the marker line of the configuration, in place of
the list that was there.
"""

import argparse
import re
import sys

MARKER = "# ECO EXCEPTIONS (written by scripts/eco_frozen.py)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--cones", required=True, help="cones.tcl of the ECO")
    parser.add_argument("--removed", required=True, help="eco_removed.txt of the ECO stage")
    args = parser.parse_args()

    with open(args.cones) as handle:
        cones = handle.read()
    added = re.search(r"^set eco_added_registers \{(.*)\}$", cones, re.M)
    if added is None:
        print(f"FAIL {args.cones}: no list of added registers", file=sys.stderr)
        return 1
    registers = re.findall(r"\{([^{}]+)\}", added.group(1))
    with open(args.removed) as handle:
        removed = [line.strip() for line in handle if line.strip()]

    entries = [f"{register}*" for register in registers] + removed
    lines = ["except = ["] + [f'  "{entry}",' for entry in entries] + ["]"]

    with open(args.config) as handle:
        text = handle.read()
    if MARKER not in text:
        print(f"FAIL {args.config}: no line '{MARKER}'", file=sys.stderr)
        return 1
    head, tail = text.split(MARKER, 1)
    rest = re.sub(r"^\s*except = \[.*?\]\n", "", tail.lstrip("\n"), count=1, flags=re.S)
    with open(args.config, "w") as handle:
        handle.write(head + MARKER + "\n" + "\n".join(lines) + "\n" + rest)
    print(f"{args.config}: {len(registers)} added registers and {len(removed)} swept cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
