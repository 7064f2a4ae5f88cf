#!/usr/bin/env python3
# ============================================================================
# compare.py -- testbench maps against the reference model
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

import numpy as np

from irc_model import MAP_WORDS, expected_results, map_file_name, word_name
from irc_model.case import Case
from irc_model.faults import LOSS_SEEN_NS, RETURN_SEEN_NS
from irc_model.hexio import read_words
from irc_model.host import BOUNDARY_OFFSET
from irc_model.maps import FLAG_ANY, FLAG_INVALID, FLAG_SATURATED, FLAG_SRAM_DROP, HEADER_WORDS, flag_names
from irc_model.snapshot import (CONTROL_ARMED, CONTROL_DONE, CONTROL_MISSED, REFLECTED_OFFSET, SNAP_SLOTS,
                                SNAP_WORDS, first_index)

FLAGS_WORD = 2
MARKER_WORD = 7
REQUIRED_SLOTS = 1

# Flags that report the data alone and excuse no misalignment.
DATA_FLAGS = 1 << FLAG_ANY | 1 << FLAG_INVALID | 1 << FLAG_SRAM_DROP | 1 << FLAG_SATURATED


# ---------------------------------------------------------------- alignment
def signed_field(value):
    return value - 4 if value & 2 else value


def check_alignment(output, seconds, stream=sys.stdout):
    """(passed, failed) of the requirement of one sample on the maps without an alignment flag.

    A map with no alignment flag must not show its direct and reflected
    marker deviations (header word 7) more than one slot apart, because
    each deviation is the offset of that stream's held mapping from its
    marker. INVALID, SRAM_DROP and SATURATED do not count as such flags.
    """
    passed = failed = 0
    output = Path(output)
    for tag in range(1, seconds + 1):
        for track in range(4):
            path = output / map_file_name(track, tag)
            if not path.exists():
                continue
            words = read_words(path)
            if len(words) not in (MAP_WORDS, HEADER_WORDS) or int(words[FLAGS_WORD]) & ~DATA_FLAGS:
                continue
            direct = signed_field(int(words[MARKER_WORD]) & 3)
            reflected = signed_field((int(words[MARKER_WORD]) >> 2) & 3)
            if abs(reflected - direct) > REQUIRED_SLOTS:
                failed += 1
                print(f"FAIL alignment track {track} tag {tag}: no alignment flag, direct deviation {direct:+d} and reflected "
                      f"deviation {reflected:+d} leave the streams {abs(reflected - direct)} slots apart, against "
                      f"the requirement of {REQUIRED_SLOTS}", file=stream)
            else:
                passed += 1
    return passed, failed


def describe(word, value, care):
    text = f"0x{int(value):08x}"
    if word == FLAGS_WORD:
        text += f" ({flag_names(int(value))})"
    if care != 0xFFFFFFFF:
        text += f" under mask 0x{int(care):08x}"
    return text


def check_variant(maps, output):
    """(passed, failed, report lines) of one variant's expectations."""
    passed = failed = 0
    lines = []
    for (track, tag), (expected, care) in sorted(maps.items(), key=lambda item: (item[0][1], item[0][0])):
        path = output / map_file_name(track, tag)
        label = f"track {track} tag {tag}"
        compared = int(np.count_nonzero(care))
        if compared == HEADER_WORDS:
            label += " (header read)"
        elif compared < MAP_WORDS:
            label += " (header only)"
        if not path.exists():
            lines.append((f"FAIL {label}: {path.name} missing", []))
            failed += 1
            continue
        try:
            got = read_words(path)
        except (OSError, ValueError) as error:
            lines.append((f"FAIL {label}: {error}", []))
            failed += 1
            continue
        # a short-lived map is read in its header alone
        if len(got) == HEADER_WORDS and not care[HEADER_WORDS:].any():
            got = np.concatenate([got, np.zeros(MAP_WORDS - HEADER_WORDS, dtype=got.dtype)])
        if len(got) != MAP_WORDS:
            lines.append((f"FAIL {label}: {len(got)} words, {MAP_WORDS} expected", []))
            failed += 1
            continue
        differ = np.flatnonzero((got ^ expected) & care)
        if len(differ) == 0:
            passed += 1
            continue
        failed += 1
        details = [f"  track {track} tag {tag} word {word} ({word_name(word)}): "
                   f"expected {describe(word, expected[word] & care[word], care[word])}, "
                   f"got {describe(word, got[word], 0xFFFFFFFF)}" for word in differ]
        words = "words" if compared == MAP_WORDS else "compared words"
        lines.append((f"FAIL {label}: {len(differ)} of {compared} {words} differ", details))
    return passed, failed, lines


def compare(case_folder, output, max_report=20, workers=None, stream=sys.stdout):
    """Compare every map of tags 1 to the case's seconds; returns (passed, failed).

    The marker logs in the output folder give the expected marker fields. A
    fault case passes when one of its outcome variants matches every map,
    and the variant with the fewest failing maps is reported.
    """
    output = Path(output)
    case, variants = expected_results(case_folder, workers, markers=output)
    outcomes = [check_variant(maps, output) for _, maps, _ in variants]
    best = min(range(len(outcomes)), key=lambda index: outcomes[index][1])
    passed, failed, lines = outcomes[best]
    label, _, plans = variants[best]
    if len(variants) > 1:
        print(f"model outcome: {label} ({best + 1} of {len(variants)})", file=stream)
    if plans and failed:
        for second, plan in enumerate(plans):
            if plan.compare == "header" or plan.flags:
                print(f"  tag {second + 1}: {plan.compare}, flags {flag_names(plan.flags)}"
                      + (f", open {flag_names(plan.free)}" if plan.free else "")
                      + f", PPS state {plan.pps_state}", file=stream)
    reported = 0
    for line, details in lines:
        print(line, file=stream)
        for detail in details:
            if reported >= max_report:
                break
            print(detail, file=stream)
            reported += 1
    return passed, failed


# ---------------------------------------------------------------- snapshot
SLOT_NS = 25.0
CAPTURE_SLOTS = SNAP_SLOTS + REFLECTED_OFFSET - 1

# A read within 0.1 us of the word's write returns an undefined word
# (interface section 3.2). The boundary is placed from the PPS edge only to
# within the corr synchronizer and deglitch, so 0.3 us more is allowed.
EITHER_NS = 100.0 + 300.0

# The corr domain stops a cancelled capture within 0.1 us of the cancel's
# WRITE (specification 3.5).
CANCEL_NS = 100.0

# Around a front-end stop a direct word may read zero or its sample while
# the stream unlocks, and after the return zero or a sample up to one slot
# off until the provisional alignment holds (specification 6.2, 14.2).
UNLOCK_MARGIN = 2
RETURN_MARGIN = 40


class Capture:
    """One accepted arm: per word, its write time and the values it may hold.

    An open capture comes from an arm too close to its boundary for the
    outcome to be known, and the wait step then says whether it was taken.
    A cancelled capture writes no word after its cut, and the words written
    around the cut may hold either value.
    """

    def __init__(self, tag, offset, boundary_ns, period, alternatives, status, open_outcome=False):
        self.tag, self.offset, self.status = tag, offset, status
        self.first = first_index(0, offset, period)
        slot = np.arange(SNAP_SLOTS, dtype=np.float64)
        self.write_ns = np.empty(SNAP_WORDS)
        self.write_ns[0::2] = boundary_ns + (self.first + slot) * SLOT_NS
        self.write_ns[1::2] = boundary_ns + (self.first + REFLECTED_OFFSET + slot) * SLOT_NS
        self.start_ns = boundary_ns
        self.end_ns = boundary_ns + (self.first + CAPTURE_SLOTS) * SLOT_NS
        self.alternatives = alternatives
        self.open = open_outcome
        self.cut_ns = None

    def cut(self, cancel_ns):
        self.cut_ns = cancel_ns

    def written(self, word):
        """'yes', 'either' or 'no': whether the capture wrote the word."""
        if self.cut_ns is None or self.write_ns[word] < self.cut_ns - EITHER_NS:
            return "yes"
        if self.write_ns[word] <= self.cut_ns + CANCEL_NS + EITHER_NS:
            return "either"
        return "no"


def expected_capture(case, tag, offset):
    """(words, status) that model/gen_case.py wrote for capture TAG:OFFSET."""
    for line in (case.folder / "snapshot_expected.txt").read_text().splitlines():
        if line.startswith("#"):
            continue
        number, listed_tag, listed_offset, status = line.split()
        if (int(listed_tag), int(listed_offset)) == (tag, offset):
            return read_words(case.folder / f"snapshot_expected_{number}.hex"), int(status, 16)
    raise ValueError(f"no expected capture of tag {tag} at offset {offset}; list it in testbench.snap_captures")


def stop_alternatives(case, words, status, aligned_first):
    """Values each word may take when a front end stops during the capture.

    Only fe_stop faults are modelled. The stopped front end's half reads its
    samples before the loss, zero from the loss to the return, and its
    samples, possibly one slot off, once the provisional alignment holds.
    """
    fronts = case.settings["front_ends"]
    sample_ns = case.period_ps / 1000.0 * (1.0 + fronts["up"]["ppm"] * 1e-6)
    alternatives = [words.copy(), words.copy(), words.copy(), words.copy()]
    slots = aligned_first + np.arange(SNAP_SLOTS)
    for fault in case.faults:
        if fault.kind != "fe_stop":
            raise ValueError(f"snapshot expectations under a {fault.kind} fault are not modelled")
        half = 0 if fault.front_end == "up" else 1
        reflected = REFLECTED_OFFSET if half else 0
        offset_ps = (fronts["up"]["phase_ps"] + case.settings["pps"]["offset_ps"]
                     - fronts[fault.front_end]["phase_ps"]) % case.period_ps
        launch = offset_ps / 1000.0

        def slot_at(time_ns):
            return time_ns / sample_ns - BOUNDARY_OFFSET - reflected

        def sample_at(time_ns):
            return math.ceil((time_ns + launch) / sample_ns)

        start, end = fault.at_ns, fault.at_ns + fault.length_ns
        unlock_low = math.floor(slot_at(start)) - UNLOCK_MARGIN
        unlock_high = math.ceil(slot_at(start + LOSS_SEEN_NS)) + UNLOCK_MARGIN
        lost_high = sample_at(end) - UNLOCK_MARGIN
        settled = sample_at(end + RETURN_SEEN_NS) + RETURN_MARGIN
        packed = words[half::2]
        shift_down = np.concatenate(([0], packed[:-1]))
        shift_up = np.concatenate((packed[1:], [0]))
        unlocking = (slots >= unlock_low) & (slots < unlock_high)
        lost = (slots >= unlock_high) & (slots < lost_high)
        returning = (slots >= lost_high) & (slots < settled)
        after = slots >= settled
        for number, alternative in enumerate(alternatives):
            view = alternative[half::2]
            view[lost] = 0
            view[unlocking | returning] = 0 if number == 1 else view[unlocking | returning]
            if number == 2:
                view[returning | after] = shift_down[returning | after]
            elif number == 3:
                view[returning | after] = shift_up[returning | after]
        if np.any(lost):
            status |= 0xF << (4 * half)
        # samples one slot off at the window's edges are not in the stream
        alternatives[2][half::2][0] = alternatives[0][half::2][0]
        alternatives[3][half::2][-1] = alternatives[0][half::2][-1]
    return alternatives, status


def read_window(request_ns, sck_ns, word):
    """Earliest and latest time at which the ctrl domain serves word n of a READ."""
    earliest = request_ns + max(0, 8 * (word - 2)) * sck_ns - sck_ns
    latest = request_ns + (18 + 8 * word) * sck_ns
    return earliest, latest


def compare_snapshots(case_folder, output, max_report=20, stream=sys.stdout):
    """(passed, failed) of the snapshot steps that the testbench logged.

    Each arm, cancel, wait and read step of testbench.snap_steps is one
    check. The expected buffer follows the arms from power-up, when it
    holds zero. A word read before or after its write by more than
    EITHER_NS must hold the older or the newer value, and a read closer
    than that meets the write and may return any value (review F9).
    """
    case = Case(case_folder)
    steps = case.settings.get("testbench", {}).get("snap_steps")
    if not steps:
        return 0, 0
    steps = str(steps).split(",")
    output = Path(output)
    log_path = output / "snapshot_log.txt"
    if not log_path.exists():
        print(f"FAIL snapshot: {log_path.name} missing", file=stream)
        return 0, 1
    entries = {}
    for line in log_path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in ("arm", "cancel", "wait", "read"):
            entries[int(fields[1])] = fields
    fronts = case.settings["front_ends"]
    sample_ns = case.period_ps / 1000.0 * (1.0 + fronts["up"]["ppm"] * 1e-6)
    period = case.period

    def boundary_ns(tag):
        return (tag - 1) * period * sample_ns + BOUNDARY_OFFSET * SLOT_NS

    def second_count(time_ns):
        tag = 0
        while boundary_ns(tag + 1) <= time_ns:
            tag += 1
        return tag

    captures = []
    pending = None
    last_result = (0, 0)
    passed = failed = reported = 0
    for number, step in enumerate(steps):
        operation = step.split(":")[0]
        fields = entries.get(number)
        label = f"snapshot step {number} ({step})"
        if fields is None or fields[0] != operation:
            print(f"FAIL {label}: not in {log_path.name}", file=stream)
            failed += 1
            continue
        problems = []
        if operation == "arm":
            written, tag, offset, readback = float(fields[2]), int(fields[3]), int(fields[4]), int(fields[6], 16)
            if pending is not None and pending.end_ns > written - EITHER_NS:
                if pending.open:
                    raise ValueError(f"{label}: an arm before the open outcome of the last one is known")
                if readback != CONTROL_ARMED:
                    problems.append(f"arm while armed: SNAP_CONTROL {readback:x}, armed alone expected")
            else:
                if pending is not None:
                    captures.append(pending)
                    pending = None
                if abs(written - boundary_ns(tag)) < EITHER_NS:
                    # Taken before or after the count reaches the tag, so either outcome passes, and
                    # the wait step says which one came.
                    if case.faults:
                        raise ValueError(f"{label}: an arm at its boundary is modelled only without faults")
                    words, status = expected_capture(case, tag, offset)
                    pending = Capture(tag, offset, boundary_ns(tag), period, [words], status, open_outcome=True)
                    last_result = None
                    label += f": {written - boundary_ns(tag):+.1f} ns from the boundary, outcome open"
                    if readback not in (CONTROL_ARMED, CONTROL_MISSED):
                        problems.append(f"open arm: SNAP_CONTROL {readback:x} after the arm, armed or missed "
                                        f"expected")
                elif second_count(written) >= tag:
                    last_result = (CONTROL_MISSED, 0)
                    if readback not in (CONTROL_ARMED, CONTROL_MISSED):
                        problems.append(f"missed arm: SNAP_CONTROL {readback:x} after the arm")
                else:
                    words, status = expected_capture(case, tag, offset)
                    alternatives = [words]
                    if case.faults:
                        first = (tag - 1) * period + first_index(0, offset, period)
                        alternatives, status = stop_alternatives(case, words, status, first)
                    pending = Capture(tag, offset, boundary_ns(tag), period, alternatives, status)
                    last_result = (CONTROL_DONE, status)
                    if readback != CONTROL_ARMED:
                        problems.append(f"SNAP_CONTROL {readback:x} after the arm, armed alone expected")
        elif operation == "cancel":
            written, control, status = float(fields[2]), int(fields[3], 16), int(fields[4], 16)
            if pending is not None and pending.open:
                raise ValueError(f"{label}: a cancel before the open outcome of the last arm is known")
            if pending is not None and abs(written - pending.end_ns) < EITHER_NS:
                raise ValueError(f"{label}: the cancel lies within {EITHER_NS:.0f} ns of the capture's end, so "
                                 f"its outcome is open")
            if pending is not None and pending.end_ns > written:
                # Armed clears at once, done, missed and SNAP_STATUS stay clear, and the words
                # written before the cut stay in the buffer.
                pending.cut(written)
                where = "before" if written + EITHER_NS < pending.start_ns else "during"
                label += f": {where} the capture of tag {pending.tag}"
                captures.append(pending)
                pending = None
                last_result = (0, 0)
            else:
                label += ": nothing armed"
            if (control, status) != last_result:
                problems.append(f"SNAP_CONTROL {control:x} and SNAP_STATUS {status:02x} after the cancel, expected "
                                f"{last_result[0]:x} and {last_result[1]:02x}")
        elif operation == "wait":
            armed_at, clear_at, control, status = (float(fields[2]), float(fields[3]), int(fields[4], 16),
                                                   int(fields[5], 16))
            if pending is not None and pending.open:
                pending.open = False
                if control == CONTROL_MISSED:
                    label += ": the open arm was missed"
                    pending = None
                    last_result = (CONTROL_MISSED, 0)
                else:
                    label += ": the open arm was captured"
                    last_result = (CONTROL_DONE, pending.status)
            if (control, status) != last_result:
                problems.append(f"SNAP_CONTROL {control:x} and SNAP_STATUS {status:02x}, expected "
                                f"{last_result[0]:x} and {last_result[1]:02x}")
            if pending is not None and last_result[0] == CONTROL_DONE:
                if armed_at > pending.end_ns + EITHER_NS:
                    problems.append(f"still armed at {armed_at:.1f} ns, capture ended at {pending.end_ns:.1f} ns")
                if clear_at + 18 * 20.0 < pending.end_ns - EITHER_NS:
                    problems.append(f"armed clear at {clear_at:.1f} ns, before the capture's end at "
                                    f"{pending.end_ns:.1f} ns")
        else:
            name, first, count, request, sck = fields[2], int(fields[3]), int(fields[4]), float(fields[5]), \
                float(fields[6])
            if pending is not None and pending.open:
                raise ValueError(f"{label}: a read before the open outcome of the last arm is known")
            got = read_words(output / name)
            if len(got) != count:
                problems.append(f"{len(got)} words in {name}, {count} expected")
            else:
                history = captures + ([pending] if pending is not None else [])
                # words judged against the power-up zeros (tag 0), one capture's tag, either of two,
                # or met by a write and undefined
                classes = {}
                met = {"old": 0, "new": 0, "other": 0}
                for index in range(count):
                    word = first + index
                    earliest, latest = read_window(request, sck, index)
                    allowed = [np.uint32(0)]
                    settled = "tag 0"
                    undefined = None
                    for capture in history:
                        state = capture.written(word)
                        if state == "no":
                            continue
                        written = capture.write_ns[word]
                        values = [alternative[word] for alternative in capture.alternatives]
                        if written + EITHER_NS < earliest:
                            if state == "yes":
                                allowed = values
                                settled = f"tag {capture.tag}"
                                undefined = None
                            else:
                                allowed = allowed + values
                                settled += f" or {capture.tag} (cut)"
                        elif written - EITHER_NS <= latest:
                            undefined = (list(allowed), values)
                            settled = f"undefined (tag {capture.tag} written as read)"
                    classes[settled] = classes.get(settled, 0) + 1
                    if undefined is not None:
                        old, new = undefined
                        met["old" if got[index] in old else "new" if got[index] in new else "other"] += 1
                        continue
                    if got[index] not in allowed:
                        if len(problems) < max_report:
                            choices = ", ".join(f"{int(value):08x}" for value in sorted(set(int(v) for v in allowed)))
                            problems.append(f"word {word}: read {int(got[index]):08x}, expected {choices}")
                        else:
                            problems.append(None)
                label += ": " + ", ".join(f"{number} words of {name}" for name, number in classes.items())
                if sum(met.values()):
                    label += f" (the undefined words read {met['old']} old, {met['new']} new, {met['other']} other)"
        if problems:
            failed += 1
            shown = [problem for problem in problems if problem is not None]
            print(f"FAIL {label}: {len(problems)} problem(s)", file=stream)
            for problem in shown:
                if reported < max_report:
                    print(f"  {problem}", file=stream)
                    reported += 1
        else:
            passed += 1
            print(f"pass {label}", file=stream)
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Compare the testbench's maps with the model word for word.")
    parser.add_argument("case", help="case folder with generated stimulus")
    parser.add_argument("output", help="testbench output folder of map_t<t>_tag<tag>.hex and marker logs")
    parser.add_argument("--max-report", type=int, default=20, help="mismatching words to print")
    parser.add_argument("--workers", type=int, default=None, help="model processes (default: all cores)")
    args = parser.parse_args()
    try:
        passed, failed = compare(args.case, args.output, args.max_report, args.workers)
        aligned, misaligned = check_alignment(args.output, Case(args.case).seconds)
        print(f"alignment: {aligned} maps without an alignment flag within {REQUIRED_SLOTS} slot, {misaligned} "
              f"beyond")
        failed += misaligned
        snapshot_passed, snapshot_failed = compare_snapshots(args.case, args.output, args.max_report)
        passed += snapshot_passed
        failed += snapshot_failed
    except (OSError, ValueError) as error:
        # The model could not run, so the case counts as one failure.
        print(f"ERROR {args.case}: {error}")
        print("0 passed, 1 failed")
        return 2
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
