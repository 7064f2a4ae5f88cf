#!/usr/bin/env python3
# ============================================================================
# levels.py -- monitor outputs driven by flip-flops
# ============================================================================
"""Checks in a synthesized clock_monitor (Yosys JSON) that every named
output is driven by the Q pin of a TRELLIS_FF, so no decode reaches a
synchronizer in another domain. Prints one PASS or FAIL line per output
and a count line."""

import json
import sys


def drivers(module):
    """Map of net bit to (cell type, pin) for every cell output."""
    found = {}
    for cell in module["cells"].values():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][pin]:
                found[bit] = (cell["type"], pin)
    return found


def main():
    netlist, top, *names = sys.argv[1:]
    with open(netlist) as handle:
        module = json.load(handle)["modules"][top]
    driven = drivers(module)
    passed = failed = 0
    for name in names:
        port = module["ports"].get(name)
        if port is None or port["direction"] != "output":
            print(f"FAIL {name}: no such output")
            failed += 1
            continue
        kinds = {driven.get(bit, ("none", "")) for bit in port["bits"]}
        if kinds == {("TRELLIS_FF", "Q")}:
            print(f"PASS {name}: flip-flop")
            passed += 1
        else:
            found = ", ".join(f"{kind}.{pin}" for kind, pin in sorted(kinds))
            print(f"FAIL {name}: driven by {found}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
