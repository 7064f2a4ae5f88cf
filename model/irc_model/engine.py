# ============================================================================
# engine.py -- per-second maps of all tracks from aligned streams
# ============================================================================

import multiprocessing
import os

import numpy as np

from .arith import BINS, LAGS, accumulate, interval_power
from .correlator import interval_sums
from .host import TRACKS, RegisterReplay
from .maps import AlignmentStatus, SecondResult, assemble
from .steering import SteeringState


class Steering:
    """Window start and Doppler of every interval of one track."""

    def __init__(self, models, commits, seconds, sec_intervals):
        """sec_intervals is the intervals of each second, or one count for all."""
        counts = sec_intervals if isinstance(sec_intervals, list) else [sec_intervals] * seconds
        self.windows = np.zeros(sum(counts[:seconds]), dtype=np.int64)
        self.dopplers = np.zeros(sum(counts[:seconds]), dtype=np.int64)
        self.sequence = []
        state = SteeringState(models[0])
        latched = commits[0]
        interval = 0
        for second in range(seconds):
            # a second with no new commit runs on from the last latch
            if commits[second] != latched:
                state.load(models[second])
                latched = commits[second]
            self.sequence.append(state.model.sequence)
            for _ in range(counts[second]):
                self.windows[interval], self.dopplers[interval] = state.step()
                interval += 1


_JOB = {}


def _coherent_chunk(task):
    track, first, last = task
    job = _JOB
    out_i = np.empty((last - first, LAGS, BINS), dtype=np.int32)
    out_q = np.empty((last - first, LAGS, BINS), dtype=np.int32)
    invalid = np.empty((last - first, 2), dtype=np.int64)
    steering = job["steering"][track]
    for index, interval in enumerate(range(first, last)):
        coh_i, coh_q, direct_invalid, refl_invalid = interval_sums(
            job["direct"][track], job["reflected"][track], steering.windows, steering.dopplers,
            job["interval_slots"], interval, job["starts"])
        out_i[index], out_q[index] = coh_i, coh_q
        invalid[index] = direct_invalid, refl_invalid
    return task, out_i, out_q, invalid


class ReferenceModel:
    """Bit-exact maps for a healthy run.

    direct and reflected are lists of four Beam streams indexed from the
    marker sample of model second 0, writes the host writes and slot_ns the
    slot time that places timed writes against the latch slot. status gives
    the alignment fields of a track and second, healthy with markers on
    sample sP by default.
    """

    def __init__(self, direct, reflected, writes, seconds, status=None, slot_ns=25.0):
        self.direct = list(direct)
        self.reflected = list(reflected)
        self.seconds = seconds
        self.frames, models, commits = RegisterReplay(writes, slot_ns).schedule(seconds)
        first = self.frames[0]
        # The PPS comes every P slots, so a frame may change between seconds
        # only with its P kept.
        for second, frame in enumerate(self.frames):
            if frame.period != first.period:
                raise ValueError(f"frame period changes in second {second}; only frames of one P are modelled")
        self.frame_slots = first.interval_slots
        self.sec_counts = [frame.sec_intervals for frame in self.frames]
        self.second_first = [sum(self.sec_counts[:second]) for second in range(seconds)]
        self.period = first.period
        self.starts = None
        if any(frame.interval_slots != first.interval_slots for frame in self.frames):
            starts = [second * self.period + index * frame.interval_slots
                      for second, frame in enumerate(self.frames) for index in range(frame.sec_intervals)]
            self.starts = np.array(starts + [seconds * self.period], dtype=np.int64)
        needed = seconds * self.period
        for name, beams in (("direct", self.direct), ("reflected", self.reflected)):
            for track, beam in enumerate(beams):
                if len(beam) < needed:
                    raise ValueError(f"{name} beam {track} holds {len(beam)} samples, {needed} needed")
        self.steering = [Steering(models[t], commits[t], seconds, self.sec_counts) for t in range(TRACKS)]
        self.status = status or (lambda track, second: AlignmentStatus(self.period, self.period))

    # ------------------------------------------------------------ coherent sums
    def coherent(self, workers=None):
        """Coherent sums of every interval, (tracks, intervals, lags, bins) for I and Q."""
        intervals = sum(self.sec_counts)
        shape = (TRACKS, intervals, LAGS, BINS)
        self.coh_i = np.empty(shape, dtype=np.int32)
        self.coh_q = np.empty(shape, dtype=np.int32)
        self.invalid = np.empty((TRACKS, intervals, 2), dtype=np.int64)

        workers = workers or min(os.cpu_count() or 1, 15)
        chunk = max(1, min(50, -(-intervals * TRACKS // (4 * workers))))
        tasks = [(t, g, min(g + chunk, intervals)) for t in range(TRACKS) for g in range(0, intervals, chunk)]

        _JOB.update(direct=self.direct, reflected=self.reflected, steering=self.steering,
                    interval_slots=self.frame_slots, starts=self.starts)
        try:
            if workers == 1 or len(tasks) == 1:
                results = map(_coherent_chunk, tasks)
                self._collect(results)
            else:
                # Forked workers share the streams without copying them.
                context = multiprocessing.get_context("fork")
                with context.Pool(min(workers, len(tasks))) as pool:
                    self._collect(pool.imap_unordered(_coherent_chunk, tasks))
        finally:
            _JOB.clear()

    def _collect(self, results):
        for (track, first, last), out_i, out_q, invalid in results:
            self.coh_i[track, first:last] = out_i
            self.coh_q[track, first:last] = out_q
            self.invalid[track, first:last] = invalid

    # ------------------------------------------------------------ power and maps
    def second_result(self, track, second):
        frame = self.frames[second]
        first = self.second_first[second]
        count = self.sec_counts[second]
        total = np.zeros((LAGS, BINS), dtype=np.int64)
        saturation = 0
        for interval in range(first, first + count):
            power, sat_components = interval_power(self.coh_i[track, interval], self.coh_q[track, interval],
                                                   frame.pre_shift, frame.post_shift)
            total, sat_sums = accumulate(total, power, interval == first)
            saturation += sat_components + sat_sums
        invalid = self.invalid[track, first:first + count].sum(axis=0)
        steering = self.steering[track]
        return SecondResult(
            bins=total,
            sequence=steering.sequence[second],
            direct_invalid=int(invalid[0]),
            reflected_invalid=int(invalid[1]),
            saturation=saturation,
            window=int(steering.windows[first]),
            doppler=int(steering.dopplers[first]),
        )

    def run(self, workers=None):
        """Maps keyed by (track, second tag); model second s carries tag s + 1."""
        self.coherent(workers)
        maps = {}
        for track in range(TRACKS):
            for second in range(self.seconds):
                result = self.second_result(track, second)
                maps[(track, second + 1)] = assemble(second + 1, track, self.frames[second],
                                                     self.status(track, second), result)
        return maps
