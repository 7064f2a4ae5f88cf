#!/usr/bin/env python3
# ============================================================================
# pack_registers.py -- fold fabric registers into EBR and multiplier registers
# ============================================================================
"""usage: pack_registers.py [--skip ebr,operands,products] IN.json OUT.json [REPORT.md]

synth_ecp5 leaves every DP16KD at REGMODE NOREG and every MULT18X18D
without registers, so a block RAM read costs 4.26 ns clock to output and a
product 3.07 ns through the multiplier before any routing. Where the RTL
already registers the read data or the operands and product with nothing in
between, those flip-flops are moved into the block's own registers, which
keeps every latency and leaves 0.72 ns (EBR) and 0.58 ns (multiplier)
clock to output.

A DP16KD read port is folded when each of its used data outputs drives the
DI input of exactly one flip-flop, and the flip-flops share the port's clock
and one clock enable and have no set/reset. In 36-bit mode both output
halves belong to port B, and the port is folded only when both ports share
one clock. A MULT18X18D operand is folded when each of its bits is a
constant or the Q of a flip-flop that drives only this multiplier, and the
product when each used bit drives the DI of exactly one flip-flop, all on
one clock without set/reset. nextpnr times every multiplier register from
CLK0, so only that clock is used.
"""

import collections
import json
import sys


def number(value):
    """a parameter as Yosys writes it: a binary string of 32 digits, or a number"""
    text = str(value)
    return int(text, 2) if len(text) == 32 and set(text) <= {"0", "1"} else int(text)


def main():
    skip = set()
    if len(sys.argv) > 2 and sys.argv[1] == "--skip":
        skip = set(sys.argv[2].split(","))
        del sys.argv[1:3]
    if len(sys.argv) not in (3, 4) or not skip <= {"ebr", "operands", "products"}:
        raise SystemExit(__doc__)
    netlist = json.load(open(sys.argv[1]))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit("pack_registers: expected one top module")
    module = tops[0]
    cells = module["cells"]

    # drivers and loads of every bit
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    driver[bit] = (name, port)
                else:
                    loads[bit].append((name, port))

    # a bit that leaves the module is a load as well
    for port, info in module.get("ports", {}).items():
        if info.get("direction") in ("output", "inout"):
            for bit in info["bits"]:
                if not isinstance(bit, str):
                    loads[bit].append(("$port", port))

    removed = set()

    def plain_ff(name):
        if name not in cells:
            return False
        cell = cells[name]
        parameters = cell["parameters"]
        lsr = cell["connections"].get("LSR", ["0"])
        return (cell["type"] == "TRELLIS_FF" and name not in removed
                and parameters.get("CLKMUX", "CLK") == "CLK"
                and parameters.get("GSR", "DISABLED") == "DISABLED"
                and parameters.get("REGSET", "RESET") == "RESET"
                and lsr == ["0"])

    def enable_of(name):
        cell = cells[name]
        mux = cell["parameters"].get("CEMUX", "CE").strip()
        if mux == "1":
            return "1"
        if mux == "CE":
            return cell["connections"]["CE"][0]
        return None

    def sole_ff_load(bit):
        """the flip-flop whose DI is the only load of bit, or None"""
        if isinstance(bit, str):
            return None
        users = loads.get(bit, [])
        if len(users) != 1 or users[0][1] != "DI" or not plain_ff(users[0][0]):
            return None
        return users[0][0]

    # ---------------------------------------------------------------- block RAM
    ebr_ports = 0
    ebr_ffs = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] != "DP16KD" or "ebr" in skip:
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        wide = number(parameters.get("DATA_WIDTH_B", "0")) == 36
        groups = {"B": [p for p in connections if p.startswith(("DOA", "DOB"))]} if wide else \
                 {"A": [p for p in connections if p.startswith("DOA")],
                  "B": [p for p in connections if p.startswith("DOB")]}
        for port, pins in groups.items():
            if parameters.get(f"REGMODE_{port}", "NOREG") != "NOREG":
                continue
            if connections.get(f"OCE{port}", ["1"]) != ["1"] or connections.get(f"RST{port}", ["0"]) != ["0"]:
                continue
            if wide and (connections["CLKA"] != connections["CLKB"] or connections.get("RSTA", ["0"]) != ["0"]):
                continue
            if any(parameters.get(f"CLK{half}MUX", f"CLK{half}") != f"CLK{half}" for half in (("A", "B") if wide else (port,))):
                continue
            used = [pin for pin in pins if connections[pin] and not isinstance(connections[pin][0], str)
                    and loads.get(connections[pin][0])]
            if not used:
                continue
            registers = [sole_ff_load(connections[pin][0]) for pin in used]
            if None in registers or len(set(registers)) != len(registers):
                continue
            clocks = {cells[r]["connections"]["CLK"][0] for r in registers}
            enables = {enable_of(r) for r in registers}
            if clocks != {connections[f"CLK{port}"][0]} or len(enables) != 1 or None in enables:
                continue
            enable = enables.pop()
            for pin, register in zip(used, registers):
                connections[pin] = list(cells[register]["connections"]["Q"])
                removed.add(register)
            halves = ("A", "B") if wide else (port,)
            for half in halves:
                parameters[f"REGMODE_{half}"] = "OUTREG"
                connections[f"OCE{half}"] = [enable]
                cell["port_directions"][f"OCE{half}"] = "input"
            ebr_ports += 1
            ebr_ffs += len(registers)

    # ---------------------------------------------------------------- multipliers
    mult_operands = 0
    mult_products = 0
    mult_ffs = 0
    for name, cell in sorted(cells.items()):
        if cell["type"] != "MULT18X18D":
            continue
        parameters = cell["parameters"]
        connections = cell["connections"]
        if any(parameters.get(f"REG_{stage}_CLK", "NONE") != "NONE"
               for stage in ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")):
            continue
        clock = None
        enables = {}
        plan = {}

        # operands
        for group, enable_pin in (("A", "CE0"), ("B", "CE1")):
            if "operands" in skip:
                continue
            registers = {}
            good = True
            for index in range(18):
                bit = connections.get(f"{group}{index}", ["0"])[0]
                if isinstance(bit, str):
                    continue
                source = driver.get(bit)
                if not source or source[1] != "Q" or not plain_ff(source[0]):
                    good = False
                    break
                if any(user[0] != name or not user[1].startswith(group) or user[1].startswith("SIGNED")
                       for user in loads[bit]):
                    good = False
                    break
                registers[index] = source[0]
            if not good or not registers:
                continue
            group_clocks = {cells[r]["connections"]["CLK"][0] for r in registers.values()}
            group_enables = {enable_of(r) for r in registers.values()}
            if len(group_clocks) != 1 or len(group_enables) != 1 or None in group_enables:
                continue
            group_clock = group_clocks.pop()
            if clock not in (None, group_clock):
                continue
            clock = group_clock
            enables[enable_pin] = group_enables.pop()
            plan[group] = registers

        # product
        used = [f"P{index}" for index in range(36)
                if not isinstance(connections.get(f"P{index}", ["x"])[0], str)
                and loads.get(connections[f"P{index}"][0])]
        registers = [sole_ff_load(connections[pin][0]) for pin in used]
        if used and "products" not in skip and None not in registers and len(set(registers)) == len(registers):
            product_clocks = {cells[r]["connections"]["CLK"][0] for r in registers}
            product_enables = {enable_of(r) for r in registers}
            if (len(product_clocks) == 1 and clock in (None, next(iter(product_clocks)))
                    and len(product_enables) == 1 and None not in product_enables):
                clock = next(iter(product_clocks))
                enables["CE2"] = product_enables.pop()
                plan["P"] = dict(zip(used, registers))

        if not plan:
            continue
        for group, stage, enable_pin in (("A", "INPUTA", "CE0"), ("B", "INPUTB", "CE1")):
            if group not in plan:
                continue
            for index, register in plan[group].items():
                connections[f"{group}{index}"] = list(cells[register]["connections"]["DI"])
                if register not in removed:
                    mult_ffs += 1
                removed.add(register)
            parameters[f"REG_{stage}_CLK"] = "CLK0"
            parameters[f"REG_{stage}_CE"] = enable_pin
            parameters[f"REG_{stage}_RST"] = "RST0"
            mult_operands += 1
        if "P" in plan:
            for pin, register in plan["P"].items():
                connections[pin] = list(cells[register]["connections"]["Q"])
                if register not in removed:
                    mult_ffs += 1
                removed.add(register)
            parameters["REG_OUTPUT_CLK"] = "CLK0"
            parameters["REG_OUTPUT_CE"] = "CE2"
            parameters["REG_OUTPUT_RST"] = "RST0"
            mult_products += 1
        parameters["GSR"] = "DISABLED"
        parameters["RESETMODE"] = "SYNC"
        connections["CLK0"] = [clock]
        connections["RST0"] = ["0"]
        cell["port_directions"]["CLK0"] = "input"
        cell["port_directions"]["RST0"] = "input"
        for pin, enable in enables.items():
            connections[pin] = [enable]
            cell["port_directions"][pin] = "input"

    # An operand flip-flop folded into two multipliers would be dropped once
    # and its bit read twice, which the exclusivity test above rules out.
    for register in removed:
        del cells[register]

    json.dump(netlist, open(sys.argv[2], "w"))
    lines = [
        "| Block | Folded | Flip-flops removed |",
        "|---|---|---|",
        f"| DP16KD read ports | {ebr_ports} | {ebr_ffs} |",
        f"| MULT18X18D operands, products | {mult_operands}, {mult_products} | {mult_ffs} |",
    ]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(report)


if __name__ == "__main__":
    main()
