#!/usr/bin/env python3
"""Writes a copy of a netlist in which one scan flop's scan input is tied low, which cuts its
chain. The scan shift simulation must fail on it."""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    match = re.search(r"\.SCD\((?!1'b)[^)]*\)", text)
    if not match:
        sys.exit(f"no scan input to cut in {source}")
    open(target, "w").write(text[:match.start()] + ".SCD(1'b0)" + text[match.end():])
    print(f"scan input {match.group(0)} tied low")


if __name__ == "__main__":
    main()
