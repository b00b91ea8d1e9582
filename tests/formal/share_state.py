#!/usr/bin/env python3
"""Let the mutant copy of a flattened miter read the original copy's flip-flops.

Usage: share_state.py IN.json OUT.json KEPT_REGISTER...

Each flip-flop of u_mutant with a twin in u_original keeps its own value as a shadow, all
logic reads the twin instead, and one added assertion requires every shadow to equal its
twin. Up to the first cycle in which a shadow differs, the rewritten miter runs exactly as
the plain one, so a proof here holds for the plain miter. The copies then share all logic
that the kept registers do not reach, and the solver sees it once.
"""

import json
import re
import sys


def is_flop(cell):
    return cell["type"] in ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
                            "$aldff", "$aldffe", "$dffsr", "$dffsre", "$ff")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: share_state.py IN.json OUT.json KEPT_REGISTER...")
    design = json.load(open(sys.argv[1]))
    kept = sys.argv[3:]
    (name, module), = [(n, m) for n, m in design["modules"].items()
                        if m.get("attributes", {}).get("top")]
    cells = module["cells"]
    nets = module["netnames"]

    kept_bits = set()
    for register in kept:
        if f"u_mutant.{register}" not in nets:
            sys.exit(f"share_state: no register u_mutant.{register}")
        kept_bits |= {b for b in nets[f"u_mutant.{register}"]["bits"] if isinstance(b, int)}

    # Mapped memory words end in a serial number that differs between the copies.
    def twin_key(cell_name):
        return re.sub(r"\$\d+$", "", cell_name)

    originals = {twin_key(n): c for n, c in cells.items() if "u_original." in n and is_flop(c)}

    next_bit = 1 + max(b for net in nets.values() for b in net["bits"] if isinstance(b, int))
    shared = {}
    pairs = []
    for cell_name, cell in cells.items():
        if "u_mutant." not in cell_name or not is_flop(cell):
            continue
        twin = originals.get(twin_key(cell_name.replace("u_mutant.", "u_original.", 1)))
        q = cell["connections"]["Q"]
        if twin is None or twin["type"] != cell["type"] or len(twin["connections"]["Q"]) != len(q):
            continue
        if kept_bits & set(q) or not all(isinstance(b, int) for b in q):
            continue
        shadow = list(range(next_bit, next_bit + len(q)))
        next_bit += len(q)
        shared.update(zip(q, twin["connections"]["Q"]))
        cell["connections"]["Q"] = shadow
        pairs.append((shadow, twin["connections"]["Q"]))

    # every reader of a mutant flop's value reads the twin instead
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                cell["connections"][port] = [shared.get(b, b) for b in bits]
    for net in nets.values():
        net["bits"] = [shared.get(b, b) for b in net["bits"]]

    def param(value):
        return format(value, "032b")

    equal_bits = []
    for index, (shadow, twin) in enumerate(pairs):
        y = next_bit
        next_bit += 1
        cells[f"$shared_state_eq{index}"] = {
            "hide_name": 1, "type": "$eq",
            "parameters": {"A_SIGNED": param(0), "A_WIDTH": param(len(shadow)),
                           "B_SIGNED": param(0), "B_WIDTH": param(len(twin)), "Y_WIDTH": param(1)},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": shadow, "B": twin, "Y": [y]},
        }
        equal_bits.append(y)
    all_equal = next_bit
    cells["$shared_state_all"] = {
        "hide_name": 1, "type": "$reduce_and",
        "parameters": {"A_SIGNED": param(0), "A_WIDTH": param(len(equal_bits)), "Y_WIDTH": param(1)},
        "attributes": {},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": equal_bits, "Y": [all_equal]},
    }
    cells["$shared_state_assert"] = {
        "hide_name": 1, "type": "$assert", "parameters": {}, "attributes": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [all_equal], "EN": ["1"]},
    }
    nets["shared_state_equal"] = {"hide_name": 0, "bits": [all_equal], "attributes": {}}
    json.dump(design, open(sys.argv[2], "w"))
    print(f"share_state: {len(pairs)} flip-flops of u_mutant shadowed, "
          f"{sum(len(s) for s, _ in pairs)} bits")


if __name__ == "__main__":
    main()
