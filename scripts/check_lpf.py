#!/usr/bin/env python3
# ============================================================================
# check_lpf.py -- constraint file against the port and clock tables
# ============================================================================
"""Check an LPF against the interface document's port table, the package
pins of the Trellis database and the specification's clock table.

usage: check_lpf.py [--lpf constraints/irc.lpf]

Every port bit must be located once on a pin of its side's banks with the
bank's I/O standard, the clock inputs must sit on clock-capable pins and
carry the specification's frequency, and no two ports may share a pin.
"""

import argparse
import json
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
STANDARD = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33",
            3: "LVCMOS18", 6: "LVCMOS18", 7: "LVCMOS18"}
TOP_BANK_SIGNALS = ("sram_clk", "sram_a", "sram_dq", "sram_ce_n", "sram_we_n", "sram_adv_ld_n")
CLOCK_PINS = {"fe_up_clk": "PCLK", "fe_dn_clk": "PCLK", "qspi_sck": "PCLK",
              "ref_10m": "GPLL0T_IN"}
SIDE_BANKS = {"fe_up": {6, 7}, "fe_dn": {3}, "sram": {0, 1, 2},
              "qspi": {2}, "ref_10m": {2}, "pps": {2}}


def table_rows(text, heading):
    """Rows of the first simple table after a heading line."""
    start = text.find("\n" + heading + "\n")
    if start < 0:
        raise SystemExit(f"check_lpf: heading {heading!r} not found")
    lines = text[start:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise SystemExit(f"check_lpf: no table under {heading!r}")
    return [line for line in lines[rules[1] + 1:rules[2]] if line.strip()]


def ports(interface_path):
    bits = {}
    for row in table_rows(open(interface_path, encoding="utf-8").read(), "1 Ports"):
        fields = row.split()
        if len(fields) < 3 or not fields[2].isdigit():
            raise SystemExit(f"check_lpf: unparsed port row {row!r}")
        name, width = fields[0], int(fields[2])
        if width == 1:
            bits[name] = name
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = name
    return bits


def clocks(spec_path):
    targets = {}
    for row in table_rows(open(spec_path, encoding="utf-8").read(), "12.1 Clock table"):
        fields = row.split()
        try:
            targets[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise SystemExit(f"check_lpf: unparsed clock row {row!r}")
    return targets


def package():
    data = json.load(open(IODB, encoding="utf-8"))
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, where in data["packages"]["CABGA381"].items():
        info = meta.get((where["row"], where["col"], where["pio"]))
        if info:
            pins[pin] = (info["bank"], info.get("function", ""))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/irc.lpf")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()

    wanted = ports(args.interface)
    targets = clocks(args.spec)
    pins = package()
    text = open(args.lpf, encoding="utf-8").read()

    errors = []
    located, standards, frequencies = {}, {}, {}
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', line)
        if match:
            if match.group(1) in located:
                errors.append(f"{match.group(1)} located twice")
            located[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"(.*);', line)
        if match:
            standard = re.search(r"IO_TYPE=(\w+)", match.group(2))
            if not standard:
                errors.append(f"IOBUF without IO_TYPE: {line}")
            else:
                standards[match.group(1)] = standard.group(1)
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ;', line)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
            continue
        if re.match(r"(BLOCK|SYSCONFIG|COMMERCIAL|INPUT_SETUP|CLOCK_TO_OUT|MAXDELAY)\b", line):
            continue
        errors.append(f"unparsed line: {line}")

    owners = {}
    for bit, port in wanted.items():
        pin = located.get(bit)
        if pin is None:
            errors.append(f"{bit} has no LOCATE")
            continue
        if pin not in pins:
            errors.append(f"{bit} on {pin}, not a CABGA381 I/O pin")
            continue
        if pin in owners:
            errors.append(f"{bit} and {owners[pin]} share pin {pin}")
        owners[pin] = bit
        bank, function = pins[pin]
        standard = standards.get(bit)
        if standard != STANDARD.get(bank):
            errors.append(f"{bit} on bank {bank} has I/O type {standard}, bank needs {STANDARD.get(bank)}")
        side = next((key for key in SIDE_BANKS if port.startswith(key)), None)
        if side and bank not in SIDE_BANKS[side]:
            errors.append(f"{bit} on bank {bank}, outside banks {sorted(SIDE_BANKS[side])}")
        if port in TOP_BANK_SIGNALS and bank not in (0, 1):
            errors.append(f"{bit} is cycle-timed and must sit in bank 0 or 1, not {bank}")
        if port in CLOCK_PINS and CLOCK_PINS[port] not in function:
            errors.append(f"{bit} on {pin} ({function or 'no special function'}), needs {CLOCK_PINS[port]}")

    extra = sorted(set(located) - set(wanted))
    if extra:
        errors.append(f"LOCATE for unknown ports: {', '.join(extra[:5])}")

    for clock in ("fe_up_clk", "fe_dn_clk", "qspi_sck", "ref_10m", "mon_clk"):
        if clock not in targets:
            errors.append(f"clock {clock} missing from the specification's clock table")
        elif abs(frequencies.get(clock, -1.0) - targets[clock]) > 0.01:
            errors.append(f"{clock} constrained at {frequencies.get(clock)} MHz, "
                          f"specification {targets[clock]} MHz")

    for error in errors:
        print("check_lpf: " + error)
    print(f"check_lpf: {len(wanted)} port bits, {len(located)} located, "
          f"{len(errors)} error(s): {'pass' if not errors else 'FAIL'}")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
