# ============================================================================
# route_clocks.py -- clock constraints for a routing-only nextpnr run
# ============================================================================
# nextpnr --pre-route script. A routing-only run (--no-pack --no-place)
# reads a placed netlist whose global clock nets ($glbnet$...) were made by
# the packer of the placing run; the LPF's FREQUENCY lines and the PLL
# derived constraints reach only the nets they named before packing, so the
# global nets would be timed at nextpnr's default of 12 MHz. This script
# takes every clock and its constraint from the placing run's final timing
# lines ("Max frequency for clock 'NET': ... (PASS|FAIL at F MHz)") in the
# log named by ROUTE_CLOCKS_LOG and constrains the same nets again.
#
# It stops nextpnr with an error when the log is missing, names no clock,
# or names a net the placed netlist does not have.

import os
import re

LINE = re.compile(r"Max frequency for clock\s+'([^']+)': [0-9.]+ MHz \((?:PASS|FAIL) at ([0-9.]+) MHz\)")


def constrain_clocks():
    path = os.environ.get("ROUTE_CLOCKS_LOG", "")
    if not path or not os.path.exists(path):
        raise RuntimeError(f"route_clocks: placing log {path!r} not found (set ROUTE_CLOCKS_LOG)")
    clocks = {}
    for name, mhz in LINE.findall(open(path, encoding="utf-8", errors="replace").read()):
        # the last analysis of the log wins
        clocks[name] = float(mhz)
    if not clocks:
        raise RuntimeError(f"route_clocks: no clock constraint found in {path}")
    for name, mhz in sorted(clocks.items()):
        try:
            ctx.nets[name]  # noqa: F821 (nextpnr's context)
        except (KeyError, IndexError) as missing:
            raise RuntimeError(f"route_clocks: clock net {name} of {path} is not in the placed netlist") from missing
        ctx.addClock(name, mhz)  # noqa: F821
        print(f"route_clocks: {name} constrained to {mhz:.2f} MHz")


constrain_clocks()
