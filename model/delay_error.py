#!/usr/bin/env python3
# ============================================================================
# delay_error.py -- peak delay error against SNR from the model
# ============================================================================

import argparse
import math
import multiprocessing
import sys
import time
from dataclasses import dataclass, field

import numpy as np

from irc_model import ReferenceModel, SteeringModel
from irc_model.arith import BIN_STEP, BINS, LAGS, MASK32, TABLE_AMPLITUDE, phasor
from irc_model.case import beams_from_arrays
from irc_model.host import Frame, frame_writes, model_writes
from irc_model.maps import HEADER_WORDS, TRAILER_START
from irc_model.signal import (GAIN_FRAC, REDUCE_SHIFT, SCALE_SHIFT, TrackSignal, doppler_step, noise_pairs,
                              quantize, synthesize)

PERIOD_PS = 25000
LEVEL = 2.5
LEAD = 64
BIN_SPACING = 2 * BIN_STEP


# ============================================================================
# Cases
# ============================================================================

@dataclass(frozen=True)
class Geometry:
    name: str
    delay: float
    window: int

    @property
    def lag(self):
        return self.delay - self.window


@dataclass(frozen=True)
class DopplerCase:
    name: str
    steered_hz: float
    offset_bins: float

    @property
    def steered(self):
        return doppler_step(self.steered_hz, PERIOD_PS)

    @property
    def true_step(self):
        return self.steered + round(self.offset_bins * BIN_SPACING)


# One geometry per track, so every run covers every delay.
GEOMETRIES = (
    Geometry("lag 3", 150003.0, 150000),
    Geometry("lag 64", 1000.0, 936),
    Geometry("lag 64.5", 20000.5, 19936),
    Geometry("lag 123.5", 36999.5, 36876),
)

# Bin b is centred on the steered Doppler + (b - 7.5) bins.
DOPPLERS = (
    DopplerCase("bin 8 centre", -6000.0, 0.5),
    DopplerCase("bins 7 and 8", 2000.0, 0.0),
    DopplerCase("bin 12.25", 15000.0, 4.75),
)

SNR_DB = (-48.0, -45.0, -44.0, -43.0, -42.0, -41.0, -40.0, -39.0, -38.0, -35.0, -25.0, 0.0)


@dataclass(frozen=True)
class Config:
    frame: Frame = Frame(coh_blocks=200, sec_intervals=10, pre_shift=3, post_shift=4)
    seconds: int = 8
    runs: int = 12
    seed: int = 1
    snr_db: tuple = SNR_DB
    geometries: tuple = GEOMETRIES
    dopplers: tuple = DOPPLERS


# ============================================================================
# Half-sample source
# ============================================================================

TAPS = 32
TAP_FRAC = 14
# The reflected source reads the source from TAP_LEAD samples ahead, and
# the direct beam is advanced by the same amount less the centre tap.
TAP_LEAD = 32
TAP_CENTRE = TAPS // 2 - 1


def interpolator(fraction):
    """Hann-windowed sinc taps for a delay of `fraction`, unit power at 2^14."""
    exact = []
    for tap in range(TAPS):
        offset = tap - TAP_CENTRE - fraction
        sinc = 1.0 if offset == 0 else math.sin(math.pi * offset) / (math.pi * offset)
        window = math.cos(math.pi * (tap - (TAPS - 1) / 2) / TAPS) ** 2
        exact.append(sinc * window)
    scale = (1 << TAP_FRAC) / math.sqrt(sum(value * value for value in exact))
    taps = []
    for value in exact:
        scaled = value * scale
        # Refuse a tap that rounds on the last bit of the sine, so the
        # stimulus is the same on every platform.
        if abs(scaled - math.floor(scaled) - 0.5) < 1e-6:
            raise ArithmeticError(f"interpolator tap for {fraction} is a rounding tie")
        taps.append(math.floor(scaled + 0.5))
    return np.array(taps, dtype=np.int64)


class FractionalSignal(TrackSignal):
    """A track whose reflection lags its direct beam by a non-integer delay.

    The reflected source is the white source through a 32-tap interpolator,
    u[n] = sum h[m] s[n + 32 - m], which is s(n + 17 - a) band-limited, and
    the direct beam is d[n] = s[n + floor(D) + 17].
    """

    def __init__(self, seed, track, delay, doppler_hz, snr_db, level, period_ps):
        whole = math.floor(delay)
        super().__init__(seed, track, whole + TAP_LEAD - TAP_CENTRE, doppler_hz, snr_db, level, period_ps)
        self.taps = interpolator(delay - whole)

    def source(self, start, count):
        raw_i, raw_q = noise_pairs(self.seed, self.source_stream, start + TAP_LEAD - TAPS + 1, count + TAPS - 1)
        half = 1 << (TAP_FRAC - 1)
        return ((np.convolve(raw_i, self.taps, "valid") + half) >> TAP_FRAC,
                (np.convolve(raw_q, self.taps, "valid") + half) >> TAP_FRAC)

    def reflected(self, start, count):
        source_i, source_q = self.source(start, count)
        noise_i, noise_q = noise_pairs(self.seed, self.noise_stream, start, count)
        index = np.arange(start, start + count, dtype=np.uint64)
        cosine, sine = phasor((index * np.uint64(self.step & MASK32)) & np.uint64(MASK32))
        rot_i = source_i * cosine - source_q * sine
        rot_q = source_i * sine + source_q * cosine
        total_i = self.signal_gain * rot_i + (noise_i * TABLE_AMPLITUDE << GAIN_FRAC)
        total_q = self.signal_gain * rot_q + (noise_q * TABLE_AMPLITUDE << GAIN_FRAC)
        return (quantize(total_i >> REDUCE_SHIFT, self.reflected_scale, SCALE_SHIFT),
                quantize(total_q >> REDUCE_SHIFT, self.reflected_scale, SCALE_SHIFT))


def track_signal(seed, track, geometry, doppler, snr_db):
    kind = TrackSignal if geometry.delay == math.floor(geometry.delay) else FractionalSignal
    signal = kind(seed, track, geometry.delay, 0.0, snr_db, LEVEL, PERIOD_PS)
    signal.step = doppler.true_step
    return signal


# ============================================================================
# Scoring
# ============================================================================

@dataclass(frozen=True)
class Peak:
    error: float
    lag_right: bool
    bin_right: bool
    saturated: bool


def signed32(value):
    value = int(value) & MASK32
    return value - (1 << 32) if value >> 31 else value


def score(words, delay, true_step):
    """Peak of one map against the true delay and Doppler.

    A lag is right when it lies within half a sample of the delay, so both
    neighbours of a half-sample delay count, and a bin is right when it lies
    within half a bin of the Doppler.
    """
    bins = np.asarray(words[HEADER_WORDS:TRAILER_START], dtype=np.int64).reshape(LAGS, BINS)
    lag, doppler_bin = np.unravel_index(int(bins.argmax()), bins.shape)
    error = int(words[12]) + int(lag) - delay
    position = 7.5 + signed32(true_step - signed32(words[13])) / BIN_SPACING
    return Peak(error=error, lag_right=abs(error) <= 0.5, bin_right=abs(int(doppler_bin) - position) <= 0.5,
                saturated=int(words[6]) != 0)


# ============================================================================
# Runs
# ============================================================================

def task_seed(config, snr_index, run):
    return config.seed * 1000000 + snr_index * 1000 + run


def run_task(task):
    """Maps of one run of four tracks; returns (snr index, run, [(geometry, doppler, Peak)])."""
    config, snr_index, run = task
    snr_db = config.snr_db[snr_index]
    doppler_index = run % len(config.dopplers)
    doppler = config.dopplers[doppler_index]
    seed = task_seed(config, snr_index, run)

    writes = frame_writes(-1, config.frame)
    signals = []
    for track, geometry in enumerate(config.geometries):
        steering = SteeringModel(delay=(geometry.window + LEAD) << 16, lead=LEAD, doppler=doppler.steered)
        writes += model_writes(-1, track, steering)
        signals.append(track_signal(seed, track, geometry, doppler, snr_db))
    direct_i, direct_q, reflected_i, reflected_q = synthesize(signals, config.seconds * config.frame.period, 1)
    model = ReferenceModel(beams_from_arrays(direct_i, direct_q), beams_from_arrays(reflected_i, reflected_q),
                           writes, config.seconds)
    maps = model.run(workers=1)

    peaks = []
    for (track, tag), words in sorted(maps.items()):
        # the direct history fills during the first second
        if tag == 1:
            continue
        geometry = config.geometries[track]
        peaks.append((track, doppler_index, score(words, geometry.delay, doppler.true_step)))
    return snr_index, run, peaks


def run_all(config, jobs):
    tasks = [(config, snr_index, run) for snr_index in range(len(config.snr_db)) for run in range(config.runs)]
    results = {}
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            for snr_index, run, peaks in pool.imap_unordered(run_task, tasks):
                results[(snr_index, run)] = peaks
    else:
        for task in tasks:
            snr_index, run, peaks = run_task(task)
            results[(snr_index, run)] = peaks
    return {snr_index: [peak for run in range(config.runs) for peak in results[(snr_index, run)]]
            for snr_index in range(len(config.snr_db))}


# ============================================================================
# Figures
# ============================================================================

def wilson(successes, trials, z=1.96):
    """95% Wilson score interval of a rate."""
    if trials == 0:
        return 0.0, 1.0
    rate = successes / trials
    centre = (rate + z * z / (2 * trials)) / (1 + z * z / trials)
    half = z * math.sqrt(rate * (1 - rate) / trials + z * z / (4 * trials * trials)) / (1 + z * z / trials)
    return max(0.0, centre - half), min(1.0, centre + half)


@dataclass
class Summary:
    trials: int = 0
    found: int = 0
    lag_right: int = 0
    within_one: int = 0
    saturated: int = 0
    errors: list = field(default_factory=list)

    def add(self, peak):
        self.trials += 1
        self.found += peak.lag_right and peak.bin_right
        self.lag_right += peak.lag_right
        self.within_one += abs(peak.error) <= 1.0
        self.saturated += peak.saturated
        self.errors.append(peak.error)

    @property
    def rms(self):
        return math.sqrt(sum(error * error for error in self.errors) / self.trials)

    @property
    def worst(self):
        return max(abs(error) for error in self.errors)


def summarize(peaks, select):
    summary = Summary()
    for geometry, doppler, peak in peaks:
        if select(geometry, doppler):
            summary.add(peak)
    return summary


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def delay_classes(config):
    names = {0.0: "integer", 0.5: "half-sample"}
    classes = {}
    for index, geometry in enumerate(config.geometries):
        classes.setdefault(names.get(geometry.delay % 1, "fractional"), []).append(index)
    return list(classes.items())


def main_table(config, peaks):
    header = ["SNR (dB)", "Delay", "Trials", "Lag and bin", "95% interval", "Lag", "Within 1", "RMS error",
              "Worst error"]
    rows = []
    for snr_index, snr_db in enumerate(config.snr_db):
        for name, members in delay_classes(config):
            summary = summarize(peaks[snr_index], lambda geometry, doppler: geometry in members)
            low, high = wilson(summary.found, summary.trials)
            rows.append([f"{snr_db:g}", name, summary.trials, f"{summary.found / summary.trials:.3f}",
                         f"{low:.3f} to {high:.3f}", f"{summary.lag_right / summary.trials:.3f}",
                         f"{summary.within_one / summary.trials:.3f}", f"{summary.rms:.2f}",
                         f"{summary.worst:g}"])
    return rst_table(header, rows)


def case_table(config, peaks):
    header = ["SNR (dB)"] + [geometry.name for geometry in config.geometries] + [
        doppler.name for doppler in config.dopplers]
    rows = []
    for snr_index, snr_db in enumerate(config.snr_db):
        row = [f"{snr_db:g}"]
        for index in range(len(config.geometries)):
            summary = summarize(peaks[snr_index], lambda geometry, doppler: geometry == index)
            row.append(f"{summary.found / summary.trials:.3f}")
        for index in range(len(config.dopplers)):
            summary = summarize(peaks[snr_index], lambda geometry, doppler: doppler == index)
            row.append(f"{summary.found / summary.trials:.3f}")
        rows.append(row)
    return rst_table(header, rows)


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Peak delay error of the bit-exact model against SNR.")
    parser.add_argument("--snr", type=float, nargs="+", default=list(SNR_DB))
    parser.add_argument("--runs", type=int, default=Config.runs, help="runs of four tracks per SNR")
    parser.add_argument("--seconds", type=int, default=Config.seconds, help="seconds per run, the first unused")
    parser.add_argument("--intervals", type=int, default=Config.frame.sec_intervals, help="intervals per second")
    parser.add_argument("--seed", type=int, default=Config.seed)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    if args.seconds < 2 or args.runs < 1:
        parser.error("need at least two seconds and one run")

    frame = Frame(coh_blocks=200, sec_intervals=args.intervals, pre_shift=3, post_shift=4)
    config = Config(frame=frame, seconds=args.seconds, runs=args.runs, seed=args.seed, snr_db=tuple(args.snr))
    start = time.monotonic()
    peaks = run_all(config, args.jobs)

    print(f"frame {frame.coh_blocks} x {frame.sec_intervals} blocks, shifts {frame.pre_shift} and "
          f"{frame.post_shift}, {config.runs} runs of {config.seconds - 1} seconds per SNR, seed {config.seed}")
    print()
    print(main_table(config, peaks))
    print()
    print("Lag and bin right, by delay and by Doppler")
    print()
    print(case_table(config, peaks))
    saturated = sum(peak.saturated for snr_peaks in peaks.values() for _, _, peak in snr_peaks)
    print()
    print(f"maps with saturation events {saturated}")
    print(f"run time {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
