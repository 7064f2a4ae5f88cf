#!/usr/bin/env python3
# ============================================================================
# run_cases.py -- run testbench cases against the listed misses
# ============================================================================
"""Run testbench cases and unit tests in parallel and judge the results
against tests/known_misses.csv.

usage: run_cases.py [-j N] [--coverage] [--timeout S] [--log DIR] CASE...

CASE is a top-level case for tb/run.sh, unit/lag or unit/lag140 for the lag
array's lockstep test at 128 or 140 lags, unit/snap for the snapshot unit's
test against the model, unit/pack or unit/pack_edges for the register
folding's lockstep test on its two probes, or unit/sram/NAME for one SRAM
delay line unit test.

The top-level model is built once (tb/run.sh --build-only) and every case
then runs on it. The unit tests start beside that build, since they do not
need it. The SRAM unit tests share one build and run as one job. Jobs start
longest first by their measured or estimated time.

A top-level case passes when tb/run.sh passes and the map comparison
reports every map compared and none failed. A unit test passes on its own
result line. A failing case that is listed in the known misses is reported
as a listed miss; a failing case that is not listed, or a listed case that
now passes, fails the run, so the list always says exactly what fails. A
case that runs past the time limit always fails.
"""

import argparse
import concurrent.futures
import csv
import json
import os
import pathlib
import re
import signal
import subprocess
import sys
import threading
import time

MISSES = "tests/known_misses.csv"

# Wall seconds of each job on the coverage model, two jobs at a time on
# this machine (tb/README.rst section 6.4), to start the longest jobs first.
# A case not listed is estimated from its seconds and frame. The four
# cases window_step_in_group, pps_step_late, relock_after_pps and
# relock_after_pps_long ran on a quieter machine, and their times are
# scaled by 2.1, the ratio of pps_step and reference_loss in the same run.
MEASURED_SECONDS = {
    "directed/snap_fe_stop":            667,
    "directed/reset_corr":              647,
    "directed/reference_loss":          629,
    "directed/snap_run_on":             605,
    "directed/snap_rearm":              597,
    "directed/reference_loss_slow":     586,
    "directed/reset_sram":              577,
    "unit/lag140":                      545,
    "commit_latch":                     527,
    "directed/reset_ctrl":              517,
    "directed/reset_fe_up":             506,
    "directed/reset_qspi":              505,
    "directed/reset_fe_dn":             499,
    "directed/reset_ctrl_ready":        498,
    "unit/lag":                         482,
    "directed/pps_at_sample_edge":      430,
    "directed/fe_dn_return_after_pps":  420,
    "directed/pps_step":                419,
    "directed/relock_after_pps_long":   405,
    "directed/snap_missed":             392,
    "directed/pps_step_late":           365,
    "directed/relock_after_pps":        365,
    "main_path":                        361,
    "directed/fe_up_stop":              356,
    "directed/fe_up_runt":              346,
    "directed/fe_up_gap4":              342,
    "directed/snap_offset_zero":        338,
    "directed/qspi_cut_frame":          331,
    "smoke":                            273,
    "saturation":                       268,
    "directed/delay_steps":             251,
    "directed/falling_delay":           245,
    "unit/sram":                        202,
    "directed/window_step_in_group":    191,
    "unit/pack":                         90,
    "unit/snap":                         23,
    "unit/pack_edges":                   21,
    # measured later, on a lighter load (reset_ctrl took 249 s in the same run)
    "directed/pps_outside_edges":       239,
    "directed/reference_loss_no_pps":   215,
    "directed/slip_before_decision":    175,
    "directed/pps_ringing":             141,
    # measured on the coverage model of this tree, two jobs at a time
    "directed/pps_step_short_188_maps": 335,
    "directed/reference_loss_fast":      42,
    "directed/pps_step_short_188":       37,
    "directed/pps_step_short_76":        36,
    "directed/pps_step_short_144":       35,
    # 8 x 4 frame, headers read, on the coverage model under a load of 13 to 17
    "directed/relock_ringing_two_edges":  41,
    "directed/relock_edge_before_arm":    38,
    "directed/relock_edge_in_reset":      38,
    "directed/relock_ringing":            28,
    "directed/relock_glitch":             26,
    "directed/pps_step_short_20":        41,
    "directed/pps_step_short_28":        39,
    "directed/pps_step_short_6":         38,
    "directed/pps_step_short_33":        38,
}
CYCLES_PER_SECOND = 3300


def listed():
    with open(MISSES, newline="", encoding="utf-8") as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        return {row["case"]: row["reason"] for row in rows}


def case_folder(case):
    for candidate in (case, f"tests/cases/{case}", f"tb/{case}"):
        if os.path.isfile(os.path.join(candidate, "case.json")):
            return candidate
    return None


def expected_seconds(case):
    if case in MEASURED_SECONDS:
        return MEASURED_SECONDS[case]
    folder = case_folder(case)
    if folder is None:
        return 0
    with open(os.path.join(folder, "case.json"), encoding="utf-8") as handle:
        settings = json.load(handle)
    frame = settings.get("frame", {})
    slots = (settings.get("seconds", 1) + 1) * frame.get("coh_blocks", 8) * frame.get("sec_intervals", 40) * 200
    return 3 * slots / CYCLES_PER_SECOND


# ---------------------------------------------------------------- jobs
class Job:
    def __init__(self, name, command, log, environment=None):
        self.name = name
        self.command = command
        self.log = log
        self.environment = environment
        self.status = None
        self.timed_out = False
        self.wall = 0.0
        self.cpu = 0.0

    def run(self, limit):
        started = time.time()
        with open(self.log, "w", encoding="utf-8") as output:
            process = subprocess.Popen(self.command, stdout=output, stderr=subprocess.STDOUT,
                                       env=self.environment, start_new_session=True)

            # The whole process group goes at the limit, simulator included.
            def stop():
                self.timed_out = True
                try:
                    os.killpg(process.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass

            timer = threading.Timer(limit, stop)
            timer.start()
            _, status, usage = os.wait4(process.pid, 0)
            timer.cancel()
            process.returncode = os.waitstatus_to_exitcode(status)
        self.status = process.returncode
        self.wall = time.time() - started
        self.cpu = usage.ru_utime + usage.ru_stime
        return self

    def text(self):
        return pathlib.Path(self.log).read_text(encoding="utf-8", errors="replace")


def top_verdict(job, name):
    """Pass only on run.sh's PASS line and a comparison with no failed map."""
    text = job.text()
    if job.status != 0 or not re.search(rf"^run\.sh: {re.escape(name)} \S+ \S+: PASS$", text, re.M):
        return False
    compared = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    return bool(compared) and int(compared[-1][0]) > 0 and int(compared[-1][1]) == 0


def unit_verdict(job):
    result = re.findall(r"^(\d+) passed, (\d+) failed$", job.text(), re.M)
    return job.status == 0 and bool(result) and int(result[-1][0]) > 0 and int(result[-1][1]) == 0


def sram_verdicts(job, names):
    """Per-test verdicts from the SRAM run's table; a missing row fails."""
    text = job.text()
    verdicts = {}
    for name in names:
        row = re.search(rf"^{re.escape(name)}\s+(PASS|FAIL)\s+\d+ s$", text, re.M)
        verdicts[name] = bool(row) and row.group(1) == "PASS" and not job.timed_out
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cases", nargs="+")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="jobs at a time")
    parser.add_argument("--coverage", action="store_true", help="top-level cases on the coverage model")
    parser.add_argument("--timeout", type=float, default=3600.0, help="time limit of one job in seconds")
    parser.add_argument("--log", default="build/cases", help="folder of the job logs and the time table")
    args = parser.parse_args()

    misses = listed()
    log_folder = pathlib.Path(args.log)
    log_folder.mkdir(parents=True, exist_ok=True)
    flags = ["--coverage"] if args.coverage else []
    top_cases = [case for case in args.cases if not case.startswith("unit/")]
    sram_tests = [case[len("unit/sram/"):] for case in args.cases if case.startswith("unit/sram/")]
    unknown = [case for case in args.cases
               if case.startswith("unit/") and case not in ("unit/lag", "unit/lag140", "unit/snap", "unit/pack",
                                                            "unit/pack_edges")
               and not case.startswith("unit/sram/")]
    if unknown:
        raise SystemExit(f"run_cases: unknown unit test {', '.join(unknown)}")

    def safe(name):
        return name.replace("/", "_")

    # jobs, longest expected first
    results = {}
    jobs = []
    build = None
    if top_cases:
        build = Job("build", ["tb/run.sh", "--build-only", *flags], str(log_folder / "build.log"))
    top_queue = [Job(case, ["tb/run.sh", "--no-build", *flags, case], str(log_folder / f"{safe(case)}.log"))
                 for case in top_cases]
    unit_queue = []
    for case in ("unit/lag", "unit/lag140"):
        if case in args.cases:
            command = ["tb/unit/lag/run.sh"]
            if case == "unit/lag140":
                command += ["--lags", "140", "--out", "build/tb_unit_lag140"]
            unit_queue.append(Job(case, command, str(log_folder / f"{safe(case)}.log")))
    if "unit/snap" in args.cases:
        unit_queue.append(Job("unit/snap", ["tb/unit/snap/run.sh"], str(log_folder / "unit_snap.log")))
    for case, top in (("unit/pack", "pack_probe"), ("unit/pack_edges", "pack_edges")):
        if case in args.cases:
            unit_queue.append(Job(case, ["tb/unit/pack/run.sh", "--top", top], str(log_folder / f"{safe(case)}.log")))
    if sram_tests:
        environment = dict(os.environ, TB_UNIT_JOBS=str(max(1, min(args.jobs, 4))))
        unit_queue.append(Job("unit/sram", ["tb/unit/sram/run.sh", *sram_tests],
                              str(log_folder / "unit_sram.log"), environment))
    top_queue.sort(key=lambda job: -expected_seconds(job.name))
    unit_queue.sort(key=lambda job: -expected_seconds(job.name))

    # The unit tests need no top-level model, so they start beside its
    # build, and the top-level cases follow it.
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        building = pool.submit(build.run, args.timeout) if build else None
        futures = [pool.submit(job.run, args.timeout) for job in unit_queue]
        if building:
            building.result()
            jobs.append(build)
            print(f"run_cases: model built in {build.wall:.0f} s ({build.cpu:.0f} s CPU)", flush=True)
            if build.status == 0:
                futures += [pool.submit(job.run, args.timeout) for job in top_queue]
            else:
                print("\n".join("    " + line for line in build.text().splitlines()[-12:]))
                note = "model build reached the time limit" if build.timed_out else "model build failed"
                for case in top_cases:
                    results[case] = (False, note, build)
        for future in concurrent.futures.as_completed(futures):
            job = future.result()
            jobs.append(job)
            note = "time limit reached" if job.timed_out else ""
            if job.name == "unit/sram":
                for name, ok in sram_verdicts(job, sram_tests).items():
                    results[f"unit/sram/{name}"] = (ok, note, job)
            elif job.name.startswith("unit/"):
                results[job.name] = (unit_verdict(job) and not job.timed_out, note, job)
            else:
                name = os.path.basename(job.name.rstrip("/"))
                results[job.name] = (top_verdict(job, name) and not job.timed_out, note, job)
            print(f"run_cases: {job.name} finished in {job.wall:.0f} s ({job.cpu:.0f} s CPU)", flush=True)

    # verdicts in the order given
    passed = failed = missed = 0
    for case in args.cases:
        ok, note, job = results[case]
        timing = f"({job.wall:.0f} s)"
        tail = [line for line in job.text().splitlines() if line.strip()]
        if job.name == "unit/sram":
            row = [line for line in tail if line.split()[:1] == [case[len("unit/sram/"):]]]
            timing = f"({row[0].split()[-2]} s of the SRAM job)" if row else timing
            tail = row or tail
        if ok and case not in misses:
            passed += 1
            print(f"run_cases: {case}: pass {timing}")
        elif ok:
            failed += 1
            print(f"run_cases: {case}: FAIL, listed as a miss but passes; update {MISSES}")
        elif case in misses and not job.timed_out:
            missed += 1
            print(f"run_cases: {case}: listed miss ({misses[case]}) {timing}")
            for line in tail[-4:]:
                print(f"    {line}")
        else:
            failed += 1
            print(f"run_cases: {case}: FAIL {timing}{', ' + note if note else ''}; log {job.log}")
            for line in tail[-12:]:
                print(f"    {line}")

    # time table of the jobs
    table = log_folder / "times.txt"
    with open(table, "w", encoding="utf-8") as handle:
        handle.write(f"{'job':32s} {'wall_s':>8s} {'cpu_s':>8s}\n")
        for job in sorted(jobs, key=lambda job: -job.wall):
            handle.write(f"{job.name:32s} {job.wall:8.1f} {job.cpu:8.1f}\n")
    print(f"run_cases: {len(jobs)} jobs in {time.time() - started:.0f} s on {args.jobs} at a time, "
          f"{sum(job.cpu for job in jobs):.0f} s CPU; times in {table}")
    print(f"run_cases: {missed} listed miss(es)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
