#!/usr/bin/env python3
# ============================================================================
# endpoints.py -- late endpoints of a routed run, by unit and by driver
# ============================================================================
"""usage: endpoints.py REPORT.json [CLOCK_NET] [MHZ]

Reads the report that nextpnr writes with --report and
--detailed-timing-report, where every timing endpoint carries the latest
arrival that nextpnr's analysis found, and lists the endpoints of one
clock (corr_clk at 120 MHz by default) that arrive after its period: how
many, by unit, and by the last cell that drives them. A set/reset input
adds its setup time of 0.287 ns (speed grade 8). The report fails when it
has no detailed timing or no endpoint of the clock.
"""

import collections
import json
import re
import sys

LSR_SETUP = 0.287


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    clock = sys.argv[2] if len(sys.argv) > 2 else "$glbnet$corr_clk"
    period = 1000.0 / float(sys.argv[3]) if len(sys.argv) > 3 else 1000.0 / 120.0
    report = json.load(open(sys.argv[1]))
    nets = report.get("detailed_net_timings")
    if not nets:
        raise SystemExit("endpoints: the report has no detailed net timing (--detailed-timing-report)")

    event = f"posedge {clock}"
    arrivals = []
    for net in nets:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != event:
                continue
            setup = LSR_SETUP if endpoint["port"] == "LSR" else 0.0
            arrivals.append((endpoint["delay"][1] + setup, endpoint["cell"], endpoint["port"], net["driver"]))
    if not arrivals:
        raise SystemExit(f"endpoints: no endpoint of {clock} in the report")

    def unit(cell):
        return re.sub(r"\[\d+\]", "[n]", ".".join(cell.split(".")[:2]))

    def group(cell):
        return re.sub(r"\d+", "#", cell)

    late = sorted((a for a in arrivals if a[0] > period), reverse=True)
    print(f"# Endpoints of {clock} against {1000.0 / period:.2f} MHz ({period:.2f} ns)\n")
    print(f"{len(arrivals)} endpoints, worst arrival {max(a[0] for a in arrivals):.2f} ns.\n")
    print("| Later than | Endpoints |")
    print("|---|---|")
    for limit in (period, 9.0, 10.0, 11.0):
        print(f"| {limit:.2f} ns | {sum(1 for a in arrivals if a[0] > limit)} |")

    print("\n| Unit | Late endpoints |")
    print("|---|---|")
    for name, count in collections.Counter(unit(a[1]) for a in late).most_common():
        print(f"| {name} | {count} |")

    print("\n| Last driver | Pin | Late endpoints | Worst ns |")
    print("|---|---|---|---|")
    groups = collections.defaultdict(list)
    for arrival, cell, port, driver in late:
        groups[(group(driver), port)].append(arrival)
    for (driver, port), values in sorted(groups.items(), key=lambda item: -len(item[1]))[:40]:
        print(f"| {driver[:100]} | {port} | {len(values)} | {max(values):.2f} |")


if __name__ == "__main__":
    main()
