#!/usr/bin/env python3
# ============================================================================
# logic_depth.py -- logic levels and enable fan-out of named registers
# ============================================================================
"""usage: logic_depth.py NETLIST.json PATTERN... [--max-levels N] [--max-fanout N]

Reads a flattened synth_ecp5 netlist and, for every TRELLIS_FF whose cell
name matches one of the regular expressions, gives the logic levels in
front of its DI, CE and LSR inputs and the number of flip-flops on its CE
net. A level is one LUT4, one entry into a CCU2C carry chain or one
distributed RAM read. The carry from one CCU2C to the next adds no level,
and a distributed RAM is followed from its read address only. The walk
stops at flip-flops, block RAMs, multipliers and ports.

With --max-levels or --max-fanout, the script exits with status 1 when a
matched register exceeds the limit, and with status 2 when no register
matches a pattern.
"""

import argparse
import collections
import functools
import json
import re
import sys

STOP = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "IFS1P3DX", "OFS1P3DX"}
LEVEL = {"LUT4": 1, "CCU2C": 1, "TRELLIS_DPR16X4": 1}
OUTPUTS = {"Z", "S0", "S1", "COUT", "DO0", "DO1", "DO2", "DO3", "F", "Q"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("patterns", nargs="+")
    parser.add_argument("--max-levels", type=int)
    parser.add_argument("--max-fanout", type=int)
    args = parser.parse_args()

    netlist = json.load(open(args.netlist))
    module = max(netlist["modules"].values(), key=lambda m: len(m.get("cells", {})))
    cells = module["cells"]

    # drivers and flip-flop enable loads of every bit
    driver = {}
    enable_loads = collections.Counter()
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            direction = cell.get("port_directions", {}).get(pin)
            if direction == "output" or (direction is None and pin in OUTPUTS):
                for bit in bits:
                    driver[bit] = name
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("CE", []):
                enable_loads[bit] += 1

    @functools.lru_cache(maxsize=None)
    def depth(bit):
        name = driver.get(bit)
        if name is None:
            return 0
        cell = cells[name]
        if cell["type"] in STOP or cell["type"] not in LEVEL:
            return 0
        levels = 0
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin, "input") != "input" or pin in OUTPUTS:
                continue
            if cell["type"] == "TRELLIS_DPR16X4" and not pin.startswith("RAD"):
                continue
            step = 0 if pin == "CIN" else LEVEL[cell["type"]]
            for bit in bits:
                if not isinstance(bit, str):
                    levels = max(levels, step + depth(bit))
        return levels

    sys.setrecursionlimit(100000)
    failed = False
    for pattern in args.patterns:
        expression = re.compile(pattern)
        matched = [n for n, c in cells.items() if c["type"] == "TRELLIS_FF" and expression.search(n)]
        if not matched:
            print(f"{pattern}: no register matches")
            sys.exit(2)
        worst = collections.defaultdict(int)
        fanout = 0
        for name in matched:
            for pin in ("DI", "CE", "LSR"):
                for bit in cells[name]["connections"].get(pin, []):
                    if not isinstance(bit, str):
                        worst[pin] = max(worst[pin], depth(bit))
                        if pin == "CE":
                            fanout = max(fanout, enable_loads[bit])
        print(f"{pattern}: {len(matched)} registers, levels DI {worst['DI']} CE {worst['CE']} "
              f"LSR {worst['LSR']}, largest CE net {fanout} flip-flops")
        if args.max_levels is not None and max(worst.values(), default=0) > args.max_levels:
            failed = True
        if args.max_fanout is not None and fanout > args.max_fanout:
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
