#!/usr/bin/env python3
# ============================================================================
# check_synchronizers.py -- synchronizer inputs straight from flip-flops
# ============================================================================
"""Check that every two-flop synchronizer takes its input from a flip-flop.

usage: check_synchronizers.py NETLIST_JSON [--top irc_top]

The netlist is the flattened Yosys JSON of the elaborated RTL, with its
flip-flops as $dff cells and the I/O registers as their primitives. A first
stage is a flip-flop without an enable whose output drives the D input of
another such flip-flop on the same clock net, and whose input cone reaches
flip-flops on other clock nets alone. Its D input must then be the Q output
of a flip-flop, or a buffer or an inverter of one such bit, because a
decode of several bits can glitch into the first stage (specification
12.3). Every first stage found is listed, and any other fails the check. A
netlist without a single first stage fails as well, since the search must
then be wrong.
"""

import argparse
import json
import sys

# flip-flop cell -> (clock, data, output, enable or None)
FLOPS = {
    "$dff": ("CLK", "D", "Q", None),
    "$adff": ("CLK", "D", "Q", None),
    "$sdff": ("CLK", "D", "Q", None),
    "$dffsr": ("CLK", "D", "Q", None),
    "$aldff": ("CLK", "D", "Q", None),
    "$dffe": ("CLK", "D", "Q", "EN"),
    "$adffe": ("CLK", "D", "Q", "EN"),
    "$sdffe": ("CLK", "D", "Q", "EN"),
    "$sdffce": ("CLK", "D", "Q", "EN"),
    "$dffsre": ("CLK", "D", "Q", "EN"),
    "$aldffe": ("CLK", "D", "Q", "EN"),
    "IFS1P3DX": ("SCLK", "D", "Q", "SP"),
    "IFS1P3IX": ("SCLK", "D", "Q", "SP"),
    "OFS1P3IX": ("SCLK", "D", "Q", "SP"),
    "OFS1P3JX": ("SCLK", "D", "Q", "SP"),
}

# carry cells that the RTL instantiates, looked through like logic
LOGIC = {"CCU2C"}

# cells with no signal outputs
IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$meminit_v2"}


def is_logic(kind):
    if kind in FLOPS or kind in IGNORED or kind.startswith("$mem"):
        return False
    return kind.startswith("$") or kind in LOGIC


def uses_enable(cell):
    kind = cell["type"]
    enable = FLOPS[kind][3]
    if enable is None:
        return False
    if kind.startswith("$"):
        return True
    return cell["connections"].get(enable) != ["1"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", default="irc_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        module = design["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        print(f"synchronizers: FAIL, cannot read {args.top} from {args.netlist}: {error}")
        return 1

    # ------------------------------------------------------------ net names
    names = {}
    for name, net in module["netnames"].items():
        hidden = net.get("hide_name", 0)
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = f"{name}[{offset}]" if len(net["bits"]) > 1 else name
            best = names.get(bit)
            if best is None or (best[0] and not hidden) or (best[0] == hidden and len(label) < len(best[1])):
                names[bit] = (hidden, label)

    def label(bit):
        return names.get(bit, (1, f"net {bit}"))[1]

    # ------------------------------------------------------------ drivers
    drivers = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" or (cell["type"] in FLOPS and port == FLOPS[cell["type"]][2]):
                for bit in bits:
                    if not isinstance(bit, str):
                        drivers[bit] = (cell_name, port)

    flops = {name: cell for name, cell in module["cells"].items() if cell["type"] in FLOPS}
    unknown = sorted({cell["type"] for cell in module["cells"].values()
                      if not cell.get("port_directions") and cell["type"] not in set(FLOPS) | IGNORED})
    if unknown:
        print(f"synchronizers: FAIL, cells without port directions: {', '.join(unknown)}")
        return 1

    def flop_ports(cell):
        clock, data, output, _ = FLOPS[cell["type"]]
        return cell["connections"][clock][0], cell["connections"][data], cell["connections"][output]

    # ------------------------------------------------------------ cones
    cone_cache = {}

    def sources(bit):
        """Flip-flop output bits reached backwards from a bit through logic, and the logic cells passed."""
        if bit in cone_cache:
            return cone_cache[bit]
        found, logic = set(), set()
        stack, seen = [bit], set()
        while stack:
            current = stack.pop()
            if isinstance(current, str) or current in seen:
                continue
            seen.add(current)
            driver = drivers.get(current)
            if driver is None:
                continue
            cell_name, _ = driver
            cell = module["cells"][cell_name]
            if cell["type"] in FLOPS:
                found.add(current)
            elif is_logic(cell["type"]):
                logic.add(cell_name)
                directions = cell["port_directions"]
                for port, bits in cell["connections"].items():
                    if directions.get(port) == "input":
                        stack.extend(bits)
        cone_cache[bit] = (found, len(logic))
        return cone_cache[bit]

    def clock_of(bit):
        return flop_ports(flops[drivers[bit][0]])[0]

    # ------------------------------------------------------------ second stages
    # Q bit of a plain flop -> clock of the plain flops whose D it drives
    next_stage = {}
    for name, cell in flops.items():
        if uses_enable(cell):
            continue
        clock, data, _ = flop_ports(cell)
        for bit in data:
            next_stage.setdefault(bit, set()).add(clock)

    # ------------------------------------------------------------ first stages
    # A one-bit cone (a buffer or an inverter) cannot glitch and passes.
    stages, failures = [], []
    for name, cell in flops.items():
        if uses_enable(cell):
            continue
        clock, data, output = flop_ports(cell)
        for data_bit, output_bit in zip(data, output):
            if clock not in next_stage.get(output_bit, ()):
                continue
            found, logic = sources(data_bit)
            if not found or any(clock_of(bit) == clock for bit in found):
                continue
            origins = sorted({label(bit).split("[")[0] for bit in found})
            entry = (label(output_bit), label(clock), origins, logic, len(found))
            stages.append(entry)
            if logic and len(found) > 1:
                failures.append(entry)

    print(f"{'First stage':48s} {'Clock':24s} Source")
    for stage, clock, origins, logic, width in sorted(stages):
        through = f" through {logic} logic cells from {width} bits" if logic else ""
        print(f"{stage:48s} {clock:24s} {', '.join(origins[:3])}{' ...' if len(origins) > 3 else ''}{through}")

    if not stages:
        print("synchronizers: FAIL, no synchronizer found in the netlist")
        return 1
    if failures:
        print(f"synchronizers: FAIL, {len(failures)} of {len(stages)} first stages take logic:")
        for stage, clock, origins, logic, width in sorted(failures):
            print(f"  {stage} ({clock}) from {width} bits of {', '.join(origins)} through {logic} logic cells")
        return 1
    print(f"synchronizers: pass, {len(stages)} first stages, each fed by a flip-flop of its source domain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
