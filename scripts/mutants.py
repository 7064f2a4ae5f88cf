#!/usr/bin/env python3
# ============================================================================
# mutants.py -- planted faults that the checks must catch
# ============================================================================
"""Draw faults into a committed table and run the checks on each.

usage: mutants.py draw POOL COUNT      append COUNT rows drawn from POOL
       mutants.py pools                 list the pools and their files
       mutants.py run [ID ...]          run the rows (all by default)

A pool is a set of lines: rtl (the datapath folders), constraints (the
whole LPF), one RTL folder (rtl/host), lpf-clocks (the LPF's FREQUENCY
lines) or one flow file (syn/synth.ys). A row is drawn by picking a file
of the pool and a line of it at random, skipping comments and blank lines,
and then one of the fixed operators of the pool's kind that applies to the
line. The random generator of a draw is seeded with the string
irc-mutants-<rows in the table>-<pool>, which the row keeps in its seed
column. Rows M01 to M05 were drawn before that column and before the
operators marked as added, with the kind as the pool. Rows are only ever
appended. A drawn fault that
does not build (RTL that fails lint, Python that does not compile) is
discarded before it is written, so every row in the table is a fault that
builds.

Each row names its check, a make target mutant-check-<check> that runs in
a copy of the tree with the fault applied and must fail. Every check named
by a row also runs on an unmodified copy and must pass there (the rtl
check's parts run on the unmodified tree in make unit and make coverage).
MUTANT_JOBS rows and checks run side by side (3 by default), and a check
that runs past MUTANT_TIMEOUT seconds (3,600 by default) fails the run
whatever the row. A row marked
equivalent is not run, and neither is a row marked retired, whose line a
later design change removed (the row stays, with the commit that removed
it, and a new row is drawn from the same pool). A row marked missed is a fault that no short check
catches, with the reason; it must survive, so the table always says
exactly what is caught. The run fails when any other row survives, when a
missed row is caught, or when a row's line is gone.
"""

import ast
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

TABLE = "tests/mutants.csv"
FIELDS = ["id", "kind", "file", "line", "operator", "original", "mutated", "status", "seed", "check"]
RTL_DIRS = ["rtl/align", "rtl/sram", "rtl/steer", "rtl/corr", "rtl/dsp"]
RTL_FOLDERS = ["rtl/align", "rtl/common", "rtl/corr", "rtl/dsp", "rtl/host", "rtl/mon",
               "rtl/snap", "rtl/sram", "rtl/steer", "rtl/top"]
CONSTRAINT_FILES = ["constraints/irc.lpf"]
FLOW_FILES = ["syn/synth.ys", "scripts/route_settings.py", "scripts/route_clocks.py", "syn/floorplan.py",
              "scripts/pack_registers.py"]
DEFAULT_CHECK = {"rtl": "rtl", "constraints": "constraints", "clocks": "constraints", "flow": "flow"}
JOBS = int(os.environ.get("MUTANT_JOBS", "3"))
TIMEOUT = int(os.environ.get("MUTANT_TIMEOUT", "3600"))


# ---------------------------------------------------------------- operators
def swap(old, new):
    def apply(line):
        return line.replace(old, new, 1) if old in line else None
    return apply


def constant_increment(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    return line[:match.start()] + f"{match.group(1)}'d{int(match.group(2)) + 1}" + line[match.end():]


def condition_negate(line):
    match = re.search(r"\bif \((.*)\)(\s*(begin)?\s*)$", line)
    if not match:
        return None
    return line[:match.start()] + f"if (!({match.group(1)})){match.group(2)}"


def frequency_half(line):
    match = re.match(r'(FREQUENCY (PORT|NET) "[^"]+" )([\d.]+)( MHZ;.*)', line)
    if not match:
        return None
    return f"{match.group(1)}{float(match.group(3)) / 2:g}{match.group(4)}"


def iotype_swap(line):
    if "IO_TYPE=LVCMOS18" in line:
        return line.replace("IO_TYPE=LVCMOS18", "IO_TYPE=LVCMOS33")
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18")
    return None


def locate_drop(line):
    return "" if line.startswith("LOCATE COMP") else None


def frequency_drop(line):
    return "" if line.startswith("FREQUENCY ") else None


def constant_decrement(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match or int(match.group(2)) == 0:
        return None
    return line[:match.start()] + f"{match.group(1)}'d{int(match.group(2)) - 1}" + line[match.end():]


def bit_swap(line):
    """The first [0] or [1] index takes the other bit."""
    match = re.search(r"\[([01])\]", line)
    if not match:
        return None
    return line[:match.start()] + f"[{1 - int(match.group(1))}]" + line[match.end():]


def sync_stage_drop(line):
    """A two-stage shift synchronizer {x[0], in} becomes {in, in}."""
    match = re.search(r"(\w+) <= \{\1\[0\], ([^{}]+)\}", line)
    if not match:
        return None
    return line[:match.start()] + f"{match.group(1)} <= {{{match.group(2)}, {match.group(2)}}}" + line[match.end():]


NUMBER = re.compile(r"(?<![\w.])(\d+)(\.\d+)?(?![\w.])")


def number_increment(line):
    match = NUMBER.search(line)
    if not match:
        return None
    return line[:match.start()] + str(int(match.group(1)) + 1) + (match.group(2) or "") + line[match.end():]


def number_tenfold(line):
    match = NUMBER.search(line)
    if not match:
        return None
    value = match.group(1) + (match.group(2) or "")
    if match.group(2):
        digits = match.group(2)[1:]
        shifted = f"{int(match.group(1)) * 10 + int(digits[0])}." + (digits[1:] + "0")
    else:
        shifted = value + "0"
    return line[:match.start()] + shifted + line[match.end():]


def python_condition_negate(line):
    match = re.match(r"(\s*)(if|elif|while) (.*):(\s*)$", line)
    if not match:
        return None
    return f"{match.group(1)}{match.group(2)} not ({match.group(3)}):{match.group(4)}"


def in_to_not_in(line):
    if " not in " in line:
        return line.replace(" not in ", " in ", 1)
    match = re.search(r"\b(if|elif|and|or|return|=)\b.*? in ", line)
    if not match or re.match(r"\s*for\b", line):
        return None
    position = line.index(" in ", match.start())
    return line[:position] + " not in " + line[position + 4:]


def true_to_false(line):
    if re.search(r"\bTrue\b", line):
        return re.sub(r"\bTrue\b", "False", line, count=1)
    if re.search(r"\bFalse\b", line):
        return re.sub(r"\bFalse\b", "True", line, count=1)
    return None


def statement_drop(line):
    """A simple statement or a script command is left out."""
    stripped = line.strip()
    if not stripped or stripped.endswith((":", ",", "(", "[", "{")) or stripped.startswith(("def ", "class ", "import ", "from ")):
        return None
    return ""


def option_drop(line):
    """The first flag of a Yosys command that takes no argument is left out."""
    tokens = line.split()
    for index, token in enumerate(tokens[1:-1], start=1):
        if re.fullmatch(r"-\w+", token) and tokens[index + 1].startswith("-"):
            return " ".join(tokens[:index] + tokens[index + 1:])
    return None


OPERATORS = {
    "rtl": {
        "eq_to_ne": swap("==", "!="),
        "ne_to_eq": swap("!=", "=="),
        "and_to_or": swap("&&", "||"),
        "or_to_and": swap("||", "&&"),
        "plus_to_minus": swap(" + ", " - "),
        "minus_to_plus": swap(" - ", " + "),
        "one_to_zero": swap("1'b1", "1'b0"),
        "zero_to_one": swap("1'b0", "1'b1"),
        "constant_increment": constant_increment,
        "condition_negate": condition_negate,
        # added with the folder pools
        "constant_decrement": constant_decrement,
        "lt_to_le": swap(" < ", " <= "),
        "gt_to_ge": swap(" > ", " >= "),
        "ge_to_gt": swap(" >= ", " > "),
        "bit_swap": bit_swap,
        "sync_stage_drop": sync_stage_drop,
    },
    "constraints": {
        "frequency_half": frequency_half,
        "iotype_swap": iotype_swap,
        "locate_drop": locate_drop,
    },
    "clocks": {
        "frequency_half": frequency_half,
        "frequency_drop": frequency_drop,
    },
    "flow": {
        "number_increment": number_increment,
        "number_tenfold": number_tenfold,
        "eq_to_ne": swap("==", "!="),
        "ne_to_eq": swap("!=", "=="),
        "lt_to_le": swap(" < ", " <= "),
        "condition_negate": python_condition_negate,
        "in_to_not_in": in_to_not_in,
        "true_to_false": true_to_false,
        "statement_drop": statement_drop,
        "option_drop": option_drop,
    },
}


# ---------------------------------------------------------------- table
def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="", encoding="utf-8") as handle:
        return [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]


BANNER = "# generated by scripts/mutants.py draw; rows are only appended\n"


def write_table(rows):
    # the notes under the banner are kept
    notes = []
    if os.path.exists(TABLE):
        notes = [line for line in open(TABLE, encoding="utf-8") if line.startswith("#") and line != BANNER]
    with open(TABLE, "w", newline="", encoding="utf-8") as handle:
        handle.write(BANNER)
        handle.writelines(notes)
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def pool_kind(pool):
    if pool in ("rtl", "constraints"):
        return pool
    if pool == "lpf-clocks":
        return "clocks"
    if pool in RTL_FOLDERS:
        return "rtl"
    if pool in FLOW_FILES:
        return "flow"
    raise SystemExit(f"mutants: unknown pool {pool!r}; see mutants.py pools")


def pool_files(pool):
    if pool in ("constraints", "lpf-clocks"):
        return CONSTRAINT_FILES
    if pool in FLOW_FILES:
        return [pool]
    folders = RTL_DIRS if pool == "rtl" else [pool]
    files = []
    for folder in folders:
        files += sorted(os.path.join(folder, name) for name in os.listdir(folder)
                        if name.endswith(".sv"))
    return files


def code_part(line, kind="rtl"):
    if kind == "rtl":
        return line.split("//")[0]
    if kind == "flow":
        # inline comments follow two spaces; a # inside a string does not
        return line if line.lstrip().startswith("#") else re.split(r"  +# ", line, maxsplit=1)[0]
    return line


def python_docstring_lines(text):
    lines = set()
    for node in ast.walk(ast.parse(text)):
        if (isinstance(node, ast.Expr) and isinstance(node.value, ast.Constant)
                and isinstance(node.value.value, str)):
            lines.update(range(node.lineno, node.end_lineno + 1))
    return lines


def drawable(pool, path, lines, number):
    """True when line number (from 0) holds code of the pool."""
    text = lines[number]
    stripped = text.strip()
    if not stripped:
        return False
    kind = pool_kind(pool)
    if kind == "rtl":
        return bool(code_part(text).strip()) and not stripped.startswith("//")
    if kind == "clocks":
        return stripped.startswith("FREQUENCY ")
    if stripped.startswith("#"):
        return False
    if path.endswith(".py"):
        return number + 1 not in python_docstring_lines("\n".join(lines))
    return True


def builds(path, kind, mutated_text):
    """True when the tree with one file replaced still builds: the RTL
    lints and a Python file compiles. LPF and Yosys script lines are not
    parsed here."""
    if kind == "flow" and path.endswith(".py"):
        try:
            compile(mutated_text, path, "exec")
            return True
        except SyntaxError:
            return False
    if kind != "rtl":
        return True
    saved = open(path, encoding="utf-8").read()
    try:
        open(path, "w", encoding="utf-8").write(mutated_text)
        result = subprocess.run(["make", "-s", "lint"], capture_output=True, text=True)
        return result.returncode == 0
    finally:
        open(path, "w", encoding="utf-8").write(saved)


def draw(pool, count):
    rows = read_table()
    kind = pool_kind(pool)
    seed = f"irc-mutants-{len(rows)}-{pool}"
    rng = random.Random(seed)
    files = pool_files(pool)
    added = 0
    attempts = 0
    while added < count:
        attempts += 1
        if attempts > 2000:
            raise SystemExit("mutants: no buildable fault found")
        path = rng.choice(files)
        lines = open(path, encoding="utf-8").read().split("\n")
        number = rng.randrange(len(lines))
        original = lines[number]
        if not drawable(pool, path, lines, number):
            continue
        code = code_part(original, kind)
        applicable = [(name, op(code)) for name, op in OPERATORS[kind].items()]
        applicable = [(name, text) for name, text in applicable if text is not None]
        if not applicable:
            continue
        operator, mutated = rng.choice(applicable)
        if mutated:
            mutated = mutated + original[len(code):]
        if any(r["file"] == path and r["line"] == str(number + 1) for r in rows):
            continue
        text = "\n".join(lines[:number] + [mutated] + lines[number + 1:])
        if not builds(path, kind, text):
            print(f"mutants: {path}:{number + 1} {operator} does not build, drawn again")
            continue
        rows.append({"id": f"M{len(rows) + 1:02d}", "kind": kind, "file": path,
                     "line": number + 1, "operator": operator, "original": original.strip(),
                     "mutated": mutated.strip(), "status": "drawn", "seed": seed,
                     "check": DEFAULT_CHECK[kind]})
        added += 1
        print(f"mutants: drew {rows[-1]['id']} {path}:{number + 1} {operator}")
    write_table(rows)


def pools():
    for pool in ["rtl", "constraints", "lpf-clocks"] + RTL_FOLDERS + FLOW_FILES:
        print(f"{pool:28s} {pool_kind(pool):12s} {' '.join(pool_files(pool))}")


# ---------------------------------------------------------------- run
def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    files = subprocess.run(["git", "ls-files"], capture_output=True, text=True,
                           check=True).stdout.split()
    for name in files:
        target = os.path.join(destination, name)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        shutil.copy2(name, target)


def check_run(check, workspace):
    """make mutant-check-<check> in workspace; returncode None on a time-out.
    The check runs in its own process group, so a time-out stops the
    simulator or nextpnr under make as well."""
    process = subprocess.Popen(["make", "-s", f"mutant-check-{check}"], cwd=workspace, text=True,
                               stdout=subprocess.PIPE, stderr=subprocess.PIPE, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=TIMEOUT)
        return subprocess.CompletedProcess(process.args, process.returncode, stdout, stderr)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        return subprocess.CompletedProcess(process.args, None, stdout, stderr + f"timed out after {TIMEOUT} s\n")


def run_row(row):
    """Run the checks on one row; returns (caught, message)."""
    workspace = os.path.abspath(os.path.join("build", "mutants", row["id"]))
    copy_tree(workspace)
    path = os.path.join(workspace, row["file"])
    lines = open(path, encoding="utf-8").read().split("\n")
    number = int(row["line"]) - 1
    if number >= len(lines) or lines[number].strip() != row["original"]:
        # A line that other edits moved is the same fault; a line whose
        # text is gone, or appears more than once, is not.
        matches = [index for index, text in enumerate(lines) if text.strip() == row["original"]]
        if len(matches) != 1:
            return False, (f"{row['id']} FAIL: line {row['line']} of {row['file']} is gone; "
                           f"remove the row and draw another")
        print(f"mutants: {row['id']} line {row['line']} of {row['file']} moved to {matches[0] + 1}")
        number = matches[0]
    indent = lines[number][:len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = indent + row["mutated"] if row["mutated"] else ""
    open(path, "w", encoding="utf-8").write("\n".join(lines))
    check = row.get("check") or DEFAULT_CHECK[row["kind"]]
    started = time.time()
    result = check_run(check, workspace)
    seconds = time.time() - started
    log = os.path.join(workspace, "mutant.log")
    if result.returncode is None:
        return False, f"{row['id']} FAIL: check {check} timed out after {TIMEOUT} s; log {log}"
    open(log, "w", encoding="utf-8").write(result.stdout + result.stderr)
    where = f"{row['file']}:{row['line']} {row['operator']}, check {check}"
    missed = row["status"].startswith("missed")
    if result.returncode != 0:
        # the check's own verdict is on standard output; tool warnings are not
        tail = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("make")][-1:]
        errors = [line for line in result.stderr.splitlines() if line.strip() and not line.startswith("make")]
        tail = tail or [line for line in errors if "ERROR" in line or "Error" in line][-1:] or errors[-1:]
        detail = tail[0][:120] if tail else ""
        if missed:
            return False, (f"{row['id']} FAIL: listed as missed but caught in {seconds:.0f} s "
                           f"({where}): {detail}; update its status")
        return True, f"{row['id']} caught in {seconds:.0f} s ({where}): {detail}"
    if missed:
        return True, f"{row['id']} survived in {seconds:.0f} s as listed ({where}): {row['status']}"
    return False, f"{row['id']} SURVIVED in {seconds:.0f} s ({where}); log {log}"


def run_baseline(check):
    """Run one check on an unmodified copy; returns (passed, message)."""
    workspace = os.path.abspath(os.path.join("build", "mutants", f"base-{check}"))
    copy_tree(workspace)
    started = time.time()
    result = check_run(check, workspace)
    seconds = time.time() - started
    open(os.path.join(workspace, "mutant.log"), "w", encoding="utf-8").write(result.stdout + result.stderr)
    if result.returncode == 0:
        return True, f"check {check} passes on the unmodified tree in {seconds:.0f} s"
    return False, f"check {check} FAILS on the unmodified tree ({workspace}/mutant.log)"


def run(ids):
    rows = read_table()
    if not rows:
        raise SystemExit("mutants: the table is empty")
    chosen = [row for row in rows if not ids or row["id"] in ids]
    runnable = []
    for row in chosen:
        if row["status"].startswith("equivalent"):
            print(f"mutants: {row['id']} listed as equivalent, not run")
        elif row["status"].startswith("retired"):
            print(f"mutants: {row['id']} retired, not run ({row['status']})")
        else:
            runnable.append(row)

    # A check that fails on the unmodified tree would catch every fault, so
    # each one runs there too. The parts of the rtl check (unit tests and
    # main_path) already run on the unmodified tree in make unit and make
    # coverage.
    checks = sorted({row.get("check") or DEFAULT_CHECK[row["kind"]] for row in runnable} - {"rtl"})

    caught = survived = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        baselines = [pool.submit(run_baseline, check) for check in checks]
        results = [pool.submit(run_row, row) for row in runnable]
        for future in baselines + results:
            ok, message = future.result()
            print("mutants: " + message, flush=True)
            if future in results:
                caught += ok
                survived += not ok
            elif not ok:
                survived += 1
    print(f"{caught} passed, {survived} failed")
    return 0 if survived == 0 and caught > 0 else 1


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "draw":
        draw(sys.argv[2], int(sys.argv[3]))
        return 0
    if len(sys.argv) == 2 and sys.argv[1] == "pools":
        pools()
        return 0
    if len(sys.argv) >= 2 and sys.argv[1] == "run":
        return run(set(sys.argv[2:]))
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
