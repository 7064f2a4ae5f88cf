#!/usr/bin/env python3
# ============================================================================
# pnr_summary.py -- clock, hold and utilization summary of a run
# ============================================================================
"""Summarize a full place-and-route run from nextpnr's JSON report and log.

usage: pnr_summary.py RUN_DIR SEED "OPTIONS"

Exits non-zero when a report section is missing, a clock of the
specification is absent or fails, a hold violation is reported, or an input
pin figure of scripts/io_timing.py is over its bound or not found.
"""

import json
import os
import re
import sys

import io_timing

# clock name fragment, specification name, target MHz
CLOCKS = [
    ("corr_clk", "corr_clk", 120.0),
    ("ctrl_clk", "ctrl_clk", 60.0),
    ("sram_pll_clk", "sram_clk", 133.33),
    ("fe_up_clk", "fe_up_clk", 40.0),
    ("fe_dn_clk", "fe_dn_clk", 40.0),
    ("qspi_sck", "qspi_sck", 50.0),
    ("mon_clk", "mon_clk", 77.5),
    ("ref_10m", "ref_10m", 10.0),
]

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
             "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "EHXPLLL", "OSCG"]


def fail(message):
    print(f"pnr_summary: {message}", file=sys.stderr)
    sys.exit(2)


def summarize(run_dir, seed, options, out):
    report_path = os.path.join(run_dir, "report.json")
    log_path = os.path.join(run_dir, "pnr.log")
    if not os.path.exists(log_path):
        fail(f"missing {log_path}")
    log = open(log_path, encoding="utf-8", errors="replace").read()
    if not os.path.exists(report_path):
        fail(f"missing {report_path} (nextpnr stopped before its report)")
    report = json.load(open(report_path, encoding="utf-8"))
    for section in ("fmax", "utilization"):
        if section not in report:
            fail(f"report has no {section} section")
    if "Critical path report for clock" not in log:
        fail("log has no final timing analysis")

    ok = True
    out.append(f"Seed {seed}, options: {options or '(none)'}\n")

    # clocks
    out.append("| Clock | Target MHz | Achieved MHz | Result |")
    out.append("|---|---|---|---|")
    for fragment, name, target in CLOCKS:
        matches = [(net, values) for net, values in report["fmax"].items() if fragment in net]
        if not matches:
            out.append(f"| {name} | {target:.2f} | absent | FAIL |")
            ok = False
            continue
        achieved = min(values["achieved"] for _, values in matches)
        constraint = max(values["constraint"] for _, values in matches)
        passed = achieved >= constraint and constraint >= target - 0.01
        ok &= passed
        out.append(f"| {name} | {constraint:.2f} | {achieved:.2f} | {'pass' if passed else 'FAIL'} |")
    extra = [net for net in report["fmax"] if not any(f in net for f, _, _ in CLOCKS)]
    for net in extra:
        values = report["fmax"][net]
        out.append(f"| {net} (unlisted) | {values['constraint']:.2f} | {values['achieved']:.2f} | FAIL |")
        ok = False

    # hold
    counts = [int(value) for value in re.findall(r"(\d+) Hold/min time violations", log)]
    hold = counts[-1] if counts else 0
    out.append("")
    out.append(f"Hold: {hold} violation(s) reported by nextpnr's final timing analysis"
               + ("" if counts else " (it prints a count only when there are violations)"))
    ok &= hold == 0

    # input pins
    lines, passed = io_timing.evaluate(run_dir)
    out.append("")
    out += lines
    ok &= passed

    # utilization
    out.append("")
    out.append("| Resource | Used | Available | Share |")
    out.append("|---|---|---|---|")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            fail(f"utilization has no {name}")
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        out.append(f"| {name} | {entry['used']} | {entry['available']} | {share:.1f}% |")

    # worst paths
    out.append("")
    out.append("Worst paths:")
    for path in report.get("critical_paths", [])[:8]:
        delay = sum(step.get("delay", 0.0) for step in path.get("path", []))
        out.append(f"- {path.get('from')} -> {path.get('to')}: {delay:.2f} ns")

    out.append("")
    out.append(f"Result: {'PASS' if ok else 'FAIL'}")
    return ok


def main():
    if len(sys.argv) < 3:
        fail("usage: pnr_summary.py RUN_DIR SEED [OPTIONS]")
    lines = []
    ok = summarize(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else "", lines)
    print("\n".join(lines))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
