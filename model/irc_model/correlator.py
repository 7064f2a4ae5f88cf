# ============================================================================
# correlator.py -- lag line, block sums and coherent sums
# ============================================================================

import numpy as np

from .arith import BLOCK_SLOTS, LAGS, coherent_sums

HISTORY = LAGS - 1


class Beam:
    """One aligned sample stream: I, Q and valid bit by aligned index."""

    def __init__(self, sample_i, sample_q, valid=None):
        self.i = np.asarray(sample_i, dtype=np.int8)
        self.q = np.asarray(sample_q, dtype=np.int8)
        self.valid = np.ones(len(self.i), dtype=bool) if valid is None else np.asarray(valid, dtype=bool)
        if not len(self.i) == len(self.q) == len(self.valid):
            raise ValueError("I, Q and valid arrays differ in length")

    def __len__(self):
        return len(self.i)

    def segment(self, start, stop):
        """Samples start to stop - 1; indices before 0 read as invalid zeros."""
        if stop > len(self.i):
            raise ValueError(f"stream holds {len(self.i)} samples, {stop} needed")
        count = stop - start
        out_i = np.zeros(count, dtype=np.int64)
        out_q = np.zeros(count, dtype=np.int64)
        valid = np.zeros(count, dtype=bool)
        first = max(start, 0)
        if first < stop:
            keep = slice(first - start, count)
            valid[keep] = self.valid[first:stop]
            out_i[keep] = np.where(valid[keep], self.i[first:stop], 0)
            out_q[keep] = np.where(valid[keep], self.q[first:stop], 0)
        return out_i, out_q, valid


# ---------------------------------------------------------------- lag line
def line_input(direct, windows, interval_slots, start, stop, starts=None):
    """x_0[n] = d[n - w(n)] for n = start to stop - 1.

    windows[g] is the window start of global interval g, which covers
    slots g * interval_slots onward, or starts[g] to starts[g + 1] - 1 when
    the frame changes between seconds. Slots before 0 are invalid.
    """
    parts_i, parts_q, parts_valid = [], [], []
    position = start
    if position < 0:
        count = min(stop, 0) - position
        parts_i.append(np.zeros(count, dtype=np.int64))
        parts_q.append(np.zeros(count, dtype=np.int64))
        parts_valid.append(np.zeros(count, dtype=bool))
        position += count
    while position < stop:
        if starts is None:
            interval = position // interval_slots
            end = min(stop, (interval + 1) * interval_slots)
        else:
            interval = int(np.searchsorted(starts, position, side="right")) - 1
            end = min(stop, int(starts[interval + 1]))
        window = int(windows[interval])
        seg_i, seg_q, seg_valid = direct.segment(position - window, end - window)
        parts_i.append(seg_i)
        parts_q.append(seg_q)
        parts_valid.append(seg_valid)
        position = end
    return np.concatenate(parts_i), np.concatenate(parts_q), np.concatenate(parts_valid)


# ---------------------------------------------------------------- block sums
def block_sums(refl_i, refl_q, line_i, line_q):
    """S_k(j) = sum over block j of r[n] conj(x_0[n - k]).

    refl_* hold the blocks' slots; line_* hold x_0 from 127 slots before
    the first block. Returns int64 (blocks, lags) arrays for I and Q.
    """
    blocks = len(refl_i) // BLOCK_SLOTS
    # Every product and partial sum is an integer below 2^15 in magnitude,
    # so complex128 arithmetic is exact in any summation order.
    refl = refl_i.astype(np.float64) + 1j * refl_q.astype(np.float64)
    line = line_i.astype(np.float64) + 1j * line_q.astype(np.float64)
    sums = np.empty((blocks, LAGS), dtype=np.complex128)
    span = BLOCK_SLOTS + HISTORY
    for block in range(blocks):
        base = block * BLOCK_SLOTS
        # correlate gives c[m] = sum e[n + m] conj(r[n]), and lag k is conj(c[127 - k])
        sums[block] = np.correlate(line[base:base + span], refl[base:base + BLOCK_SLOTS], "valid")[::-1]
    return np.rint(sums.real).astype(np.int64), -np.rint(sums.imag).astype(np.int64)


# ---------------------------------------------------------------- one interval
def interval_sums(direct, reflected, windows, dopplers, interval_slots, interval, starts=None):
    """Coherent sums (lags, bins) of one interval and its invalid counts.

    starts, when given, holds the first slot of every global interval and
    one entry past the last, for frames that differ between seconds.
    """
    if starts is None:
        start = interval * interval_slots
    else:
        start = int(starts[interval])
        interval_slots = int(starts[interval + 1]) - start
    stop = start + interval_slots
    line_i, line_q, line_valid = line_input(direct, windows, interval_slots, start - HISTORY, stop, starts)
    refl_i, refl_q, refl_valid = reflected.segment(start, stop)
    sum_i, sum_q = block_sums(refl_i, refl_q, line_i, line_q)
    coh_i, coh_q = coherent_sums(sum_i, sum_q, int(dopplers[interval]))
    direct_invalid = int(interval_slots - line_valid[HISTORY:].sum())
    refl_invalid = int(interval_slots - refl_valid.sum())
    return coh_i, coh_q, direct_invalid, refl_invalid
