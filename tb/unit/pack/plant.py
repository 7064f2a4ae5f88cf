#!/usr/bin/env python3
# ============================================================================
# plant.py -- faulty copies of pack_registers.py
# ============================================================================
"""usage: plant.py list | plant.py make NAME OUT.py

list prints one line per fault: its name and the parts of the test that
must fail on it (folds, lockstep), the others must pass. make writes a copy
of scripts/pack_registers.py with the fault, and fails unless the original
text is found exactly once.
"""

import pathlib
import sys

SCRIPT = pathlib.Path(__file__).resolve().parents[3] / "scripts" / "pack_registers.py"

# name, parts that must fail, original text, faulty text
FAULTS = [
    ("ebr_enable_tied", "lockstep",
     'connections[f"OCE{half}"] = [enable]',
     'connections[f"OCE{half}"] = ["1"]'),
    ("ebr_second_load", "folds lockstep",
     '        if len(users) != 1 or users[0][1] != "DI" or not plain_ff(users[0][0]):',
     '        users = [user for user in users if user[1] == "DI"]\n'
     '        if len(users) != 1 or users[0][1] != "DI" or not plain_ff(users[0][0]):'),
    ("ebr_other_clock", "folds lockstep",
     'if clocks != {connections[f"CLK{port}"][0]} or len(enables) != 1',
     'if len(enables) != 1'),
    ("ebr_wide_two_clocks", "folds",
     'if wide and (connections["CLKA"] != connections["CLKB"] or',
     'if wide and (False or'),
    ("reset_ignored", "folds lockstep",
     '                and lsr == ["0"])',
     '                )'),
    ("operand_second_load", "folds lockstep",
     'if any(user[0] != name or',
     'if False and any(user[0] != name or'),
    ("product_enable_tied", "lockstep",
     'enables["CE2"] = product_enables.pop()',
     'enables["CE2"] = "1"'),
    ("lut_cleared", "folds lockstep",
     '    json.dump(netlist, open(sys.argv[2], "w"))',
     '    next(cell for cell in cells.values() if cell["type"] == "LUT4")["parameters"]["INIT"] = "0" * 16\n'
     '    json.dump(netlist, open(sys.argv[2], "w"))'),
    ("product_other_clock", "folds lockstep",
     'if (len(product_clocks) == 1 and clock in (None, next(iter(product_clocks)))',
     'if (len(product_clocks) == 1'),
]


def main():
    if sys.argv[1:] == ["list"]:
        for name, parts, _, _ in FAULTS:
            print(name, parts)
        return 0
    if len(sys.argv) == 4 and sys.argv[1] == "make":
        faults = {name: (original, faulty) for name, _, original, faulty in FAULTS}
        if sys.argv[2] not in faults:
            raise SystemExit(f"plant: no fault {sys.argv[2]}")
        original, faulty = faults[sys.argv[2]]
        text = SCRIPT.read_text()
        if text.count(original) != 1:
            raise SystemExit(f"plant: {sys.argv[2]}: original text found {text.count(original)} times")
        pathlib.Path(sys.argv[3]).write_text(text.replace(original, faulty))
        return 0
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
