#!/usr/bin/env python3
# ============================================================================
# rates.py -- data rates counted from a testbench run
# ============================================================================
"""Count the image's data rates from the files of one testbench run.

usage: rates.py OUTPUT_FOLDER [--out FILE]

Every figure is counted from what the run wrote: the front-end models'
clock edges, the SRAM model's reads and writes, the PLL model's SRAM
clock, the maps read through QSPI and their headers. Nothing is taken from the
case's parameters. The run fails when a count is missing from the log.
"""

import argparse
import pathlib
import re
import sys

HEADER_WORDS = 16
TRAILER_WORDS = 16
DOPPLER_BINS = 16
SAMPLE_BITS = 32
SRAM_EFFICIENCY = 0.7


def find(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if match is None:
        raise SystemExit(f"rates: no {what} in the simulation log")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("output")
    parser.add_argument("--out", default=None, help="also write the table to this file")
    args = parser.parse_args()

    folder = pathlib.Path(args.output)
    logs = sorted(folder.glob("sim_*.log"))
    if not logs:
        raise SystemExit(f"rates: no simulation log in {folder}")
    text = logs[0].read_text(errors="replace")

    # counts of the log
    end_ns = float(find(r"^\[\s*([\d.]+) ns\] tb: done:", text, "end of run").group(1))
    ready_ns = float(find(r"^\[\s*([\d.]+) ns\] tb: image ready", text, "image ready line").group(1))
    pps = find(r"pps: first edge at ([\d.]+) ns, period ([\d.]+) ns", text, "PPS line")
    first_pps_ns, period_ns = float(pps.group(1)), float(pps.group(2))
    edges = {name: int(find(rf"{name}: (\d+) clock edges", text, f"{name} edge count").group(1))
             for name in ("fe_up", "fe_dn")}
    sram = find(r"sram: (\d+) writes, (\d+) reads", text, "SRAM count")
    writes, reads = int(sram.group(1)), int(sram.group(2))
    clocks = [(name, float(mhz), int(cycles)) for name, mhz, cycles in
              re.findall(r"\] (\S+): output \d+ at ([\d.]+) MHz, (\d+) cycles", text)]
    sram_clocks = [(mhz, cycles) for name, mhz, cycles in clocks if 130.0 < mhz < 137.0]
    if len(sram_clocks) != 1:
        raise SystemExit("rates: no single PLL output near 133.33 MHz in the simulation log")
    sram_mhz, sram_cycles = sram_clocks[0]

    # maps read through QSPI
    maps = sorted(folder.glob("map_t*_tag*.hex"))
    tags = sorted({int(re.search(r"_tag(\d+)\.hex$", path.name).group(1)) for path in maps})
    words = bins = products = 0
    lags_seen = set()
    for path in maps:
        values = [int(line, 16) for line in path.read_text().split()]
        words += len(values)
        map_bins = len(values) - HEADER_WORDS - TRAILER_WORDS
        bins += map_bins
        lags = map_bins // DOPPLER_BINS
        lags_seen.add(lags)
        reflected_slots = values[9]
        reflected_invalid = values[4]
        products += max(0, reflected_slots - reflected_invalid) * lags

    # rates
    span_s = (end_ns - first_pps_ns) * 1e-9
    active_s = (end_ns - ready_ns) * 1e-9
    sample_rate = sum(edges.values()) * SAMPLE_BITS / (end_ns * 1e-9)
    access_rate = (writes + reads) / active_s
    available = sram_mhz * 1e6 * SRAM_EFFICIENCY
    second_s = period_ns * 1e-9
    product_rate = products / (len(tags) * second_s) if tags else 0.0
    map_rate = bins * 32 / (len(tags) * second_s) if tags else 0.0
    map_rate_all = words * 32 / (len(tags) * second_s) if tags else 0.0

    rows = [
        ("simulated time", f"{end_ns * 1e-9:.6f} s", f"{span_s:.6f} s after the acquisition PPS"),
        ("PPS period", f"{second_s:.9f} s", f"{len(tags)} seconds of maps read (tags {tags[0]} to {tags[-1]})"
         if tags else "no maps read"),
        ("samples in", f"{sample_rate / 1e9:.4f} Gb/s",
         f"{edges['fe_up']:,} + {edges['fe_dn']:,} clock edges x {SAMPLE_BITS} bits over the run"),
        ("SRAM accesses", f"{access_rate / 1e6:.2f} M/s",
         f"{writes:,} writes + {reads:,} reads from image ready"),
        ("SRAM accesses available", f"{available / 1e6:.2f} M/s",
         f"sram_clk at {sram_mhz:.4f} MHz ({sram_cycles:,} cycles) x {SRAM_EFFICIENCY:g}"),
        ("complex products", f"{product_rate / 1e9:.3f} G/s",
         f"valid reflected slots of header words 9 and 4 x {'/'.join(str(lags) for lags in sorted(lags_seen)) or '-'} "
         f"lags, {len(maps)} maps"),
        ("map bits out", f"{map_rate / 1e6:.4f} Mb/s", f"{bins:,} bins x 32 bits"),
        ("map bits out, whole maps", f"{map_rate_all / 1e6:.4f} Mb/s", f"{words:,} words with headers and trailers"),
    ]
    width = max(len(row[0]) for row in rows)
    value_width = max(len(row[1]) for row in rows)
    table = "\n".join(f"{name:{width}s}  {value:>{value_width}s}  {note}" for name, value, note in rows)
    print(table)
    if args.out:
        pathlib.Path(args.out).write_text(table + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
