#!/usr/bin/env python3
"""Netlist fault for the project's checks"""

import re
import sys


def swap_gate(text):
    # Turn the first two-input NAND into a NOR, which keeps its pin names
    match = re.search(r"\bsg13g2_nand2_1(\s+\S+\s*\()", text)
    if match is None:
        sys.exit("break_cell: no sg13g2_nand2_1 in the netlist")
    name = match.group(1).strip(" (")
    print(f"break_cell: {name} changed from sg13g2_nand2_1 to sg13g2_nor2_1")
    return text[:match.start()] + "sg13g2_nor2_1" + text[match.start() + len("sg13g2_nand2_1"):]


def hold_flop(text, flop):
    # Feed a flop's own output back to its data input, so that it never leaves its first state
    pattern = re.compile(r"(\S+\s+" + re.escape(flop) + r"\s*\(.*?\);)", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"break_cell: no instance {flop}")
    cell = match.group(1)
    output = re.search(r"\.Q\(([^()]+)\)", cell)
    data = re.search(r"\.D\(([^()]+)\)", cell)
    if output is None or data is None:
        sys.exit(f"break_cell: {flop} has no Q or D connection")
    print(f"break_cell: {flop} data input {data.group(1).strip()} replaced by its output {output.group(1).strip()}")
    changed = cell[:data.start(1)] + output.group(1) + cell[data.end(1):]
    return text[:match.start(1)] + changed + text[match.end(1):]


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[1] not in ("gate", "hold"):
        print("usage: break_cell.py gate|hold SOURCE TARGET [FLOP]", file=sys.stderr)
        return 2
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    if kind == "gate":
        text = swap_gate(text)
    else:
        if len(sys.argv) != 5:
            print("break_cell: hold needs the flop's instance name", file=sys.stderr)
            return 2
        text = hold_flop(text, sys.argv[4])
    open(target, "w").write(text)
    print(f"break_cell: wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
