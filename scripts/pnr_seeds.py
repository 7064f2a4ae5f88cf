#!/usr/bin/env python3
# ============================================================================
# pnr_seeds.py -- the image on the committed seed and three others
# ============================================================================
"""Place and route the image on several seeds side by side.

usage: pnr_seeds.py COMMITTED_SEED OTHER_SEED... [-- extra nextpnr options]

Each seed runs scripts/pnr.sh in its own folder build/pnr/seedN, one
nextpnr process per seed. The table of every seed's clocks is written to
build/pnr/seeds.md. The run passes when the committed seed passes and at
least one other seed passes.
"""

import os
import re
import subprocess
import sys


def clock_rows(summary):
    rows = {}
    for line in summary.splitlines():
        match = re.match(r"\| (\S+)(?: \(unlisted\))? \| ([\d.]+) \| ([\d.]+|absent) \| (pass|FAIL) \|", line)
        if match:
            rows[match.group(1)] = (match.group(2), match.group(3), match.group(4))
    return rows


def main():
    args = sys.argv[1:]
    extra = []
    if "--" in args:
        extra = args[args.index("--") + 1:]
        args = args[:args.index("--")]
    if len(args) < 2 or not all(arg.isdigit() for arg in args):
        raise SystemExit("pnr_seeds: usage: pnr_seeds.py COMMITTED_SEED OTHER_SEED... [-- options]")
    seeds = args
    os.makedirs("build/pnr", exist_ok=True)

    # one nextpnr per seed
    runs = []
    for seed in seeds:
        log = open(f"build/pnr/seed{seed}.out", "w", encoding="utf-8")
        env = dict(os.environ, PNR_NAME=f"seed{seed}")
        runs.append((seed, subprocess.Popen(["scripts/pnr.sh", seed, *extra], stdout=log,
                                            stderr=subprocess.STDOUT, env=env), log))
    results = {}
    for seed, process, log in runs:
        results[seed] = process.wait() == 0
        log.close()

    # table
    clocks = {}
    for seed in seeds:
        path = f"build/pnr/seed{seed}/summary.md"
        clocks[seed] = clock_rows(open(path, encoding="utf-8").read()) if os.path.exists(path) else {}
    names = []
    for rows in clocks.values():
        names += [name for name in rows if name not in names]
    lines = ["| Seed | Result | " + " | ".join(names) + " |",
             "|---|---|" + "---|" * len(names)]
    for seed in seeds:
        role = "committed" if seed == seeds[0] else "other"
        cells = []
        for name in names:
            if name in clocks[seed]:
                target, achieved, verdict = clocks[seed][name]
                cells.append(f"{achieved}/{float(target):.2f} {verdict}")
            else:
                cells.append("no report")
        lines.append(f"| {seed} ({role}) | {'pass' if results[seed] else 'FAIL'} | " + " | ".join(cells) + " |")
    passed = results[seeds[0]] and any(results[seed] for seed in seeds[1:])
    lines.append("")
    lines.append(f"Result: {'PASS' if passed else 'FAIL'} (committed seed "
                 f"{'passes' if results[seeds[0]] else 'fails'}, "
                 f"{sum(results[seed] for seed in seeds[1:])} of {len(seeds) - 1} others pass)")
    text = "\n".join(lines)
    open("build/pnr/seeds.md", "w", encoding="utf-8").write(text + "\n")
    print(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
