#!/usr/bin/env python3
# ============================================================================
# logic_depth.py -- logic levels and fan-out ahead of named flip-flops
# ============================================================================
"""Report the logic levels and the last net's fan-out at each flip-flop pin.

usage: logic_depth.py NETLIST.json PATTERN...

NETLIST is a Yosys JSON netlist after synth_ecp5. A flip-flop is named by
its Q net, and PATTERN is a regular expression searched in that name. For
every matching TRELLIS_FF and each of its DI, M, CE and LSR pins the script
follows the drivers back to flip-flops, block RAMs, multipliers or ports and
counts the levels: one for each LUT4, PFUMX, L6MUX21 or distributed RAM
read, and one for a carry chain entered through a data pin (CIN adds
nothing). The fan-out is the number of cell inputs on the pin's own net.
One line is printed per register name and pin, with the worst bit.
"""

import collections
import json
import re
import sys

LEVEL_CELLS = {"LUT4", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}
STOP_CELLS = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "MULT18X18D", "ALU54B"}
FF_PINS = ("DI", "M", "CE", "LSR")


def load(path):
    design = json.load(open(path))
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    return top[0] if top else max(design["modules"].values(), key=lambda m: len(m["cells"]))


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    module = load(sys.argv[1])
    patterns = [re.compile(p) for p in sys.argv[2:]]

    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            if not isinstance(bit, int):
                continue
            if bit not in names or (names[bit].startswith("$") and not name.startswith("$")):
                names[bit] = label

    driver = {}
    loads = collections.Counter()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"].get(pin, "input")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (cell, pin)
                else:
                    loads[bit] += 1

    depth_cache = {}

    def depth(bit):
        if bit in depth_cache:
            return depth_cache[bit]
        depth_cache[bit] = 0
        if bit not in driver:
            return 0
        cell, pin = driver[bit]
        kind = cell["type"]
        if kind in STOP_CELLS:
            return 0
        worst = 0
        for in_pin, bits in cell["connections"].items():
            if cell["port_directions"].get(in_pin) != "input":
                continue
            if kind == "TRELLIS_DPR16X4" and in_pin != "RAD":
                continue
            for in_bit in bits:
                if not isinstance(in_bit, int):
                    continue
                step = 1 if kind in LEVEL_CELLS or (kind == "CCU2C" and in_pin != "CIN") else 0
                worst = max(worst, depth(in_bit) + step)
        depth_cache[bit] = worst
        return worst

    sys.setrecursionlimit(100000)
    report = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        q = cell["connections"]["Q"][0]
        name = names.get(q, str(q))
        if not any(p.search(name) for p in patterns):
            continue
        register = re.sub(r"\[\d+\]$", "", name)
        for pin in FF_PINS:
            bits = cell["connections"].get(pin, [])
            if not bits or not isinstance(bits[0], int):
                continue
            levels = depth(bits[0])
            key = (register, pin)
            old = report.get(key, (-1, 0, 0))
            report[key] = (max(old[0], levels), max(old[1], loads[bits[0]]), old[2] + 1)

    print(f"{'register':60s} {'pin':4s} {'levels':>6s} {'fan-out':>7s} {'bits':>5s}")
    for (register, pin), (levels, fanout, count) in sorted(report.items()):
        print(f"{register:60s} {pin:4s} {levels:6d} {fanout:7d} {count:5d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
