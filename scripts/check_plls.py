#!/usr/bin/env python3
# ============================================================================
# check_plls.py -- PLL and oscillator settings against the clock table
# ============================================================================
"""Check every EHXPLLL and OSCG of the top level against the clock table of
specification section 12.1.

usage: check_plls.py [--top rtl/top/irc_top.sv] [--spec doc/specification.rst]

nextpnr derives corr_clk, ctrl_clk and sram_clk from the PLL dividers and
mon_clk from the oscillator divider, so these settings are the constraints
of those clocks. For each PLL, Trellis's ecppll is run for the input and
output frequencies of the clock table, and every parameter, attribute and
tied input that ecppll writes must be the same in the RTL, and the extra
clock enables must be tied like ENCLKOP. OSCG's 310 MHz divided by DIV must
give the nominal frequency that the table's source column states for mon_clk
("62 MHz nominal"), and the table's MHz column, the frequency at which
mon_clk is timed, must be that nominal value plus the oscillator's 25% spread
(section 12.2).
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

OSCG_MHZ = 310.0
# the oscillator's spread taken by the clock table's timing figure (section 12.2)
OSCG_TOLERANCE = 1.25

# PLL output nets whose clock table name differs
NET_CLOCK = {"sram_pll_clk": "sram_clk"}
OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")


def clock_table(path):
    text = open(path, encoding="utf-8").read()
    start = text.find("\n12.1 Clock table\n")
    if start < 0:
        raise SystemExit("check_plls: section 12.1 Clock table not found")
    lines = text[start:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise SystemExit("check_plls: no table under section 12.1")
    clocks = {}
    nominal = {}
    for line in lines[rules[1] + 1:rules[2]]:
        fields = line.split()
        if len(fields) >= 2:
            clocks[fields[0]] = float(fields[1])
            match = re.search(r"([\d.]+) MHz nominal", line)
            if match:
                nominal[fields[0]] = float(match.group(1))
    return clocks, nominal


def instances(text, cell):
    """(name, attributes, parameters, ports) of every instance of cell."""
    found = []
    pattern = re.compile(r"(\(\*(?P<attrs>[^*]*)\*\)\s*)?" + cell +
                         r"\s*#\((?P<params>.*?)\)\s*(?P<name>\w+)\s*\((?P<ports>.*?)\);", re.S)
    for match in pattern.finditer(text):
        attrs = dict(re.findall(r'(\w+)\s*=\s*"([^"]*)"', match.group("attrs") or ""))
        params = {key: value.strip().strip('"') for key, value in
                  re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group("params"))}
        ports = {key: value.strip() for key, value in
                 re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group("ports"))}
        found.append((match.group("name"), attrs, params, ports))
    return found


def ecppll(input_mhz, outputs):
    command = ["ecppll", "-i", f"{input_mhz:g}", "-o", f"{outputs[0]:g}"]
    for index, mhz in enumerate(outputs[1:], start=1):
        command += [f"--clkout{index}", f"{mhz:g}"]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "pll.v")
        result = subprocess.run(command + ["-f", path], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            raise SystemExit(f"check_plls: {' '.join(command)} failed: {result.stderr.strip()}")
        text = open(path, encoding="utf-8").read()
    attributes = dict(re.findall(r'\(\*\s*(\w+)="([^"]*)"\s*\*\)', text))
    generated = instances(re.sub(r"\(\*[^*]*\*\)", "", text), "EHXPLLL")
    if len(generated) != 1:
        raise SystemExit(f"check_plls: no EHXPLLL in the output of {' '.join(command)}")
    _, _, params, ports = generated[0]
    return attributes, params, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="rtl/top/irc_top.sv")
    parser.add_argument("--spec", default="doc/specification.rst")
    args = parser.parse_args()

    clocks, nominal = clock_table(args.spec)
    text = re.sub(r"//.*", "", open(args.top, encoding="utf-8").read())
    errors = []
    checked = 0

    plls = instances(text, "EHXPLLL")
    if not plls:
        errors.append(f"no EHXPLLL in {args.top}")
    for name, attrs, params, ports in plls:
        source = NET_CLOCK.get(ports.get("CLKI", ""), ports.get("CLKI", ""))
        if source not in clocks:
            errors.append(f"{name}: input {ports.get('CLKI')} is not in the clock table")
            continue
        used = [output for output in OUTPUTS if ports.get(output)]
        targets = [NET_CLOCK.get(ports[output], ports[output]) for output in used]
        missing = [target for target in targets if target not in clocks]
        if missing or used != list(OUTPUTS[:len(used)]):
            errors.append(f"{name}: outputs {used} ({targets}) do not match the clock table")
            continue
        want_attrs, want_params, want_ports = ecppll(clocks[source], [clocks[t] for t in targets])

        for key, value in want_attrs.items():
            if key.startswith("FREQUENCY_PIN"):
                continue
            if attrs.get(key) != value:
                errors.append(f"{name}: attribute {key} = {attrs.get(key)}, ecppll {value}")
        for key, value in want_params.items():
            if params.get(key) != value:
                errors.append(f"{name}: {key} = {params.get(key)}, ecppll {value}")
        for key in params:
            if key not in want_params:
                errors.append(f"{name}: parameter {key} is not set by ecppll")
        for key, value in want_ports.items():
            if re.fullmatch(r"1'b[01]", value) and ports.get(key) != value:
                errors.append(f"{name}: input {key} tied to {ports.get(key)}, ecppll {value}")
        feedback = want_ports.get("CLKFB")
        output_of = {want_ports.get(output): output for output in OUTPUTS if want_ports.get(output)}
        if feedback in output_of and ports.get("CLKFB") != ports.get(output_of[feedback]):
            errors.append(f"{name}: CLKFB is {ports.get('CLKFB')}, not the {output_of[feedback]} output")
        for key in ("ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"):
            if key in ports and ports[key] != want_ports.get("ENCLKOP"):
                errors.append(f"{name}: {key} tied to {ports[key]}, not like ENCLKOP")
        checked += 1
        print(f"check_plls: {name} {source} {clocks[source]:g} MHz -> "
              + ", ".join(f"{t} {clocks[t]:g} MHz" for t in targets))

    oscillators = re.findall(r"OSCG\s*#\(\s*\.DIV\s*\((\d+)\)\s*\)\s*(\w+)\s*\(\s*\.OSC\s*\((\w+)\)", text)
    if not oscillators:
        errors.append(f"no OSCG in {args.top}")
    for divider, name, net in oscillators:
        mhz = OSCG_MHZ / int(divider)
        if net not in nominal:
            errors.append(f"{name}: the clock table gives no nominal frequency for {net}")
        elif abs(mhz - nominal[net]) > 0.01 * nominal[net]:
            errors.append(f"{name}: {OSCG_MHZ:g} MHz / {divider} = {mhz:.2f} MHz, "
                          f"clock table {nominal[net]:g} MHz nominal for {net}")
        elif abs(clocks[net] - OSCG_TOLERANCE * nominal[net]) > 0.01 * nominal[net]:
            errors.append(f"{net}: timed at {clocks[net]:g} MHz, not the nominal "
                          f"{nominal[net]:g} MHz plus {OSCG_TOLERANCE - 1:.0%}")
        else:
            print(f"check_plls: {name} {OSCG_MHZ:g} MHz / {divider} = {mhz:.2f} MHz nominal, "
                  f"timed at {clocks[net]:g} MHz")
        checked += 1

    for error in errors:
        print("check_plls: " + error)
    print(f"check_plls: {checked} clock sources, {len(errors)} error(s): {'pass' if not errors else 'FAIL'}")
    return 0 if not errors and checked else 1


if __name__ == "__main__":
    sys.exit(main())
