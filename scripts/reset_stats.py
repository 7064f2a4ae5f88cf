#!/usr/bin/env python3
# ============================================================================
# reset_stats.py -- set/reset fan-out and control groups of a netlist
# ============================================================================
"""Report the flip-flops of a flattened Yosys JSON netlist by their set/reset
(LSR) nets, the distinct (clock, set/reset, enable) groups and the units of
the hierarchy.

usage: reset_stats.py NETLIST.json [--top 20] [--levels 2] [--max-fanout N]

With --max-fanout the run fails when a set/reset net reaches more than N
flip-flops, or when a set/reset net is driven by a LUT (an inverted reset or
a clear formed in logic).
"""

import argparse
import collections
import json
import re
import sys

FF_TYPES = ("TRELLIS_FF",)
GENERIC_FF = re.compile(r"^\$_(S?DFFS?R?E?|ALDFFE?|DFFE)_[NP01]+_$")
LUT_TYPES = ("LUT4", "$lut", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_MUX_")
CONSTANTS = ("0", "1", "x", "z")


# ---------------------------------------------------------------- netlist
def load_top(path):
    try:
        with open(path, encoding="utf-8") as handle:
            data = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise SystemExit(f"reset_stats: cannot read {path}: {error}")
    modules = data.get("modules", {})
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) != 1:
        raise SystemExit(f"reset_stats: expected one top module, found {tops}")
    top = modules[tops[0]]
    for cell in top.get("cells", {}).values():
        if cell["type"] in modules and modules[cell["type"]].get("cells"):
            raise SystemExit("reset_stats: the netlist is not flattened "
                             f"(cell type {cell['type']} has cells)")
    return tops[0], top


def split_path(name):
    """Hierarchy levels of a cell or net name, keeping [..] indices whole."""
    name = name.lstrip("\\")
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def is_flop(cell):
    return cell["type"] in FF_TYPES or bool(GENERIC_FF.match(cell["type"]))


def flop_pins(cell):
    """(clock, set/reset, enable, asynchronous) of one flip-flop."""
    conn = cell["connections"]
    params = cell.get("parameters", {})
    kind = cell["type"]
    if kind in FF_TYPES:
        lsr = conn.get("LSR", ["0"])[0]
        cemux = str(params.get("CEMUX", "1")).strip()
        enable = conn.get("CE", ["1"])[0] if cemux in ("CE", "INV") else "1"
        if cemux == "INV" and enable not in CONSTANTS:
            enable = ("inv", enable)
        mode = str(params.get("SRMODE", "LSR_OVER_CE")).strip()
        return conn["CLK"][0], lsr, enable, mode == "ASYNC"
    reset = conn.get("R", conn.get("S", conn.get("AD", ["0"])))[0]
    return conn.get("C", ["0"])[0], reset, conn.get("E", ["1"])[0], not kind.startswith("$_S")


# ---------------------------------------------------------------- analysis
def analyse(top, levels):
    cells = top.get("cells", {})

    # names: every public name of each bit, and the shortest one
    aliases = collections.defaultdict(list)
    for name, net in top.get("netnames", {}).items():
        if net.get("hide_name", 0):
            continue
        for index, bit in enumerate(net["bits"]):
            if bit in CONSTANTS:
                continue
            aliases[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    bit_name = {bit: min(names, key=len) for bit, names in aliases.items()}

    # drivers
    driver = {}
    for port_name, port in top.get("ports", {}).items():
        if port["direction"] in ("input", "inout"):
            for bit in port["bits"]:
                driver[bit] = ("port", port_name)
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(port, []):
                    if bit not in CONSTANTS:
                        driver[bit] = (cell["type"], name)

    def prefix(name):
        parts = split_path(name)
        if len(parts) <= 1:
            return "(top)"
        return ".".join(parts[:min(levels, len(parts) - 1)])

    def source_file(cell):
        return cell.get("attributes", {}).get("src", "").split("|")[0].split(":")[0]

    # A register's output net also carries the names of the ports that it
    # reaches in other units. The units in which each source file's
    # registers have a single name show where that file is instantiated,
    # and settle the others.
    file_units = collections.defaultdict(set)
    for cell in cells.values():
        if is_flop(cell):
            names = aliases.get(cell["connections"].get("Q", ["0"])[0], [])
            if len({prefix(name) for name in names}) == 1:
                file_units[source_file(cell)].add(prefix(names[0]))

    def unit_of(cell):
        names = aliases.get(cell["connections"].get("Q", ["0"])[0], [])
        if not names:
            return "(top)"
        known = file_units.get(source_file(cell), set())
        local = [name for name in names if prefix(name) in known]
        if local:
            return prefix(min(local, key=lambda name: (-len(split_path(name)), len(name))))
        return prefix(min(names, key=len))

    flops = 0
    with_reset = 0
    asynchronous = 0
    nets = collections.defaultdict(lambda: {"flops": 0, "async": 0, "units": collections.Counter()})
    groups = set()
    units = collections.defaultdict(lambda: {"flops": 0, "reset": 0, "async": 0,
                                             "nets": set(), "groups": set()})
    for cell in cells.values():
        if not is_flop(cell):
            continue
        clock, lsr, enable, is_async = flop_pins(cell)
        unit = unit_of(cell)
        key = (clock, lsr, enable)
        flops += 1
        groups.add(key)
        row = units[unit]
        row["flops"] += 1
        row["groups"].add(key)
        if lsr in CONSTANTS:
            continue
        with_reset += 1
        row["reset"] += 1
        row["nets"].add(lsr)
        net = nets[lsr]
        net["flops"] += 1
        net["units"][unit] += 1
        if is_async:
            asynchronous += 1
            row["async"] += 1
            net["async"] += 1

    for bit, net in nets.items():
        kind, source = driver.get(bit, ("undriven", "-"))
        net["driver_type"] = kind
        net["driver"] = source
        net["name"] = bit_name.get(bit, source)
        net["lut"] = kind in LUT_TYPES
        if net["lut"] and source in cells:
            inputs = [b for port, direction in cells[source]["port_directions"].items()
                      if direction == "input" for b in cells[source]["connections"][port]
                      if b not in CONSTANTS]
            net["name"] = "LUT of " + ", ".join(bit_name.get(b, str(b)) for b in inputs[:3])

    return {"flops": flops, "with_reset": with_reset, "async": asynchronous,
            "nets": nets, "groups": groups, "units": units}


# ---------------------------------------------------------------- report
def report(path, stats, top_count, max_fanout):
    nets = stats["nets"]
    lut_nets = [net for net in nets.values() if net["lut"]]
    print(f"netlist {path}")
    print()
    print(f"flip-flops                      {stats['flops']:>8,}")
    print(f"  with a set/reset              {stats['with_reset']:>8,}")
    print(f"  of them asynchronous          {stats['async']:>8,}")
    print(f"set/reset nets                  {len(nets):>8,}")
    print(f"  driven by a LUT               {len(lut_nets):>8,}"
          f"  ({sum(net['flops'] for net in lut_nets):,} flip-flops)")
    print(f"(clock, set/reset, enable) groups {len(stats['groups']):>6,}")
    print()

    print(f"largest set/reset nets (of {len(nets):,})")
    print(f"  {'flops':>6}  {'async':>6}  {'driver':<10}  net, units reached")
    ranked = sorted(nets.values(), key=lambda net: -net["flops"])
    for net in ranked[:top_count]:
        reached = ", ".join(f"{unit} {count}" for unit, count in net["units"].most_common(3))
        more = len(net["units"]) - 3
        if more > 0:
            reached += f" and {more} more"
        print(f"  {net['flops']:>6,}  {net['async']:>6,}  {net['driver_type']:<10}  "
              f"{net['name']}  ({reached})")
    print()

    print("units")
    print(f"  {'unit':<36} {'flops':>7} {'reset':>7} {'async':>7} {'nets':>6} {'groups':>7}")
    for unit, row in sorted(stats["units"].items(), key=lambda item: -item[1]["flops"]):
        print(f"  {unit:<36} {row['flops']:>7,} {row['reset']:>7,} {row['async']:>7,} "
              f"{len(row['nets']):>6,} {len(row['groups']):>7,}")
    print()

    if max_fanout is None:
        return 0

    wide = [net for net in ranked if net["flops"] > max_fanout]
    failures = 0
    for net in wide:
        print(f"FAIL fan-out {net['flops']:,} > {max_fanout}: {net['name']} ({net['driver_type']})")
        failures += 1
    for net in sorted(lut_nets, key=lambda net: -net["flops"]):
        print(f"FAIL driven by a LUT: {net['name']} ({net['flops']:,} flip-flops, "
              f"{net['async']:,} asynchronous)")
        failures += 1
    if failures:
        print(f"reset_stats: {len(wide)} nets above {max_fanout} flip-flops, "
              f"{len(lut_nets)} driven by a LUT")
        return 1
    print(f"reset_stats: every set/reset net within {max_fanout} flip-flops and driven by a register")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=20, help="nets listed")
    parser.add_argument("--levels", type=int, default=2, help="hierarchy levels per unit")
    parser.add_argument("--max-fanout", type=int, default=None)
    args = parser.parse_args()
    if args.max_fanout is not None and args.max_fanout < 1:
        raise SystemExit("reset_stats: --max-fanout must be at least 1")
    name, top = load_top(args.netlist)
    stats = analyse(top, args.levels)
    if stats["flops"] == 0:
        raise SystemExit(f"reset_stats: no flip-flops in {name}")
    sys.exit(report(args.netlist, stats, args.top, args.max_fanout))


if __name__ == "__main__":
    main()
