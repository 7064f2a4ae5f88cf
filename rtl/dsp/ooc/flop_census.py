#!/usr/bin/env python3
# ============================================================================
# flop_census.py -- flip-flops, resets and reset fan-out of a netlist
# ============================================================================
"""usage: flop_census.py NETLIST.json TOP [--lines] [--registers]

Counts the TRELLIS_FF cells of a flattened synth_ecp5 netlist by source
file, the ones whose LSR input is driven, the distinct LSR nets and the
largest LSR fan-out. A reset net is one reached from an input port whose
name holds "rst" through inverters, register copies and register chains.
Other LSR nets are synchronous set or reset terms of the logic.
--lines lists every source line that holds flip-flops, --registers every
register name, with generate indices replaced by N.
"""

import collections
import json
import re
import sys


def source_of(cell):
    for part in cell["attributes"].get("src", "?").split("|"):
        if not part.startswith("/"):
            file, _, line = part.partition(":")
            return file, line.split(".")[0]
    return "?", "?"


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    netlist, top = sys.argv[1], sys.argv[2]
    module = json.load(open(netlist))["modules"][top]

    names = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name", 0):
            for bit in net["bits"]:
                names.setdefault(bit, name)

    # reset nets
    resets = set()
    for name, port in module["ports"].items():
        if "rst" in name and port["direction"] == "input":
            resets.update(bit for bit in port["bits"] if isinstance(bit, int))
    grown = True
    while grown:
        grown = False
        for cell in module["cells"].values():
            pins = cell["connections"]
            if cell["type"] == "LUT4":
                inputs = [pins[pin][0] for pin in "ABCD" if isinstance(pins[pin][0], int)]
                reached = inputs and all(bit in resets for bit in inputs)
                output = pins["Z"][0]
            elif cell["type"] == "TRELLIS_FF":
                data, lsr = pins["DI"][0], pins.get("LSR", ["0"])[0]
                reached = data in resets or (not isinstance(data, int) and lsr in resets)
                output = pins["Q"][0]
            else:
                continue
            if reached and output not in resets:
                resets.add(output)
                grown = True

    flops = [c for c in module["cells"].values() if c["type"] == "TRELLIS_FF"]
    by_register = collections.Counter()
    reset_by_register = collections.Counter()
    by_file = collections.Counter()
    reset_by_file = collections.Counter()
    by_line = collections.Counter()
    reset_by_line = collections.Counter()
    fanout = collections.Counter()
    reset_fanout = collections.Counter()
    for cell in flops:
        file, line = source_of(cell)
        by_file[file] += 1
        by_line[(file, line)] += 1
        register = names.get(cell["connections"]["Q"][0], "?")
        register = re.sub(r"\[\d+\]$", "", register)
        register = re.sub(r"\[\d+\]", "[N]", register)
        register = re.sub(r"_TRELLIS_FF.*|_LUT4.*|_CCU2C.*", "", register)
        by_register[register] += 1
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if isinstance(lsr, int):
            reset_by_register[register] += 1
            reset_by_file[file] += 1
            reset_by_line[(file, line)] += 1
            fanout[lsr] += 1
            if lsr in resets:
                reset_fanout[lsr] += 1

    print(f"{'file':<28} {'flip-flops':>10} {'with LSR':>9}")
    for file in sorted(by_file):
        print(f"{file:<28} {by_file[file]:>10} {reset_by_file[file]:>9}")
    print(f"{'total':<28} {len(flops):>10} {sum(reset_by_file.values()):>9}")
    print(f"LSR nets {len(fanout)}, largest fan-out {max(fanout.values(), default=0)}")
    print(f"flip-flops on reset nets {sum(reset_fanout.values())}, reset nets {len(reset_fanout)}, "
          f"largest fan-out {max(reset_fanout.values(), default=0)}")
    print(f"flip-flops on other LSR nets {sum(fanout.values()) - sum(reset_fanout.values())}, "
          f"nets {len(fanout) - len(reset_fanout)}")
    for bit, count in reset_fanout.most_common(5):
        print(f"  {count:>6}  {names.get(bit, bit)}")

    if "--registers" in sys.argv:
        for register, count in sorted(by_register.items()):
            print(f"{register:<48} {count:>6} {reset_by_register[register]:>6}")

    if "--lines" in sys.argv:
        for (file, line), count in sorted(by_line.items()):
            print(f"{file}:{line:<6} {count:>6} {reset_by_line[(file, line)]:>6}")


if __name__ == "__main__":
    main()
