#!/usr/bin/env python3
# ============================================================================
# gen_constraints.py -- LPF and pin table from the pin plan
# ============================================================================
# usage: gen_constraints.py [--check] [--plan constraints/pins.csv]
#
# Without --check the LPF and the pin table are written. With --check they
# are compared with the committed files, and any difference fails.

import argparse
import csv
import json
import re
import sys
import textwrap

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
HEADER = ["signal", "direction", "pin", "bank", "standard", "drive", "slew", "note"]

# ---------------------------------------------------------------- bank plan
BANK_STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33",
                 3: "LVCMOS18", 6: "LVCMOS18", 7: "LVCMOS18"}
DRIVES = {"LVCMOS33": {"4", "8", "12", "16"}, "LVCMOS18": {"4", "8", "12"}}
SLEWS = {"FAST", "SLOW"}

CYCLE_TIMED_SRAM = ("sram_clk", "sram_a", "sram_dq", "sram_ce_n", "sram_we_n",
                    "sram_adv_ld_n")
STATIC_SRAM = ("sram_oe_n", "sram_bw_n", "sram_cen_n", "sram_zz", "sram_mode")

# Each group of ports, the banks it may use and its LPF section title.
GROUPS = [
    ("up-looking front end", ("fe_up_clk", "fe_up_d"), {6, 7}),
    ("down-looking front end", ("fe_dn_clk", "fe_dn_d"), {3}),
    ("reference and PPS", ("ref_10m", "pps"), {2}),
    ("host QSPI", ("qspi_sck", "qspi_cs_n", "qspi_io"), {2}),
    ("SRAM, cycle-timed", CYCLE_TIMED_SRAM, {0, 1}),
    ("SRAM, static controls", STATIC_SRAM, {2}),
]

CLOCK_FUNCTION = {"fe_up_clk": "PCLKT", "fe_dn_clk": "PCLKT", "qspi_sck": "PCLKT",
                  "ref_10m": "GPLL0T_IN"}


def fail(message):
    raise SystemExit(f"gen_constraints: {message}")


# ---------------------------------------------------------------- inputs
def table_rows(path, heading):
    text = open(path, encoding="utf-8").read()
    start = text.find("\n" + heading + "\n")
    if start < 0:
        fail(f"heading {heading!r} not found in {path}")
    lines = text[start:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        fail(f"no table under {heading!r} in {path}")
    return [line for line in lines[rules[1] + 1:rules[2]] if line.strip()]


def read_ports(path):
    """Port bits in table order, each with its port name and direction."""
    bits = []
    for row in table_rows(path, "1 Ports"):
        fields = row.split()
        if len(fields) < 3 or not fields[2].isdigit() or fields[1] not in ("in", "out", "inout"):
            fail(f"unparsed port row {row!r}")
        name, direction, width = fields[0], fields[1], int(fields[2])
        if width == 1:
            bits.append((name, name, direction))
        else:
            bits.extend((f"{name}[{index}]", name, direction) for index in range(width))
    return bits


def read_clocks(path):
    clocks = {}
    for row in table_rows(path, "12.1 Clock table"):
        fields = row.split()
        try:
            clocks[fields[0]] = fields[1]
            float(fields[1])
        except (IndexError, ValueError):
            fail(f"unparsed clock row {row!r}")
    return clocks


def read_package():
    data = json.load(open(IODB, encoding="utf-8"))
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, where in data["packages"][PACKAGE].items():
        info = meta.get((where["row"], where["col"], where["pio"]))
        if info:
            pins[pin] = (info["bank"], info.get("function", ""))
    return pins


def read_plan(path):
    with open(path, encoding="utf-8", newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != HEADER:
        fail(f"{path}: header must be {','.join(HEADER)}")
    plan = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            fail(f"{path}:{number}: {len(row)} fields, expected {len(HEADER)}")
        entry = dict(zip(HEADER, (field.strip() for field in row)))
        entry["line"] = number
        plan.append(entry)
    return plan


def port_of(signal):
    return signal.split("[")[0]


# ---------------------------------------------------------------- checks
def check(plan, ports, package, clocks):
    errors = []
    by_signal, by_pin = {}, {}

    for entry in plan:
        where = f"line {entry['line']} ({entry['signal']})"
        signal, pin = entry["signal"], entry["pin"]
        if signal in by_signal:
            errors.append(f"{where}: signal also on line {by_signal[signal]['line']}")
        by_signal[signal] = entry
        if pin not in package:
            errors.append(f"{where}: pin {pin} is not a {PACKAGE} I/O pin")
            continue
        if pin in by_pin:
            errors.append(f"{where}: pin {pin} also used by {by_pin[pin]['signal']}")
        by_pin[pin] = entry
        bank = package[pin][0]
        if entry["bank"] != str(bank):
            errors.append(f"{where}: pin {pin} is in bank {bank}, not {entry['bank']}")
        if BANK_STANDARD.get(bank) != entry["standard"]:
            errors.append(f"{where}: bank {bank} runs {BANK_STANDARD.get(bank)}, "
                          f"not {entry['standard']}")
        if entry["direction"] not in ("in", "out", "inout"):
            errors.append(f"{where}: direction {entry['direction']!r}")
        elif entry["direction"] == "in":
            if entry["drive"] or entry["slew"]:
                errors.append(f"{where}: an input takes no drive or slew")
        else:
            if entry["drive"] not in DRIVES.get(entry["standard"], ()):
                errors.append(f"{where}: drive {entry['drive']!r} not allowed for "
                              f"{entry['standard']}")
            if entry["slew"] not in SLEWS:
                errors.append(f"{where}: slew {entry['slew']!r}")

        group = next((g for g in GROUPS if port_of(signal) in g[1]), None)
        if group is None:
            errors.append(f"{where}: signal belongs to no group of the bank plan")
        elif bank not in group[2]:
            errors.append(f"{where}: bank {bank} is outside banks {sorted(group[2])} "
                          f"of the {group[0]}")
        if signal in CLOCK_FUNCTION and CLOCK_FUNCTION[signal] not in package[pin][1]:
            errors.append(f"{where}: pin {pin} ({package[pin][1] or 'no special function'}) "
                          f"is not a {CLOCK_FUNCTION[signal]} pin")

    for signal, port, direction in ports:
        entry = by_signal.get(signal)
        if entry is None:
            errors.append(f"{signal}: port bit has no pin")
        elif entry["direction"] != direction:
            errors.append(f"{signal}: direction {entry['direction']}, interface says {direction}")
    known = {signal for signal, _, _ in ports}
    for signal in sorted(set(by_signal) - known):
        errors.append(f"{signal}: not a port of the interface")

    top_pins = [pin for pin, (bank, _) in package.items() if bank in (0, 1)]
    unused_top = [pin for pin in top_pins if pin not in by_pin]
    if unused_top:
        errors.append(f"banks 0 and 1 leave {len(unused_top)} pin(s) unused ({', '.join(sorted(unused_top))})")

    for clock in ("fe_up_clk", "fe_dn_clk", "ref_10m", "qspi_sck", "mon_clk"):
        if clock not in clocks:
            errors.append(f"{clock}: missing from the specification's clock table")
    return errors


# ---------------------------------------------------------------- LPF
def render_lpf(plan, clocks):
    lines = [
        "# " + "=" * 76,
        "# irc.lpf -- pins, I/O standards and clocks of irc_top",
        "# " + "=" * 76,
        "# Generated by scripts/gen_constraints.py from constraints/pins.csv.",
        "",
        rule("clocks"),
    ]
    for clock in ("fe_up_clk", "fe_dn_clk", "ref_10m", "qspi_sck"):
        lines.append(f'FREQUENCY PORT "{clock}" {clocks[clock]} MHZ;')
    lines += [
        "# OSCG runs up to 25% above its 62 MHz, and the PLL outputs are derived.",
        f'FREQUENCY NET "mon_clk" {clocks["mon_clk"]} MHZ;',
    ]

    for title, ports, _ in GROUPS:
        members = [entry for entry in plan if port_of(entry["signal"]) in ports]
        lines += ["", rule(title)]
        for entry in members:
            lines.append(f'LOCATE COMP "{entry["signal"]}" SITE "{entry["pin"]}";')
        for entry in members:
            attributes = f"IO_TYPE={entry['standard']}"
            if entry["direction"] != "in":
                attributes += f" DRIVE={entry['drive']} SLEWRATE={entry['slew']}"
            lines.append(f'IOBUF PORT "{entry["signal"]}" {attributes};')
    return "\n".join(lines) + "\n"


def rule(title):
    return "# " + "-" * (75 - len(title)) + " " + title


def paragraph(text):
    # keep a value and its unit on one line
    text = re.sub(r"(\d) (V|mA)\b", "\\1\u00a0\\2", text)
    return textwrap.fill(text, width=76, break_on_hyphens=False).replace("\u00a0", " ").splitlines() + [""]


# ---------------------------------------------------------------- pin table
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    ruler = "  ".join("=" * width for width in widths)
    body = [ruler, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), ruler]
    for row in rows:
        body.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    body.append(ruler)
    return body


def render_rst(plan, package):
    banks = sorted({bank for bank, _ in package.values()})
    size = {bank: sum(1 for b, _ in package.values() if b == bank) for bank in banks}
    used = {bank: sum(1 for entry in plan if int(entry["bank"]) == bank) for bank in banks}
    uses = {
        0: "SRAM address, data, clock, CE#, WE#, ADV/LD#",
        1: "SRAM data",
        2: "QSPI, reference, PPS, SRAM static controls",
        3: "down-looking front end",
        6: "up-looking front end",
        7: "up-looking front end",
        8: "configuration",
    }
    voltage = {"LVCMOS33": "3.3 V", "LVCMOS18": "1.8 V"}

    cycle = sum(1 for entry in plan if port_of(entry["signal"]) in CYCLE_TIMED_SRAM)
    static = sum(1 for entry in plan if port_of(entry["signal"]) in STATIC_SRAM)
    front = {title: sum(1 for entry in plan if port_of(entry["signal"]) in ports)
             for title, ports, _ in GROUPS}
    top = size[0] + size[1]
    total = len(plan)

    lines = [
        ".. " + "=" * 75,
        "   pins.rst -- pin and bank plan",
        "   " + "=" * 75,
        "   Generated by scripts/gen_constraints.py from constraints/pins.csv.",
        "",
        "=" * 50,
        "Interferometric Reflectometry Correlator: Pin Plan",
        "=" * 50,
        "",
        "1 Banks",
        "=======",
        "",
    ]
    lines += paragraph(
        f"The image uses {total} of the {len(package)} user I/O pins of the LFE5U-85F in "
        f"the {PACKAGE} package. The SRAM sits on the top side at 3.3 V, the up-looking "
        "front end on the left side and the down-looking front end on the right side, "
        "both at 1.8 V, and the host, reference and PPS on the right side above the "
        "down-looking front end. The following table gives the use of each bank.")
    rows = []
    for bank in banks:
        standard = BANK_STANDARD.get(bank)
        rows.append([bank, size[bank], voltage.get(standard, "--"), uses.get(bank, ""), used[bank]])
    rows.append(["all", len(package), "", "", total])
    lines += rst_table(["Bank", "Pins", "VCCIO", "Signals", "Used"], rows)
    lines.append("")
    lines += paragraph(
        f"The SRAM has {cycle + static} signals, but banks 0 and 1 hold only "
        f"{size[0]} + {size[1]} = {top} pins in this package. The {cycle} signals that "
        "change on every SRAM cycle (A[19:0], DQ[35:0], CLK, CE#, WE# and ADV/LD#) "
        f"fill all {top} of them. The {static} static controls (OE#, BWa# to BWd#, "
        "CEN#, ZZ and MODE) are held low and are placed in bank 2, which also runs at "
        "3.3 V.")
    lines += paragraph(
        f"The total is {cycle} + {static} SRAM signals, "
        f"{front['up-looking front end']} + {front['down-looking front end']} front-end "
        f"signals, {front['host QSPI']} QSPI signals and {front['reference and PPS']} "
        f"for the reference and PPS, {total} of {len(package)} pins.")
    lines += paragraph(
        "Every clock input sits on a dedicated clock pin. The front-end clocks and "
        "qspi_sck use PCLK pins of their own banks, and ref_10m uses the dedicated "
        "input of the upper right PLL (URC_GPLL0T_IN). The complement pin of the "
        "reference input is left unused.")
    lines += ["2 Pins", "======", ""]
    lines += paragraph(
        "The pin of every port bit is given in the following table. Drive is in mA. "
        "Inputs keep the default pull-down.")
    rows = []
    for entry in plan:
        function = package[entry["pin"]][1]
        note = "; ".join(part for part in (function, entry["note"]) if part)
        rows.append([entry["signal"], entry["direction"], entry["pin"], entry["bank"],
                     entry["standard"], entry["drive"] or "--", entry["slew"] or "--",
                     note or "--"])
    lines += rst_table(["Signal", "Dir", "Pin", "Bank", "Standard", "Drive", "Slew", "Note"], rows)
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", default="constraints/pins.csv")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lpf", default="constraints/irc.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    package = read_package()
    ports = read_ports(args.interface)
    clocks = read_clocks(args.spec)
    plan = read_plan(args.plan)

    errors = check(plan, ports, package, clocks)
    for error in errors:
        print(f"gen_constraints: {error}")
    if errors:
        print(f"gen_constraints: {len(errors)} error(s) in {args.plan}: FAIL")
        return 1

    outputs = {args.lpf: render_lpf(plan, clocks), args.rst: render_rst(plan, package)}
    stale = []
    for path, text in outputs.items():
        if args.check:
            try:
                current = open(path, encoding="utf-8").read()
            except OSError:
                current = None
            if current != text:
                stale.append(path)
        else:
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
    for path in stale:
        print(f"gen_constraints: {path} differs from {args.plan}; rerun without --check")

    print(f"gen_constraints: {len(plan)} pins of {len(ports)} port bits, "
          f"{'stale' if stale else 'pass'}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
