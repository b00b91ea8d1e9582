#!/usr/bin/env python3
"""Writes a copy of a netlist in which the cell that drives one output port gives the
opposite value (nand2 for and2, buf for inv and so on). The equivalence check must fail
on it."""

import re
import sys

OPPOSITE = {"nand2": ("and2", "Y", "X"), "and2": ("nand2", "X", "Y"), "nor2": ("or2", "Y", "X"),
            "or2": ("nor2", "X", "Y"), "inv": ("buf", "Y", "X"), "buf": ("inv", "X", "Y"),
            "nand3": ("and3", "Y", "X"), "and3": ("nand3", "X", "Y"), "clkbuf": ("clkinv", "X", "Y"),
            "clkinv": ("clkbuf", "Y", "X")}


def main():
    source, target, port = sys.argv[1:4]
    text = open(source).read()
    statements = re.split(r"(?<=;)", text)
    for number, statement in enumerate(statements):
        match = re.match(r"\s*sky130_fd_sc_hd__(\w+?)_(\d+)\s+(\S+)\s*\(", statement)
        if not match or not re.search(rf"\.(X|Y)\(\s*{re.escape(port)}\s*\)", statement):
            continue
        kind, size, name = match.groups()
        if kind not in OPPOSITE:
            sys.exit(f"the driver of {port} is a {kind}, which this script cannot invert")
        other, old_pin, new_pin = OPPOSITE[kind]
        changed = statement.replace(f"sky130_fd_sc_hd__{kind}_{size}", f"sky130_fd_sc_hd__{other}_{size}", 1)
        changed = re.sub(rf"\.{old_pin}\(\s*{re.escape(port)}\s*\)", f".{new_pin}({port})", changed)
        statements[number] = changed
        open(target, "w").write("".join(statements))
        print(f"{name}: sky130_fd_sc_hd__{kind}_{size} driving {port} is now sky130_fd_sc_hd__{other}_{size}")
        return
    sys.exit(f"no cell drives {port} in {source}")


if __name__ == "__main__":
    main()
