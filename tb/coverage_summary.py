#!/usr/bin/env python3
# ============================================================================
# coverage_summary.py -- line coverage of the design files
# ============================================================================
"""Sum the line records of an lcov file over the given design files only.

usage: coverage_summary.py [--min PERCENT] [--out DIR] INFO DESIGN_FILE...

With --out, the table goes to DIR/summary.txt and every uncovered line,
with its text, to DIR/uncovered.txt. With --min, the run fails when the
total is below PERCENT. A file that only instantiates other modules or
declares types has no line records and is listed as such.
"""

import argparse
import pathlib
import sys


def ranges(numbers):
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("info")
    parser.add_argument("design", nargs="+")
    parser.add_argument("--min", type=float, default=None, help="least total line coverage in percent")
    parser.add_argument("--out", default=None, help="folder of summary.txt and uncovered.txt")
    args = parser.parse_args()

    wanted = {pathlib.Path(name).resolve(): name for name in args.design}
    totals = {}
    current = None
    for line in pathlib.Path(args.info).read_text().splitlines():
        if line.startswith("SF:"):
            path = pathlib.Path(line[3:]).resolve()
            current = path if path in wanted else None
        elif line.startswith("DA:") and current is not None:
            number, hits = line[3:].split(",")[:2]
            lines = totals.setdefault(current, {})
            lines[int(number)] = max(lines.get(int(number), 0), int(hits))
    if not totals:
        print("coverage: no design lines found in the coverage data")
        return 1

    # per file
    table = [f"{'covered':>7s}   {'lines':>7s}  {'share':>6s}  file"]
    details = []
    covered = total = 0
    for path, name in sorted(wanted.items(), key=lambda item: item[1]):
        lines = totals.get(path)
        if lines is None:
            table.append(f"{'-':>7s}   {'-':>7s}  {'-':>6s}  {name} (no line records)")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        missed = sorted(number for number, count in lines.items() if count == 0)
        covered += hit
        total += len(lines)
        table.append(f"{hit:7d} / {len(lines):7d}  {100.0 * hit / len(lines):5.1f}%  {name}")
        if missed:
            source = path.read_text(errors="replace").splitlines()
            details.append(f"{name}: {len(missed)} lines ({ranges(missed)})")
            details += [f"  {number:5d}  {source[number - 1].rstrip() if number <= len(source) else ''}"
                        for number in missed]
            details.append("")
    share = 100.0 * covered / total
    table.append(f"line coverage: {covered} of {total} lines, {share:.1f}%")
    print("\n".join(table))

    if args.out:
        folder = pathlib.Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "summary.txt").write_text("\n".join(table) + "\n")
        (folder / "uncovered.txt").write_text("\n".join(details) + "\n")

    if args.min is not None and share < args.min:
        print(f"coverage: FAIL, {share:.1f}% is below {args.min:g}%")
        return 1
    if args.min is not None:
        print(f"coverage: {share:.1f}% meets {args.min:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
