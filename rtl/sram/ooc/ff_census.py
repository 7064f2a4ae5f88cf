#!/usr/bin/env python3
# ============================================================================
# ff_census.py -- flip-flops of a netlist by register and reset
# ============================================================================
"""usage: ff_census.py NETLIST.json TOP

Lists the TRELLIS_FF cells of TOP in a Yosys JSON netlist, grouped by
instance and source line, with their count, how many take a set/reset and
the set/reset nets with the most flip-flops.
"""

import collections
import json
import re
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    netlist, top = sys.argv[1], sys.argv[2]
    with open(netlist, encoding="utf-8") as handle:
        module = json.load(handle)["modules"][top]

    nets = {}
    for net_name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in nets or not net.get("hide_name", 0)):
                nets[bit] = f"{net_name}[{index}]" if len(net["bits"]) > 1 else net_name
    names = {}

    groups = collections.Counter()
    reset_groups = collections.Counter()
    fanout = collections.Counter()
    total = with_reset = 0
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        total += 1
        path = re.sub(r"\[\d+\]", "", cell_name).split(".")
        source = cell["attributes"].get("src", "").split("|")[0]
        match = re.search(r"([\w.]+\.sv):(\d+)", source)
        where = f"{match.group(1)}:{match.group(2)}" if match else "?"
        label = (".".join(path[:-1]) or "-", where, path[-1].split("_TRELLIS")[0])
        groups[label[:2]] += 1
        names.setdefault(label[:2], label[2])
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if isinstance(lsr, int):
            with_reset += 1
            reset_groups[label[:2]] += 1
            fanout[nets.get(lsr, str(lsr))] += 1

    print(f"flip-flops {total}, with a set/reset {with_reset}")
    print("largest set/reset fan-outs:")
    for net, count in fanout.most_common(8):
        print(f"  {count:6d}  {net}")
    print("registers:")
    print("   count  reset  instance, source line, first register")
    for label, count in sorted(groups.items()):
        print(f"  {count:6d} {reset_groups[label]:6d}  {label[0]}  {label[1]}  {names[label]}")


if __name__ == "__main__":
    main()
