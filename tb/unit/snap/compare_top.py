#!/usr/bin/env python3
# ============================================================================
# compare_top.py -- snap_probe captures against the model
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from irc_model.case import load_beams  # noqa: E402
from irc_model.hexio import read_words  # noqa: E402
from irc_model.snapshot import capture  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Compare the captures of snap_probe with the model.")
    parser.add_argument("case", help="generated case folder")
    parser.add_argument("out", help="testbench output folder")
    parser.add_argument("count", type=int, help="captures that must be present")
    args = parser.parse_args()
    case, out = Path(args.case), Path(args.out)

    frame = json.loads((case / "case.json").read_text())["frame"]
    period = 200 * frame["coh_blocks"] * frame["sec_intervals"]
    direct = load_beams(case / "direct.hex")
    reflected = load_beams(case / "reflected.hex")

    passed = failed = 0
    for number in range(args.count):
        words_path, control_path = out / f"snapshot_{number}.hex", out / f"snapshot_{number}.txt"
        if not words_path.exists() or not control_path.exists():
            print(f"compare_top: capture {number} missing in {out}")
            failed += 1
            continue
        tag, offset, armed, done, missed, status = control_path.read_text().split()
        tag, offset = int(tag), int(offset)
        words, expected_status = capture(direct, reflected, period, tag, offset)
        read = read_words(words_path)
        wrong = np.flatnonzero(read != words)
        control_ok = (armed, done, missed) == ("0", "1", "0") and int(status, 16) == expected_status
        if len(wrong) == 0 and control_ok:
            passed += 1
            print(f"compare_top: capture {number} (tag {tag}, offset {offset}): 8,192 words and status match")
        else:
            failed += 1
            print(f"compare_top: capture {number} (tag {tag}, offset {offset}): {len(wrong)} words differ, "
                  f"control {missed}{done}{armed} status {status}, expected 010 {expected_status:02x}")
            for index in wrong[:5]:
                print(f"    word {index}: read {int(read[index]):08x}, expected {int(words[index]):08x}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
