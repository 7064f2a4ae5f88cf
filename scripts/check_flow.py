#!/usr/bin/env python3
# ============================================================================
# check_flow.py -- router settings and clock constraints of the flow
# ============================================================================
"""Check the router settings of scripts/route_settings.py against the table
of specification section 11.5 and, with --routed, a routing run made by
scripts/flow_unit.sh.

usage: check_flow.py [--spec doc/specification.rst] [--lpf constraints/irc.lpf]
                     [--routed DIR]

In a routed run, the routed netlist must hold the settings of the table,
scripts/route_clocks.py must have constrained every clock of the placing
run (its lines, which nextpnr prints on standard output, are kept in
route_clocks.txt), and every clock of the final analysis must be timed at the frequency
of its LPF line. A missing file or an empty list fails.
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__))))
import route_settings  # noqa: E402

FINAL = re.compile(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def spec_settings(path):
    text = open(path, encoding="utf-8").read()
    start = text.find("\n11.5 Place-and-route flow\n")
    if start < 0:
        raise SystemExit("check_flow: section 11.5 Place-and-route flow not found")
    lines = text[start:].splitlines()
    rules = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise SystemExit("check_flow: no settings table under section 11.5")
    settings = {}
    for line in lines[rules[1] + 1:rules[2]]:
        columns = re.split(r"\s{2,}", line.strip())
        if len(columns) < 2:
            continue
        value = columns[1].split()[0]
        for key in columns[0].split(", "):
            settings[key] = value
    if not settings:
        raise SystemExit("check_flow: empty settings table under section 11.5")
    return settings


def same(value, expected):
    try:
        return abs(float(value) - float(expected)) < 1e-9
    except ValueError:
        return value == expected


def lpf_clocks(path):
    clocks = {}
    for port, mhz in re.findall(r'^FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', open(path, encoding="utf-8").read(), re.M):
        clocks[port] = float(mhz)
    return clocks


def check_routed(folder, settings, clocks, errors):
    paths = {name: os.path.join(folder, name)
             for name in ("place.log", "pnr.log", "route_clocks.txt", "routed.json", "report.json")}
    for name, path in paths.items():
        if not os.path.exists(path):
            errors.append(f"{path} missing")
    if errors:
        return

    routed = json.load(open(paths["routed.json"], encoding="utf-8"))
    # nextpnr keeps its settings in the top module of the netlist it writes
    stored = routed.get("modules", {}).get("top", {}).get("settings", {})
    if not stored:
        errors.append("the routed netlist stores no settings")
    for key, value in settings.items():
        if not same(stored.get(key, ""), value):
            errors.append(f"routed netlist: {key} = {stored.get(key)}, specification {value}")

    placed = {name: float(mhz) for name, _, mhz in FINAL.findall(open(paths["place.log"], encoding="utf-8").read())}
    log = open(paths["pnr.log"], encoding="utf-8").read()
    printed = open(paths["route_clocks.txt"], encoding="utf-8").read()
    constrained = dict(re.findall(r"route_clocks: (\S+) constrained to ([\d.]+) MHz", printed))
    final = {name: float(mhz) for name, _, mhz in FINAL.findall(log)}
    if not placed or not final:
        errors.append("no final timing analysis in the placing or routing log")
    for name, mhz in placed.items():
        if name not in constrained:
            errors.append(f"route_clocks did not constrain {name}")
        elif not same(constrained[name], mhz):
            errors.append(f"route_clocks constrained {name} to {constrained[name]} MHz, placing run {mhz}")
    for name, mhz in final.items():
        port = next((port for port in clocks if re.search(rf"\b{re.escape(port)}\b", name)), None)
        if port is None:
            errors.append(f"routed clock {name} has no FREQUENCY line")
        elif not same(mhz, clocks[port]):
            errors.append(f"routed clock {name} timed at {mhz} MHz, LPF {clocks[port]} MHz")
        else:
            print(f"check_flow: {name} routed at {mhz:g} MHz")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--lpf", default="constraints/irc.lpf")
    parser.add_argument("--routed")
    args = parser.parse_args()

    settings = spec_settings(args.spec)
    errors = []

    # router settings against the specification
    script = route_settings.ROUTE_SETTINGS
    for key, value in settings.items():
        if key not in script:
            errors.append(f"route_settings.py does not set {key}")
        elif not same(script[key], value):
            errors.append(f"route_settings.py sets {key} = {script[key]}, specification {value}")
    if "router" not in settings:
        errors.append("section 11.5 names no router")
    for key in script:
        if key not in settings:
            errors.append(f"route_settings.py sets {key}, which section 11.5 does not list")

    if args.routed:
        check_routed(args.routed, settings, lpf_clocks(args.lpf), errors)

    for error in errors:
        print("check_flow: " + error)
    print(f"check_flow: {len(settings)} router settings{' and a routed run' if args.routed else ''}, "
          f"{len(errors)} error(s): {'pass' if not errors else 'FAIL'}")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
