#!/usr/bin/env python3
# ============================================================================
# io_timing.py -- input pin timing of a routed run against its budgets
# ============================================================================
"""Setup and hold at the pins of the QSPI and front-end inputs.

usage: io_timing.py RUN_DIR

Reads RUN_DIR/io_paths.json (scripts/io_paths.py in the routing run) and,
for a pin that drives logic before its first register, the worst
"<async> -> posedge CLOCK" path of RUN_DIR/report.json. Buffer and register
figures come from the speed grade 8 timing database. For each pin:

    setup = data buffer max + data arrival max + register setup - clock min
    hold  = clock max + register hold - data buffer min - data arrival min

The clock runs from its pin through its buffer and the routed net to the
DCCA, then over the global network. The network's delay only lowers the
setup figure, so setup counts it as zero. Hold needs it, and a network whose
every load nextpnr reports at 0 ns is taken as not modelled, so the hold
figure is then not found.

Exits 1 when a figure is over its bound or cannot be found, and on a
missing file, pin, clock or report section.
"""

import json
import os
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# interface name, data pins, clock pin, I/O type, setup and hold bounds (ns)
# at the pins from the interface document (sections 2.4 and 7.1)
INTERFACES = [
    ("qspi",  [f"qspi_io[{bit}]" for bit in range(4)],   "qspi_sck",  "LVCMOS33", 6.8, 8.8),
    ("fe_up", [f"fe_up_d[{bit}]" for bit in range(32)],  "fe_up_clk", "LVCMOS18", 18.7, 1.7),
    ("fe_dn", [f"fe_dn_d[{bit}]" for bit in range(32)],  "fe_dn_clk", "LVCMOS18", 18.7, 1.7),
]

REGISTER_PORTS = {("IOLOGIC", "PADDI"): ("IOLOGIC:MODE=IREG", "DI"),
                  ("SIOLOGIC", "PADDI"): ("IOLOGIC:MODE=IREG", "DI"),
                  ("TRELLIS_FF", "DI"): ("SLOGICB", "DI0"),
                  ("TRELLIS_FF", "M"): ("SLOGICB", "M0"),
                  ("TRELLIS_FF", "CE"): ("SLOGICB", "CE")}


class Missing(Exception):
    pass


# ---------------------------------------------------------------- database
def database():
    try:
        cells = json.load(open(DATABASE, encoding="utf-8"))
    except OSError as error:
        raise Missing(f"timing database: {error}") from error

    buffers = {}
    for standard in ("LVCMOS33", "LVCMOS18"):
        arcs = [arc for arc in cells.get(f"PIO:IOTYPE={standard}", [])
                if arc.get("from_pin") == "PAD" and arc.get("to_pin") == "PADDI"]
        if not arcs:
            raise Missing(f"timing database has no {standard} input buffer")
        values = arcs[0]["rising"] + arcs[0]["falling"]
        buffers[standard] = (min(values) / 1000.0, max(values) / 1000.0)

    checks = {}
    for cell, pin in REGISTER_PORTS.values():
        arcs = [arc for arc in cells.get(cell, [])
                if arc.get("type") == "SetupHold" and arc.get("pin") == pin
                and arc["clock"] == ["posedge", "CLK"]]
        if not arcs:
            raise Missing(f"timing database has no setup and hold of {cell} {pin}")
        checks[(cell, pin)] = (max(max(arc["setup"]) for arc in arcs) / 1000.0,
                               max(max(arc["hold"]) for arc in arcs) / 1000.0)
    return buffers, checks


# ---------------------------------------------------------------- run files
def load(run_dir):
    path = os.path.join(run_dir, "io_paths.json")
    try:
        paths = json.load(open(path, encoding="utf-8"))
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}") from error
    if "error" in paths:
        raise Missing(f"{path}: io_paths.py failed in the routing run: {paths['error']}")
    if not paths.get("pins"):
        raise Missing(f"{path}: no input pin")
    report = None
    report_path = os.path.join(run_dir, "report.json")
    if os.path.exists(report_path):
        report = json.load(open(report_path, encoding="utf-8"))
    return paths["pins"], report


def worst_async_path(report, clock_net):
    """Longest routed path from any asynchronous start to the clock's
    rising edge, from the report's critical paths."""
    if report is None:
        return None, None
    for path in report.get("critical_paths", []):
        if path.get("from") == "<async>" and path.get("to") == f"posedge {clock_net}":
            steps = path.get("path", [])
            source = steps[0]["from"]["cell"].removesuffix("$tr_io") if steps else None
            return sum(step.get("delay", 0.0) for step in steps), source
    return None, None


# ---------------------------------------------------------------- figures
def clock_path(pins, clock, buffers, standard):
    entry = pins.get(clock)
    if entry is None:
        raise Missing(f"clock pin {clock} is not in io_paths.json")
    pad = [user["delay"] for user in entry["users"] if user["type"] == "DCCA"]
    loads = entry.get("global_loads", {})
    if not pad or not loads.get("count"):
        raise Missing(f"clock pin {clock} does not reach a DCCA and the global network")
    modelled = loads["max"] > 0.0
    low, high = buffers[standard]
    return {"net": entry["global_net"], "min": low + min(pad),
            "max": high + max(pad) + loads["max"] if modelled else None,
            "pad": max(pad), "network": loads["max"] if modelled else None}


def pin_figures(pins, report, pin, clock, buffers, checks, standard):
    entry = pins.get(pin)
    if entry is None:
        raise Missing(f"pin {pin} is not in io_paths.json")
    users = entry["users"]
    if not users:
        raise Missing(f"pin {pin} drives nothing")
    registers = [user for user in users if (user["type"], user["port"]) in REGISTER_PORTS]
    logic = [user for user in users if (user["type"], user["port"]) not in REGISTER_PORTS]

    setup = max(checks[REGISTER_PORTS[(user["type"], user["port"])]][0] for user in registers) \
        if registers else 0.0
    hold = max(checks[REGISTER_PORTS[(user["type"], user["port"])]][1] for user in registers) \
        if registers else max(value[1] for value in checks.values())
    arrival_max = max(user["delay"] for user in users)
    source = None
    if logic:
        # through logic the first net is not the whole path, so the worst
        # asynchronous path to the clock stands in for it
        worst, source = worst_async_path(report, clock["net"])
        if worst is None:
            raise Missing(f"pin {pin} drives logic and the report has no <async> path to {clock['net']}")
        arrival_max = max(arrival_max, worst)
    arrival_min = min(user["delay"] for user in users)

    low, high = buffers[standard]
    figures = {"pin": pin, "source": source, "arrival": arrival_max, "logic": bool(logic),
               "kind": "IOLOGIC" if registers and all("IOLOGIC" in user["type"] for user in registers)
               else "fabric",
               "setup": high + arrival_max + setup - clock["min"]}
    figures["hold"] = (clock["max"] + hold - low - arrival_min) if clock["max"] is not None else None
    return figures


def evaluate(run_dir):
    """The table and notes of a run, and whether every figure is found and
    within its bound."""
    rows, detail, ok = [], [], True
    try:
        buffers, checks = database()
        pins, report = load(run_dir)
        for name, data, clock_pin, standard, setup_bound, hold_bound in INTERFACES:
            clock = clock_path(pins, clock_pin, buffers, standard)
            figures = [pin_figures(pins, report, pin, clock, buffers, checks, standard) for pin in data]

            worst = max(figures, key=lambda item: item["setup"])
            if worst["source"] in data:
                worst = next(item for item in figures if item["pin"] == worst["source"])
            passed = worst["setup"] <= setup_bound
            ok &= passed
            rows.append(f"| {name} | setup at the pins | {worst['pin']} | {worst['setup']:.2f} | "
                        f"{setup_bound:.2f} | {'pass' if passed else 'FAIL'} |")
            if clock["max"] is None:
                ok = False
                rows.append(f"| {name} | hold at the pins | all | not found | {hold_bound:.2f} | FAIL |")
            else:
                worst_hold = max(figures, key=lambda item: item["hold"])
                passed = worst_hold["hold"] <= hold_bound
                ok &= passed
                rows.append(f"| {name} | hold at the pins | {worst_hold['pin']} | {worst_hold['hold']:.2f} | "
                            f"{hold_bound:.2f} | {'pass' if passed else 'FAIL'} |")

            kinds = sorted({item["kind"] for item in figures})
            through = sum(item["logic"] for item in figures)
            network = "not modelled" if clock["network"] is None else f"{clock['network']:.2f} ns"
            detail.append(f"- {name}: {len(figures)} pins into {' and '.join(kinds)} registers"
                          f"{f', {through} through logic' if through else ''}, worst routed arrival "
                          f"{worst['arrival']:.2f} ns ({worst['pin']}), {clock_pin} pin to DCCA "
                          f"{clock['pad']:.2f} ns, global network {network}")
    except Missing as error:
        return [f"io_timing: {error}"], False

    lines = ["| Interface | Figure | Worst pin | ns | Bound ns | Result |", "|---|---|---|---|---|---|"]
    return lines + rows + [""] + detail, ok


def main():
    if len(sys.argv) != 2:
        print("io_timing: usage: io_timing.py RUN_DIR")
        return 1
    lines, ok = evaluate(sys.argv[1])
    print("\n".join(lines))
    print(f"io_timing: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
