#!/usr/bin/env python3
"""Netlist copy with a flop edited as a test case says."""

import argparse
import os
import re
import sys


def read_case(path):
    edits = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] != "hold" or len(fields) != 2:
            sys.exit(f"case: unknown edit '{line}' in {path}")
        edits.append(fields[1])
    if not edits:
        sys.exit(f"case: no edit in {path}")
    return edits


def hold_flop(text, flop, number):
    # Synthesis adds a suffix such as $_DFF_P_ to the register name
    pattern = re.compile(r"(\b\w+_ASAP7_75t_\w+\s+\\" + re.escape(flop) + r"(\$\S*)?\s+\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"case: no flop {flop} in the netlist")
    pins = match.group(3)
    output = re.search(r"\.QN\(([^)]+)\)", pins)
    if not output or not re.search(r"\.D\(([^)]+)\)", pins):
        sys.exit(f"case: {flop} has no QN and D to edit")

    # Feed QN back through an inverter, so the flop keeps whatever it starts with
    held = f"four_state_case_hold_{number}"
    pins = re.sub(r"\.D\(([^)]+)\)", f".D({held})", pins)
    text = text[: match.start(3)] + pins + text[match.end(3):]
    inverter = f"  wire {held};\n  INVx1_ASAP7_75t_L {held}_inv (.A({output.group(1).strip()}), .Y({held}));\n"
    end = text.rindex("endmodule")
    print(f"case: {flop} now holds its value and has no reset")
    return text[:end] + inverter + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"case: no netlist {args.netlist}")
    text = open(args.netlist).read()
    for number, flop in enumerate(read_case(args.case)):
        text = hold_flop(text, flop, number)
    with open(args.output, "w") as output:
        output.write(text)
    print(f"case: {args.output} written")


if __name__ == "__main__":
    main()
