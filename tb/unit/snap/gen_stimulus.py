#!/usr/bin/env python3
# ============================================================================
# gen_stimulus.py -- snapshot unit stimulus and model expectations
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from irc_model import Beam  # noqa: E402
from irc_model.hexio import format_words  # noqa: E402
from irc_model.snapshot import (REFLECTED_OFFSET, SNAP_WORDS, SnapControl, first_index, is_missed,  # noqa: E402
                                snapshot_words)

COH_BLOCKS = 8
SEC_INTERVALS = 2
PERIOD = 200 * COH_BLOCKS * SEC_INTERVALS
# a reset ends the epoch; the next one has its first boundary this much later
ACQUIRE_SLOTS = 600
# an arm taken this close to a boundary has no fixed outcome
ARM_GUARD = 8
# strobes that a full read of 8,192 words takes, with some margin
READ_SLOTS = 5600


class Stream:
    """Per-strobe samples, second count and corr resets seen by the unit."""

    def __init__(self, length, seed):
        self.rng = np.random.default_rng(seed)
        self.length = length
        self.data = self.rng.integers(0, 256, size=(2, 4, length), dtype=np.uint32)
        self.valid = np.ones((2, 4, length), dtype=bool)
        # (first strobe, first boundary) of each corr epoch
        self.epochs = [(0, 1000)]
        self.resets = []

    def corr_reset(self, strobe, cycles):
        self.resets.append((strobe, cycles))
        self.epochs.append((strobe, strobe + ACQUIRE_SLOTS))
        # samples are invalid until the alignment has acquired again
        self.valid[:, :, strobe:strobe + ACQUIRE_SLOTS] = False

    def epoch_of(self, strobe):
        return max(epoch for epoch in self.epochs if epoch[0] <= strobe)

    def boundary(self, strobe, tag):
        """Strobe index of slot B of tag in the epoch that holds strobe."""
        _, first = self.epoch_of(strobe)
        return first + (tag - 1) * PERIOD

    def count(self, strobe):
        """Second count as the strobe of slot strobe sees it (one slot early)."""
        start, first = self.epoch_of(strobe)
        if strobe + 1 < first:
            return 0
        return (strobe + 1 - first) // PERIOD + 1

    def near_boundary(self, strobe):
        _, first = self.epoch_of(strobe)
        if strobe < first - ARM_GUARD:
            return False
        return min((strobe - first) % PERIOD, PERIOD - (strobe - first) % PERIOD) <= ARM_GUARD

    def beams(self):
        def beam(front, number, shift):
            value = self.data[front, number, shift:]
            sample_i = ((value >> 4).astype(np.int16) ^ 8) - 8
            sample_q = ((value & 15).astype(np.int16) ^ 8) - 8
            return Beam(sample_i, sample_q, self.valid[front, number, shift:])
        # The reflected sample at strobe A has aligned index A - 512.
        return ([beam(0, b, 0) for b in range(4)], [beam(1, b, REFLECTED_OFFSET) for b in range(4)])

    def lines(self):
        packed = np.zeros((2, self.length), dtype=object)
        for front in range(2):
            for number in range(4):
                sample = self.data[front, number].astype(np.uint64) | (self.valid[front, number].astype(np.uint64) << 8)
                packed[front] += sample.astype(object) << (9 * number)
        counts = [self.count(strobe) for strobe in range(self.length)]
        return [f"{counts[s]:08x} {packed[0][s]:09x} {packed[1][s]:09x}\n" for s in range(self.length)]


class Script:
    """Commands of the ctrl side and the expected buffers they compare with."""

    def __init__(self, stream):
        self.stream = stream
        self.commands = []
        self.buffers = []
        self.names = {}

    def add(self, strobe, text):
        self.commands.append(f"{strobe} {text}\n")

    def capture(self, name, strobe, tag, offset):
        """Expected words and status of an arm taken at strobe."""
        if self.stream.near_boundary(strobe):
            raise ValueError(f"{name}: arm at strobe {strobe} is within {ARM_GUARD} slots of a boundary")
        if is_missed(self.stream.count(strobe), tag):
            return None
        first = first_index(self.stream.boundary(strobe, tag), offset, PERIOD)
        direct, reflected = self.stream.beams()
        words, status = snapshot_words(direct, reflected, first)
        self.names[name] = len(self.buffers)
        self.buffers.append(words)
        return first, status


def build(plant):
    stream = Stream(250_000, seed=5173)
    script = Script(stream)

    # Per-beam status: one invalid direct sample of beam 2 and one invalid
    # reflected sample of beam 1 inside the first capture.
    stream.valid[0, 2, 4200 + 17] = False
    stream.valid[1, 1, 4200 + REFLECTED_OFFSET + 4000] = False
    # Front-end clock stops inside the clock-stop capture: every direct beam
    # for 300 slots, every reflected beam for 200.
    stream.valid[0, :, 85000:85300] = False
    stream.valid[1, :, 88000:88200] = False
    stream.corr_reset(98000, 50)

    def arm(name, strobe, tag, offset):
        result = script.capture(name, strobe, tag, offset)
        script.add(strobe, f"ARM {tag:08x} {offset:08x}")
        return result

    def finish(name, result, limit):
        first, status = result
        script.add(first + 4607, f"WAIT_DONE {limit}")
        script.add(0, f"CHECK 0 1 0 {status:02x}")
        script.add(0, f"READ {script.names[name]}")

    # offset 0, per-beam status, and an arm while armed that is ignored
    result = arm("offset_zero", 300, 2, 0)
    script.add(310, "CHECK 1 0 0 00")
    script.add(2000, f"ARM {3:08x} {500:08x}")
    script.add(2010, "CHECK 1 0 0 00")
    finish("offset_zero", result, 9000)

    # a late offset whose slots run on into the following seconds
    result = arm("run_on", 15000, 6, 3000)
    finish("run_on", result, 25000)

    # an arm for the second in progress is missed and leaves the buffer
    if arm("missed", 31000, 10, 0) is not None:
        raise ValueError("the missed arm would be captured")
    script.add(31010, "CHECK 0 0 1 00")
    script.add(0, f"READ {script.names['run_on']}")

    # re-arm while a read is in progress: words not yet captured stay old
    script.names["previous"] = script.names["run_on"]
    result = script.capture("rearm_late", 37070, 14, 500)
    script.add(37000, f"READ_ARM {script.names['previous']} 100 {14:08x} {500:08x}")
    finish("rearm_late", result, 48000)

    # re-arm with a capture that overlaps the read: each word old or new
    result = script.capture("rearm_overlap", 53500, 18, 0)
    script.add(53500, f"READ_ARM_EITHER {script.names['rearm_late']} {script.names['rearm_overlap']} "
                      f"0 {18:08x} {0:08x}")
    finish("rearm_overlap", result, 61000)

    # offset clamped to P - 1
    result = arm("clamp", 66000, 22, 0xFFFFFFF0)
    if result[0] != stream.boundary(66000, 22) + PERIOD - 1:
        raise ValueError("the clamp case does not start at P - 1")
    finish("clamp", result, 77000)

    # capture across front-end clock stops
    result = arm("clock_stop", 82000, 27, 100)
    if result[1] != 0xFF:
        raise ValueError("the clock-stop capture does not see both stops")
    finish("clock_stop", result, 89500)

    # corr reset mid-capture: the arm ends as missed, although tag 31 of the
    # restarted count is still ahead
    control = SnapControl()
    if arm("corr_reset", 95000, 31, 0) is None or not control.arm():
        raise ValueError("the corr reset arm would be missed")
    control.corr_reset()
    if control.taken(stream.count(98100), 31):
        raise ValueError("the model takes the arm of the corr reset case")
    script.add(98100, f"CHECK {control.armed:d} {control.done:d} {control.missed:d} {control.status:02x}")

    # ctrl reset mid-capture, then an arm in the first cycle after it
    if arm("ctrl_reset_old", 205000, 35, 0) is None:
        raise ValueError("the ctrl reset arm would be missed")
    script.add(208000, "CTRL_RESET 20")
    script.add(0, f"ARM {37:08x} {0:08x}")
    result = script.capture("ctrl_reset", 208010, 37, 0)
    script.add(0, "CHECK 1 0 0 00")
    finish("ctrl_reset", result, 220000)

    # a mistyped tag waits for hours, and a write of 0 cancels it
    control = SnapControl()
    control.arm()
    script.add(224000, f"ARM {0x12C00:08x} {0:08x}")
    script.add(224010, "CHECK 1 0 0 00")
    control.cancel()
    script.add(224500, "CANCEL")
    script.add(224502, f"CHECK {control.armed:d} {control.done:d} {control.missed:d} {control.status:02x}")

    # a cancel in mid-capture stops it, and the next arm is captured whole
    control.arm()
    if stream.near_boundary(225000) or stream.count(225000) >= 41:
        raise ValueError("the cancelled arm would not wait for its boundary")
    script.add(225000, f"ARM {41:08x} {0:08x}")
    if stream.boundary(225000, 41) >= 228000:
        raise ValueError("the cancelled capture has not started by the cancel")
    control.cancel()
    script.add(228000, "CANCEL")
    script.add(228002, f"CHECK {control.armed:d} {control.done:d} {control.missed:d} {control.status:02x}")
    result = arm("after_cancel", 228100, 43, 0)
    finish("after_cancel", result, 244000)
    script.add(0, "END")

    buffers = np.concatenate(script.buffers)
    if plant:
        # a wrong expectation: one bit of one word of the first capture
        buffers[2 * 1234 + 1] ^= np.uint32(1 << 13)
    return stream, script, buffers


def main():
    parser = argparse.ArgumentParser(description="Write the snapshot unit test's stimulus and expectations.")
    parser.add_argument("out", help="output folder")
    parser.add_argument("--plant", action="store_true", help="flip one bit of one expected word")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        stream, script, buffers = build(args.plant)
    except ValueError as error:
        print(f"gen_stimulus.py: {error}", file=sys.stderr)
        return 1
    (out / "stream.hex").write_text("".join(stream.lines()))
    (out / "commands.txt").write_text("".join(script.commands))
    (out / "resets.txt").write_text("".join(f"{strobe} {cycles}\n" for strobe, cycles in stream.resets))
    (out / "expect.hex").write_bytes(format_words(buffers))
    print(f"gen_stimulus.py: {stream.length} strobes, {len(script.commands)} commands, "
          f"{len(buffers) // SNAP_WORDS} expected buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
