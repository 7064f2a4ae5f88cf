# ============================================================================
# snapshot.py -- raw snapshot words and SNAP_STATUS
# ============================================================================

import numpy as np

SNAP_SLOTS = 4096
SNAP_WORDS = 2 * SNAP_SLOTS
REFLECTED_OFFSET = 512

# ---------------------------------------------------------------- registers
SNAP_SECOND = 0x08
SNAP_OFFSET = 0x09
SNAP_CONTROL = 0x0A
SNAP_STATUS = 0x0B

CONTROL_ARMED = 1 << 0
CONTROL_DONE = 1 << 1
CONTROL_MISSED = 1 << 2


def first_index(boundary, offset, period):
    """Aligned index of snapshot slot 0 for a second that starts at boundary.

    The whole 32-bit SNAP_OFFSET is clamped to 0 to P - 1, where P is the
    period of the armed second.
    """
    if not 0 <= offset < 1 << 32:
        raise ValueError(f"SNAP_OFFSET {offset} is not a 32-bit value")
    return boundary + min(offset, period - 1)


def is_missed(count, tag):
    """An arm is missed when the corr second count has reached its tag when it is taken."""
    return (count & 0xFFFFFFFF) >= (tag & 0xFFFFFFFF)


def snapshot_words(direct, reflected, first):
    """(words, status) of a capture whose slot 0 is aligned index first.

    direct and reflected are the four Beam streams of each front end, both
    indexed by aligned index, so slot s holds sample first + s of every
    beam. Word 2s packs the direct beams and word 2s + 1 the reflected
    beams, beam b in bits 8b+7 to 8b with I in the upper nibble. An invalid
    sample reads as zero and sets its beam's status bit, direct beams in
    bits 0 to 3 and reflected beams in bits 4 to 7.
    """
    words = np.zeros(SNAP_WORDS, dtype=np.uint32)
    status = 0
    for half, beams in enumerate((direct, reflected)):
        if len(beams) != 4:
            raise ValueError(f"expected four beams, got {len(beams)}")
        packed = np.zeros(SNAP_SLOTS, dtype=np.uint32)
        for beam, stream in enumerate(beams):
            sample_i, sample_q, valid = stream.segment(first, first + SNAP_SLOTS)
            byte = ((sample_i.astype(np.uint32) & 0xF) << 4) | (sample_q.astype(np.uint32) & 0xF)
            packed |= np.where(valid, byte, 0).astype(np.uint32) << np.uint32(8 * beam)
            if not valid.all():
                status |= 1 << (4 * half + beam)
        words[half::2] = packed
    return words, status


def capture(direct, reflected, period, tag, offset):
    """(words, status) of the capture of second tag in a run of fixed period.

    Model second s carries tag s + 1 and starts at aligned index sP, so the
    slots of a late offset run on into the following seconds.
    """
    if tag < 1:
        raise ValueError(f"second tag {tag} is never captured")
    return snapshot_words(direct, reflected, first_index((tag - 1) * period, offset, period))


# ---------------------------------------------------------------- control
class SnapControl:
    """SNAP_CONTROL and SNAP_STATUS through the host's events.

    An accepted arm waits for its capture. Writing 0 to SNAP_CONTROL[0]
    while armed cancels it, as a ctrl reset does. A corr reset before the
    capture completes ends the arm as missed, because the second count that
    its tag was compared with has restarted.
    """

    def __init__(self):
        self.armed = self.done = self.missed = False
        self.status = 0
        self.restarted = False

    def arm(self):
        """A write of 1. Returns whether the arm was accepted."""
        if self.armed:
            return False
        self.armed, self.done, self.missed, self.status = True, False, False, 0
        self.restarted = False
        return True

    def cancel(self):
        """A write of 0. Only an armed unit changes."""
        self.armed = False

    def ctrl_reset(self):
        self.__init__()

    def corr_reset(self):
        if self.armed:
            self.restarted = True

    def taken(self, count, tag):
        """The corr domain takes the arm at second count. Returns whether a capture follows."""
        if self.restarted or is_missed(count, tag):
            self.armed, self.missed = False, True
            return False
        return True

    def complete(self, status):
        self.armed, self.done, self.status = False, True, status

    def control(self):
        return ((CONTROL_ARMED if self.armed else 0) | (CONTROL_DONE if self.done else 0)
                | (CONTROL_MISSED if self.missed else 0))
