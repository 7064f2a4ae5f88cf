# ============================================================================
# host.py -- host register writes and their effect per second
# ============================================================================

from dataclasses import dataclass

from .steering import SteeringModel, wrap

# ---------------------------------------------------------------- global registers
COH_BLOCKS = 0x04
SEC_INTERVALS = 0x05
POWER_SHIFT = 0x06

COH_BLOCKS_RANGE = (8, 200)
SEC_INTERVALS_RANGE = (2, 1000)
RESET_COH_BLOCKS = 200
RESET_SEC_INTERVALS = 1000
RESET_POWER_SHIFT = 0x0A06

# ---------------------------------------------------------------- steering registers
STEERING_BASE = 0x40
STEERING_STRIDE = 0x10
DELAY_LO = 0x0
DELAY_HI = 0x1
DELAY_RATE_LO = 0x2
DELAY_RATE_HI = 0x3
DELAY_ACCEL = 0x4
DOPPLER = 0x5
DOPPLER_RATE = 0x6
LEAD = 0x7
COMMIT = 0x8

TRACKS = 4

# A ctrl reset enters the register replay as a write to this address, which
# lies outside the 24-bit space that the host can reach.
CTRL_RESET = 1 << 24

# ---------------------------------------------------------------- latch timing
BOUNDARY_OFFSET = 32
REFLECTED_OFFSET = 512
# A timed write lands some hundred ns after its issue time (QSPI frame,
# ctrl handshake, synchronizer) and the boundary follows the PPS pin edge by
# about 0.1 us more than its 32 slots. A timed commit closer than this to the
# latch slot has no defined outcome, so it is refused.
LATCH_GUARD_NS = 2000.0

# Specification 2.2: a frame register applies from the second that PPS
# edge k starts when the rising SCK edge that ends its data word (t_w) comes
# less than 0.4 us after the edge, and from the next second when it comes
# 1.0 us or more after it. A timed write less than 2 us after its edge is a
# boundary write, whose one-word WRITE frame starts at that time, so t_w
# follows by 15.5 SCK periods (310 ns at 50 MHz).
WRITE_SLOT_START_NS = 2000.0
WORD_END_NS = 310.0
APPLIES_NOW_NS = 400.0
APPLIES_NEXT_NS = 1000.0


def steering_address(track, offset):
    return STEERING_BASE + STEERING_STRIDE * track + offset


@dataclass(frozen=True)
class HostWrite:
    """A write of model second `second`, issued in the write slot (2 to 20 us
    after the PPS edge) when at_ns is None, and at_ns after the edge otherwise."""

    second: int
    address: int
    data: int
    at_ns: float | None = None


@dataclass(frozen=True)
class Frame:
    coh_blocks: int
    sec_intervals: int
    pre_shift: int
    post_shift: int

    @property
    def interval_slots(self):
        return 200 * self.coh_blocks

    @property
    def period(self):
        return self.interval_slots * self.sec_intervals


def power_shift_word(pre_shift, post_shift):
    return (pre_shift & 0x1F) | ((post_shift & 0x1F) << 8)


def latch_time_ns(frame, slot_ns):
    """Latch slot of a second in ns after its PPS edge."""
    slots = BOUNDARY_OFFSET + REFLECTED_OFFSET + frame.interval_slots * (frame.sec_intervals - 1)
    return slots * slot_ns


# ---------------------------------------------------------------- host.hex
def format_writes(writes):
    return "".join(f"{w.second} {w.address:06x} {w.data:08x}\n" for w in writes)


def parse_writes(text, source="host.hex"):
    writes = []
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3:
            raise ValueError(f"{source}:{number}: expected 'second address data', got {line!r}")
        try:
            write = HostWrite(int(fields[0], 10), int(fields[1], 16), int(fields[2], 16))
        except ValueError:
            raise ValueError(f"{source}:{number}: unparsable line {line!r}") from None
        if write.second < -1 or not 0 <= write.address < 1 << 24 or not 0 <= write.data < 1 << 32:
            raise ValueError(f"{source}:{number}: field out of range in {line!r}")
        if writes and write.second < writes[-1].second:
            raise ValueError(f"{source}:{number}: seconds must not decrease")
        writes.append(write)
    return writes


# ---------------------------------------------------------------- timed.hex
def format_timed_writes(writes):
    return "".join(f"{w.second} {w.at_ns:.0f} {w.address:06x} {w.data:08x}\n" for w in writes)


def parse_timed_writes(text, source="timed.hex"):
    writes = []
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4:
            raise ValueError(f"{source}:{number}: expected 'second ns address data', got {line!r}")
        try:
            write = HostWrite(int(fields[0], 10), int(fields[2], 16), int(fields[3], 16), float(fields[1]))
        except ValueError:
            raise ValueError(f"{source}:{number}: unparsable line {line!r}") from None
        if write.second < 0 or not write.at_ns >= 0 or not 0 <= write.address < 1 << 24 \
                or not 0 <= write.data < 1 << 32:
            raise ValueError(f"{source}:{number}: field out of range in {line!r}")
        if writes and (write.second, write.at_ns) < (writes[-1].second, writes[-1].at_ns):
            raise ValueError(f"{source}:{number}: times must not decrease")
        writes.append(write)
    return writes


def is_boundary_write(write):
    return write.at_ns is not None and write.at_ns < WRITE_SLOT_START_NS


def in_issue_order(writes):
    """Boundary writes of each second, its write-slot writes, then its other
    timed writes by time."""
    def key(write):
        rank = 0 if is_boundary_write(write) else 1 if write.at_ns is None else 2
        return (write.second, rank, write.at_ns or 0.0)
    return sorted(writes, key=key)


# ---------------------------------------------------------------- register replay
def _clamp(value, bounds):
    return min(max(value, bounds[0]), bounds[1])


class RegisterReplay:
    """Registers as the writes leave them, second by second.

    Write-slot writes of second s come before that second's latch slot, so
    frame registers written in s apply from s + 1 and the newest commit of s
    is latched for s + 1. A timed commit after the latch slot of s is latched
    at the latch slot of s + 1 and used from s + 2.
    """

    def __init__(self, writes, slot_ns=25.0):
        self.writes = in_issue_order(writes)
        self.slot_ns = slot_ns

    def schedule(self, seconds):
        """Frames and latched models for model seconds 0 to seconds - 1.

        Returns (frames, models, commits): frames[s] is a Frame, models[t][s]
        the newest model of track t latched before second s, and commits[t][s]
        the number of commits up to it, so that a new commit can be told from
        a model that runs on. That count goes on across a ctrl reset, while
        the sequence number restarts.
        """
        coh, sec, shift = RESET_COH_BLOCKS, RESET_SEC_INTERVALS, RESET_POWER_SHIFT
        staging = [dict.fromkeys(range(COMMIT), 0) for _ in range(TRACKS)]
        count = [0] * TRACKS
        total = [0] * TRACKS
        # per track: (latch second, commit count, model) in issue order
        latched = [[] for _ in range(TRACKS)]
        frames = []
        pending = iter(self.writes)
        write = next(pending, None)

        def apply(write, frame):
            nonlocal coh, sec, shift, staging, count
            address, data = write.address, write.data
            self._check_boundary(write, frame)
            if address == CTRL_RESET:
                # 4.2: staging words read and commit as zero until
                # written, and sequence numbers restart at 1
                coh, sec, shift = RESET_COH_BLOCKS, RESET_SEC_INTERVALS, RESET_POWER_SHIFT
                staging = [dict.fromkeys(range(COMMIT), 0) for _ in range(TRACKS)]
                count = [0] * TRACKS
            elif address == COH_BLOCKS:
                coh = data
            elif address == SEC_INTERVALS:
                sec = data
            elif address == POWER_SHIFT:
                shift = data
            elif STEERING_BASE <= address < STEERING_BASE + TRACKS * STEERING_STRIDE:
                track, offset = divmod(address - STEERING_BASE, STEERING_STRIDE)
                if offset < COMMIT:
                    staging[track][offset] = data
                elif offset == COMMIT:
                    count[track] += 1
                    total[track] += 1
                    latched[track].append((self._latch_second(write, frame), total[track],
                                           _model_from_staging(staging[track], count[track])))

        for second in range(-1, seconds):
            previous = Frame(_clamp(coh, COH_BLOCKS_RANGE), _clamp(sec, SEC_INTERVALS_RANGE),
                             shift & 0x1F, (shift >> 8) & 0x1F)
            while write is not None and write.second == second and _applies_now(write):
                apply(write, previous)
                write = next(pending, None)
            frame = Frame(_clamp(coh, COH_BLOCKS_RANGE), _clamp(sec, SEC_INTERVALS_RANGE),
                          shift & 0x1F, (shift >> 8) & 0x1F)
            if second >= 0:
                frames.append(frame)
            while write is not None and write.second <= second:
                apply(write, frame)
                write = next(pending, None)

        models, commits = [[] for _ in range(TRACKS)], [[] for _ in range(TRACKS)]
        for track in range(TRACKS):
            model, number = SteeringModel(), 0
            entries = iter(latched[track])
            entry = next(entries, None)
            for second in range(seconds):
                while entry is not None and entry[0] < second:
                    _, number, model = entry
                    entry = next(entries, None)
                models[track].append(model)
                commits[track].append(number)
        return frames, models, commits

    def _check_boundary(self, write, frame):
        if write.at_ns is not None and write.at_ns > frame.period * self.slot_ns - LATCH_GUARD_NS:
            raise ValueError(f"timed write at {write.at_ns:.0f} ns of second {write.second} is within "
                             f"{LATCH_GUARD_NS:.0f} ns of the next boundary")

    def _latch_second(self, write, frame):
        """Second whose latch slot takes a commit written now."""
        if write.at_ns is None or write.second < 0:
            return write.second
        latch = latch_time_ns(frame, self.slot_ns)
        if abs(write.at_ns - latch) < LATCH_GUARD_NS:
            raise ValueError(f"timed write at {write.at_ns:.0f} ns of second {write.second} is within "
                             f"{LATCH_GUARD_NS:.0f} ns of the latch slot at {latch:.0f} ns, where its "
                             f"order with the latch is free")
        return write.second if write.at_ns < latch else write.second + 1


def _applies_now(write):
    """Whether a write reaches the corr domain before the boundary of its second (2.2)."""
    if not is_boundary_write(write):
        return False
    ends = write.at_ns + WORD_END_NS
    if APPLIES_NOW_NS <= ends < APPLIES_NEXT_NS:
        raise ValueError(f"boundary write {write.address:06x} of second {write.second} ends its word "
                         f"{ends:.0f} ns after the PPS edge, where the second it applies from is free")
    return ends < APPLIES_NOW_NS


def _model_from_staging(staging, count):
    return SteeringModel(
        delay=wrap(staging[DELAY_LO] | (staging[DELAY_HI] & 0xFF) << 32, 40),
        delay_rate=wrap(staging[DELAY_RATE_LO] | (staging[DELAY_RATE_HI] & 0xFF) << 32, 40),
        delay_accel=wrap(staging[DELAY_ACCEL], 32),
        doppler=wrap(staging[DOPPLER], 32),
        doppler_rate=wrap(staging[DOPPLER_RATE], 32),
        lead=staging[LEAD] & 0x3FFFF,
        sequence=count & 0xFFFF,
    )


def model_writes(second, track, model):
    """Register writes and the commit that load one model."""
    delay = model.delay & ((1 << 40) - 1)
    rate = model.delay_rate & ((1 << 40) - 1)
    values = [
        delay & 0xFFFFFFFF, delay >> 32,
        rate & 0xFFFFFFFF, rate >> 32,
        model.delay_accel & 0xFFFFFFFF,
        model.doppler & 0xFFFFFFFF,
        model.doppler_rate & 0xFFFFFFFF,
        model.lead & 0x3FFFF,
        1,
    ]
    return [HostWrite(second, steering_address(track, offset), value) for offset, value in enumerate(values)]


def timed_model_writes(second, track, model, commit_ns, spacing_ns):
    """The writes of model_writes issued spacing_ns apart, the COMMIT at commit_ns."""
    writes = model_writes(second, track, model)
    last = len(writes) - 1
    return [HostWrite(w.second, w.address, w.data, commit_ns - (last - index) * spacing_ns)
            for index, w in enumerate(writes)]


def frame_writes(second, frame):
    return [
        HostWrite(second, COH_BLOCKS, frame.coh_blocks),
        HostWrite(second, SEC_INTERVALS, frame.sec_intervals),
        HostWrite(second, POWER_SHIFT, power_shift_word(frame.pre_shift, frame.post_shift)),
    ]
