#!/usr/bin/env python3
# ============================================================================
# check_crossings.py -- routed crossing delays against their bounds
# ============================================================================
"""Compare the routed delays between clock domains of a place-and-route run
with the bounds of the specification's clock crossings (section 12.3).

usage: check_crossings.py PNR_LOG

nextpnr's final timing analysis prints, for every pair of clock domains
that a path crosses, the longest such path ("Max delay posedge A -> posedge
B : D ns"). That delay runs from the source flip-flop's clock edge to the
destination's setup, so it is at least the routed delay of any crossing of
the pair to its first destination flip-flop, and at least the skew of any
Gray pointer of the pair. The check therefore holds each pair's longest
path to the smallest bound among the pair's crossings: a pass shows every
crossing of the pair within its bound; a failure names a pair whose
crossings must be looked at one by one.

Pairs whose crossings are all resets or asynchronous inputs (bound "none"
in section 12.3) and paths from or to <async> are listed without a bound.
The check fails on a missing log, a log without the final analysis, a line
it cannot parse, a clock it does not know, a pair the table below does not
list, and a delay above its bound.
"""

import re
import sys

# nextpnr clock net (edge removed) -> domain of section 12.1
CLOCKS = {
    "$glbnet$corr_clk": "corr",
    "$glbnet$sram_pll_clk": "sram",
    "$glbnet$ctrl_clk": "ctrl",
    "$glbnet$fe_up_clk$TRELLIS_IO_IN": "fe_up",
    "$glbnet$fe_dn_clk$TRELLIS_IO_IN": "fe_dn",
    "$glbnet$qspi_sck$TRELLIS_IO_IN": "qspi",
    "$glbnet$qspi_cs_n$TRELLIS_IO_IN": "qspi_cs",
    "$glbnet$mon_clk": "mon",
    "ref_10m$TRELLIS_IO_IN": "ref",
    "<async>": "async",
}

# (from, to) -> (smallest bound in ns or None, crossings of section 12.3)
BOUNDS = {
    ("fe_up", "corr"): (8.33, "X1, X3, X4"),
    ("fe_dn", "corr"): (8.33, "X1, X3, X4"),
    ("corr", "sram"): (7.50, "X5, X6; X8 reset"),
    ("sram", "corr"): (7.50, "X5, X6, X7, X27"),
    ("ctrl", "corr"): (8.33, "X11, X26"),
    ("corr", "ctrl"): (16.67, "X10, X12, X13, X25"),
    ("qspi", "ctrl"): (16.67, "X14"),
    ("ctrl", "qspi"): (20.0, "X15, X16"),
    ("mon", "qspi"): (20.0, "X16; X23 reset"),
    ("mon", "qspi_cs"): (10.0, "X17 (CS# setup)"),
    ("qspi_cs", "qspi"): (10.0, "X23 (CS# setup)"),
    ("mon", "corr"): (8.33, "X9, X18, X30; X22 reset"),
    ("mon", "ctrl"): (16.67, "X19, X30; X22 reset"),
    ("mon", "fe_up"): (None, "X22 reset"),
    ("mon", "fe_dn"): (None, "X22 reset"),
    ("mon", "sram"): (None, "X22 reset"),
    ("fe_up", "mon"): (12.9, "X20"),
    ("fe_dn", "mon"): (12.9, "X20"),
    ("ref", "mon"): (12.9, "X20"),
    ("ctrl", "mon"): (12.9, "X20, X21, X28"),
    ("corr", "mon"): (12.9, "X21, X29"),
}

LINE = re.compile(r"^Info: Max delay (?:(posedge|negedge) )?(\S+)\s+-> (?:(posedge|negedge) )?(\S+)\s*: ([0-9.]+) ns$")


def fail(message):
    print(f"check_crossings: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_crossings.py PNR_LOG")
    try:
        lines = open(sys.argv[1], encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if not any(line.startswith("Info: Critical path report for clock") for line in lines):
        fail("the log has no final timing analysis")
    # the Max delay lines stand together; the last group is the final analysis
    groups, previous = [], False
    for line in lines:
        current = line.startswith("Info: Max delay")
        if current and not previous:
            groups.append([])
        if current:
            groups[-1].append(line)
        previous = current
    delays = {}
    for line in groups[-1] if groups else []:
        match = LINE.match(line)
        if not match:
            fail(f"unparsed line: {line!r}")
        _, source, _, sink, delay = match.groups()
        for net in (source, sink):
            if net not in CLOCKS:
                fail(f"unknown clock {net!r} in {line!r}")
        pair = (CLOCKS[source], CLOCKS[sink])
        delays[pair] = max(delays.get(pair, 0.0), float(delay))
    if not delays:
        fail("the log reports no path between clock domains")

    ok = True
    print("| From | To | Longest path ns | Bound ns | Crossings | Result |")
    print("|---|---|---|---|---|---|")
    for pair in sorted(delays):
        delay = delays[pair]
        if "async" in pair:
            print(f"| {pair[0]} | {pair[1]} | {delay:.2f} | none | asynchronous input or output | listed |")
            continue
        if pair not in BOUNDS:
            print(f"| {pair[0]} | {pair[1]} | {delay:.2f} | ? | not in section 12.3 | FAIL |")
            ok = False
            continue
        bound, crossings = BOUNDS[pair]
        if bound is None:
            print(f"| {pair[0]} | {pair[1]} | {delay:.2f} | none | {crossings} | listed |")
            continue
        passed = delay <= bound
        ok &= passed
        print(f"| {pair[0]} | {pair[1]} | {delay:.2f} | {bound:.2f} | {crossings} | {'pass' if passed else 'FAIL'} |")
    print(f"check_crossings: {'pass' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
