#!/usr/bin/env python3
"""Writes a copy of a netlist in which the flop that drives one net has its reset tied off,
so it powers up unknown. The reset simulation must fail when that flop reaches a control
output."""

import re
import sys


def main():
    source, target, net = sys.argv[1:4]
    text = open(source).read()
    statements = re.split(r"(?<=;)", text)
    wanted = re.compile(r"\.Q\(\s*" + re.escape(net) + r"\s*\)")
    for number, statement in enumerate(statements):
        if wanted.search(statement) and ".RESET_B(" in statement:
            statements[number] = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", statement)
            open(target, "w").write("".join(statements))
            print(f"reset of the flop driving {net} tied off")
            return
    sys.exit(f"no flop with a reset drives {net} in {source}")


if __name__ == "__main__":
    main()
