#!/usr/bin/env python3
# ============================================================================
# run_cases.py -- run testbench cases against the listed misses
# ============================================================================
"""Run testbench cases and unit tests and judge the results against
tests/known_misses.csv.

usage: run_cases.py CASE...

CASE is a top-level case for tb/run.sh, unit/lag or unit/lag140 for the lag
array's lockstep test at 128 or 140 lags, or unit/sram/NAME for one SRAM
delay line unit test.

A case passes when tb/run.sh passes. A failing case that is listed in the
known misses is reported as a listed miss; a failing case that is not
listed, or a listed case that now passes, fails the run, so the list always
says exactly what fails.
"""

import csv
import subprocess
import sys
import time

MISSES = "tests/known_misses.csv"


def listed():
    with open(MISSES, newline="", encoding="utf-8") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        return {row["case"]: row["reason"] for row in rows}


def main():
    cases = sys.argv[1:]
    if not cases:
        raise SystemExit("run_cases: no case given")
    misses = listed()
    passed = failed = missed = 0
    for case in cases:
        started = time.time()
        if case == "unit/lag":
            command = ["tb/unit/lag/run.sh"]
        elif case == "unit/lag140":
            command = ["tb/unit/lag/run.sh", "--lags", "140", "--out", "build/tb_unit_lag140"]
        elif case.startswith("unit/sram/"):
            command = ["tb/unit/sram/run.sh", case[len("unit/sram/"):]]
        else:
            command = ["tb/run.sh", case]
        result = subprocess.run(command, capture_output=True, text=True)
        seconds = time.time() - started
        tail = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        ok = result.returncode == 0
        if ok and case not in misses:
            passed += 1
            print(f"run_cases: {case}: pass ({seconds:.0f} s)")
        elif ok:
            failed += 1
            print(f"run_cases: {case}: FAIL, listed as a miss but passes; update {MISSES}")
        elif case in misses:
            missed += 1
            print(f"run_cases: {case}: listed miss ({misses[case]}) ({seconds:.0f} s)")
            for line in tail[-4:]:
                print(f"    {line}")
        else:
            failed += 1
            print(f"run_cases: {case}: FAIL ({seconds:.0f} s)")
            for line in tail[-12:]:
                print(f"    {line}")
    print(f"run_cases: {missed} listed miss(es)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
