# ============================================================================
# faults.py -- fault cases: aligned streams, flags and compared words
# ============================================================================

import itertools
import math
from dataclasses import dataclass, field

import numpy as np

from .correlator import HISTORY, Beam
from .host import BOUNDARY_OFFSET, REFLECTED_OFFSET
from .maps import (FLAG_ANY, FLAG_DN_CLOCK, FLAG_INVALID, FLAG_MARKER_MISS, FLAG_NOT_LOCKED, FLAG_PARTIAL,
                   FLAG_PPS_MISSING, FLAG_PROVISIONAL, FLAG_REACQUIRED, FLAG_REFERENCE, FLAG_SATURATED,
                   FLAG_SRAM_DROP, FLAG_UP_CLOCK, MAP_WORDS, PPS_LOCKED, TRAILER_START)
from .markers import COUNT_LIMIT, DEVIATION_LIMIT, MARKER_LOGS, read_marker_log

FRONT_ENDS = ("up", "dn")
CLOCK_FLAGS = {"up": FLAG_UP_CLOCK, "dn": FLAG_DN_CLOCK}
STREAM_NAMES = {"up": "direct", "dn": "reflected"}
PPS_FLYWHEEL = 2
PPS_OUTSIDE = 3
PPS_REFERENCE = 4

# ---------------------------------------------------------------- timing limits
DECIDE_LEAD = 8                 # decision slot before the boundary
GAP_LIMIT_NS = 200              # a stop this short is not seen by the monitor
LOSS_LIMIT_NS = 1000            # a stop this long is always seen
LOSS_SEEN_NS = 500              # loss seen and the stream unlocked
RETURN_SEEN_NS = 1000           # return seen and the front-end reset released
LOCK_SEEN_NS = 6000             # eight reference periods and 256 mon_clk cycles
EVENT_GUARD_SLOTS = 80          # least distance from an event to a second's edge
LATE_SLIP_SLOTS = (4, 20)       # a slip this far after a PPS edge falls between its marker and decision
PPS_GUARD_NS = 2000             # least distance from a return to a PPS edge
EDGE_GUARD_NS = 1.0             # least distance from a fault edge to a clock edge
STEP_MIN_SLOTS = 200            # a smaller PPS step leaves a marker fresh
LATE_STEP_MIN = 5               # the least later step, one slot outside the window
DECISION_STEP = BOUNDARY_OFFSET - DECIDE_LEAD  # a later step that puts the edge on the decision slot
WINDOW_SLOTS = 4                # PPS window around the flywheel's expected edge
RING_SLOTS = 16                 # a second marker this close is edge ringing
GLITCH_GUARD_NS = 20_000        # least distance from a glitch to a decision
GLITCH_MAX_NS = 65              # longest pulse under the corr domain's 66.7 ns deglitch

# ---------------------------------------------------------------- relock timing
# The arm step after a reference return, as the testbench's models place it
# (13.5, 14.1): PLL A takes eight good input periods and pll_lock_ns, in
# steps of LOCK_STEP_NS, and the monitor enters the arm step 257 to 258
# mon_clk cycles after LOCK rises (two synchronizer stages, 255 cycles of
# held lock and the state step). Without +ref_restart the reference comes
# back on its own grid, up to one period after the stop ends.
REFERENCE_NS = 100.0
LOCK_PERIODS = 8
LOCK_STEP_NS = 10.0
ARM_CYCLES = (257, 258)
MON_NS = 1000.0 / 62.0
# A PPS edge this close to the arm step is counted by the monitor while
# corr sets no boundary for it before the relock reset: from EDGE_BEFORE_ARM_NS
# before the arm step (its boundary, 0.86 us after the edge, comes after the
# reset asserts) to EDGE_COUNTED_NS after it. The monitor watches the level
# until about 31 mon_clk cycles after the arm step (0.5 us), 8 cycles after
# it sees the corr release. An edge from EDGE_LIVE_NS after the arm step
# rises once corr's filter runs and is the relock's acquisition, before the
# follow step or after it. Between the two, and from the return to
# EDGE_BEFORE_ARM_NS before the arm step, an edge has no defined outcome.
EDGE_BEFORE_ARM_NS = 700
EDGE_COUNTED_NS = 450
EDGE_LIVE_NS = 600
# The relock reset asserts 5 mon_clk cycles after the arm step. A boundary
# that corr sets at least one corr_clk cycle before it reaches the held
# count. The flywheel's boundary for a missing edge is placed from the edge
# before it, found by corr about EDGE_FOUND_NS after its rise, to within
# FLYWHEEL_GUARD_NS. The track closes a second that its boundary has ended
# when the reset comes before the second's last lag sum, 738 slots later.
RESET_AFTER_ARM_CYCLES = 5
CORR_CYCLE_NS = 8.4
EDGE_FOUND_NS = 80
FLYWHEEL_GUARD_NS = 25
LAST_SUM_SLOTS = 738
# A relock reset this soon after a PPS edge of the loss closes the edge's
# second (13.5, K - 1 closed): the boundary comes 0.94 us after the edge,
# and the track takes the second's last lag sum 738 slots after that.
CLOSE_AFTER_EDGE_NS = 20_000

# Flags that only the data decide, or that a wrong clock can raise at will.
DATA_FLAGS = 1 << FLAG_INVALID | 1 << FLAG_SRAM_DROP | 1 << FLAG_SATURATED
LOSS_FREE = (1 << FLAG_NOT_LOCKED | 1 << FLAG_REACQUIRED | 1 << FLAG_MARKER_MISS | 1 << FLAG_PPS_MISSING
             | 1 << FLAG_PARTIAL | DATA_FLAGS)

# ---------------------------------------------------------------- case.json entries
FAULT_KEYS = {
    "fe_stop": ("front_end", "at_ns", "length_ns"),
    "fe_runt": ("front_end", "at_ns"),
    "reference_stop": ("at_ns", "length_ns"),
    "pps_step": ("second", "step_ns"),
    "pps_move": ("second", "step_ns"),
    "pps_skip": ("second",),
    "pps_glitch": ("at_ns", "length_ns"),
    "pps_ring": ("high_ns", "low_ns"),
    "reset": ("domain", "at_ns", "length_ns"),
    "pll_relock": ("pll", "at_ns", "length_ns", "overshoot_pct", "settle_ns"),
}
# A skipped edge may give the time from the flywheel's boundary for it to the
# relock's corr reset, measured in a run of the case, where the estimate of
# _flywheel_closed is too coarse to order the two.
FAULT_OPTIONAL_KEYS = {"pps_skip": ("reset_after_ps",)}
RESET_DOMAINS = ("fe_up", "fe_dn", "corr", "ctrl", "sram", "qspi")
PLL_OUTPUTS = {"a": "120", "b": "133.33"}

# A second whose PPS edge came before a reference or lock loss is delivered
# bit for bit (13.5), with REFERENCE when the loss is seen before its
# reflected timeline ends, or closed by the relock (the row K - 1 closed,
# compared in its header as a second with the loss) when the reset falls
# before its last lag sum. The model does not time the lock's fall to the
# slot, so it accepts each of the three.
ENDED_BEFORE_LOSS = ("map", "map_reference", "loss")

# PLL relock (13.5): writes are refused from about 0.1 us after LOCK falls
# until the port sees ctrl ready after the relock reset. A write this close
# to either end has no defined outcome.
REFUSE_GUARD_NS = 20_000
# The flywheel waits P/32 slots past its expected edge (6.3). An overshoot
# that gains half of that within one second is refused, so that every
# boundary of the loss comes from a PPS edge.
FLYWHEEL_SHARE = 64
FLYWHEEL_WAIT = 32

# A PLL free-runs from about four missing reference periods after the stop
# until eight good periods after the return (the testbench's PLL model). A
# PPS edge within FAST_GUARD slots of the moved expected edge, its decision
# or the flywheel's boundary has no defined order with them.
FREE_FROM_NS = 500
FREE_UNTIL_NS = 1000
FAST_GUARD = 8

# Testbench plusargs that place a fault. A case with a faults list declares
# its faults there, so that the model knows every one of them.
FAULT_PLUSARGS = ("fe_up_stop_at_ns", "fe_up_stop_ns", "fe_dn_stop_at_ns", "fe_dn_stop_ns",
                  "fe_up_runt_at_ns", "fe_dn_runt_at_ns", "ref_stop_at_ns", "ref_stop_ns",
                  "pll_unlock_mhz", "pll_unlock_at_ns", "pll_unlock_ns", "pll_stop_mhz", "pll_stop_at_ns",
                  "pll_stop_ns", "pps_skip", "pps_step_second", "pps_step_ns", "reset_domain", "reset_at_ns",
                  "reset_ns", "reset_after_ns", "reset_window_us", "map_tags", "brief_tags", "pll_relock_mhz",
                  "pll_relock_at_ns", "pll_relock_ns", "pll_overshoot_pct", "pll_settle_ns", "pps_move_second",
                  "pps_move_ns", "pps_glitch_at_ns", "pps_glitch_ns", "pps_ring_high_ns", "pps_ring_low_ns",
                  "late_tags")


@dataclass(frozen=True)
class Fault:
    kind: str
    front_end: str = ""
    at_ns: int = 0
    length_ns: int = 0
    second: int = 0
    step_ns: int = 0
    domain: str = ""
    pll: str = ""
    overshoot_pct: int = 0
    settle_ns: int = 0
    high_ns: int = 0
    low_ns: int = 0
    reset_after_ps: int = 0


def parse_faults(entries):
    """Fault entries of case.json, checked for their keys and types."""
    if not isinstance(entries, list) or not entries:
        raise ValueError("faults: expected a non-empty list")
    faults = []
    for number, entry in enumerate(entries):
        where = f"faults[{number}]"
        if not isinstance(entry, dict) or entry.get("kind") not in FAULT_KEYS:
            raise ValueError(f"{where}: kind must be one of {sorted(FAULT_KEYS)}")
        keys = FAULT_KEYS[entry["kind"]]
        optional = FAULT_OPTIONAL_KEYS.get(entry["kind"], ())
        extra = sorted(set(entry) - set(keys) - set(optional) - {"kind"})
        missing = sorted(set(keys) - set(entry))
        if extra or missing:
            raise ValueError(f"{where}: missing keys {missing}, unknown keys {extra}")
        for key in keys + tuple(key for key in optional if key in entry):
            value = entry[key]
            if key == "front_end":
                if value not in FRONT_ENDS:
                    raise ValueError(f"{where}.front_end must be 'up' or 'dn'")
            elif key == "pll":
                if value not in PLL_OUTPUTS:
                    raise ValueError(f"{where}.pll must be 'a' or 'b'")
            elif key == "domain":
                if value not in RESET_DOMAINS:
                    raise ValueError(f"{where}.domain must be one of {', '.join(RESET_DOMAINS)}; the mon "
                                     f"domain has no reset")
            elif isinstance(value, bool) or not isinstance(value, int):
                raise ValueError(f"{where}.{key}: expected an integer")
        if entry["kind"] in ("fe_stop", "reference_stop", "reset", "pll_relock", "pps_glitch") \
                and entry["length_ns"] <= 0:
            raise ValueError(f"{where}.length_ns must be positive")
        if entry["kind"] == "pll_relock" and not (0 <= entry["overshoot_pct"] <= 25
                                                  and 0 < entry["settle_ns"] <= entry["length_ns"]):
            raise ValueError(f"{where}: overshoot_pct must lie in 0 to 25 and settle_ns in 1 to length_ns")
        if entry.get("at_ns", 0) < 0:
            raise ValueError(f"{where}.at_ns must not be negative")
        if entry.get("reset_after_ps", 1) <= 0:
            raise ValueError(f"{where}.reset_after_ps must be positive, since a boundary after the reset is "
                             f"not modelled")
        faults.append(Fault(**entry))
    return faults


def fault_plusargs(faults, case=None):
    """Testbench plusargs that place the faults, as (name, value) pairs."""
    lists = {}
    for fault in faults:
        if fault.kind == "fe_stop":
            lists.setdefault(f"fe_{fault.front_end}_stop_at_ns", []).append(fault.at_ns)
            lists.setdefault(f"fe_{fault.front_end}_stop_ns", []).append(fault.length_ns)
        elif fault.kind == "fe_runt":
            lists.setdefault(f"fe_{fault.front_end}_runt_at_ns", []).append(fault.at_ns)
        elif fault.kind == "reference_stop":
            lists.setdefault("ref_stop_at_ns", []).append(fault.at_ns)
            lists.setdefault("ref_stop_ns", []).append(fault.length_ns)
            # The flywheel's second before each short one is replaced by it
            # within microseconds, so only its headers are read.
            if case is not None:
                for number, edge in enumerate(flywheel_edges(case, fault)):
                    lists.setdefault("brief_tags", []).append(edge + number)
        elif fault.kind == "pps_step":
            lists.setdefault("pps_step_second", []).append(fault.second)
            lists.setdefault("pps_step_ns", []).append(fault.step_ns)
            # After a late move the map of the second after the step is
            # replaced within microseconds, so only its headers are read.
            if fault.step_ns > 0:
                lists.setdefault("brief_tags", []).append(fault.second + 1)
        elif fault.kind == "pps_move":
            lists.setdefault("pps_move_second", []).append(fault.second)
            lists.setdefault("pps_move_ns", []).append(fault.step_ns)
        elif fault.kind == "pps_skip":
            lists.setdefault("pps_skip", []).append(fault.second)
        elif fault.kind == "pps_glitch":
            lists.setdefault("pps_glitch_at_ns", []).append(fault.at_ns)
            lists.setdefault("pps_glitch_ns", []).append(fault.length_ns)
        elif fault.kind == "pps_ring":
            lists["pps_ring_high_ns"] = [fault.high_ns]
            lists["pps_ring_low_ns"] = [fault.low_ns]
        elif fault.kind == "pll_relock":
            lists["pll_relock_mhz"] = [PLL_OUTPUTS[fault.pll]]
            lists.setdefault("pll_relock_at_ns", []).append(fault.at_ns)
            lists.setdefault("pll_relock_ns", []).append(fault.length_ns)
            lists["pll_overshoot_pct"] = [fault.overshoot_pct]
            lists["pll_settle_ns"] = [fault.settle_ns]
        elif fault.kind == "reset":
            lists.setdefault("reset_domain", []).append(fault.domain)
            lists.setdefault("reset_at_ns", []).append(fault.at_ns)
            lists.setdefault("reset_ns", []).append(fault.length_ns)
    if case is not None:
        from .resets import map_tags
        tags = map_tags(case, faults)
        if tags:
            lists["map_tags"] = [tags]
        lists.update(late_tags(case, faults))
    return [(name, ",".join(str(value) for value in values)) for name, values in sorted(lists.items())]


def flywheel_edges(case, fault, pps_ns=None):
    """PPS edges of a reference loss that the flywheel's own boundary precedes.

    While the reference is lost the PLL outputs free-run pll_free_ppm fast.
    A PPS edge that comes more than P/32 slots after the flywheel's expected
    edge finds the flywheel boundary already set, and then sets a short
    second of its own (6.3). Edges too close to that limit are refused.
    """
    settings = case.settings
    sample_ns = case.period_ps / 1000.0 * (1.0 + settings["front_ends"]["up"]["ppm"] * 1e-6)
    if pps_ns is None:
        def pps_ns(edge):
            return edge * case.period * sample_ns
    ppm = float(settings.get("testbench", {}).get("pll_free_ppm", 10000))
    free_from, free_until = fault.at_ns + FREE_FROM_NS, fault.at_ns + fault.length_ns + FREE_UNTIL_NS
    wait = case.period // FLYWHEEL_WAIT
    edges = []
    for edge in range(1, case.seconds + 2):
        if pps_ns(edge) >= fault.at_ns + fault.length_ns:
            break
        fast = max(0.0, min(pps_ns(edge), free_until) - max(pps_ns(edge - 1), free_from))
        late = fast * ppm * 1e-6 / sample_ns
        if wait - FAST_GUARD < late < wait + BOUNDARY_OFFSET + FAST_GUARD:
            raise ValueError(f"PPS edge {edge} comes {late:.0f} slots after the flywheel's expected edge during "
                             f"the reference loss, within {FAST_GUARD} slots of the moved edge at P/32 = {wait} "
                             f"or of the flywheel's boundary {BOUNDARY_OFFSET} slots later, so their order is not "
                             f"defined")
        if late >= wait + BOUNDARY_OFFSET + FAST_GUARD:
            edges.append(edge)
    return edges


def arm_window(settings, end):
    """Earliest and latest arm step of the relock after a reference stop ending at end (ns)."""
    testbench = settings.get("testbench", {})
    reference_ns = REFERENCE_NS / (1.0 + settings["reference"]["ppm"] * 1e-6)
    mon_ns = MON_NS / (1.0 + float(testbench.get("osc_ppm", 0)) * 1e-6)
    lock_ns = float(testbench.get("pll_lock_ns", 10000))
    late_return = 0.0 if testbench.get("ref_restart", 0) else reference_ns
    earliest = end + LOCK_PERIODS * reference_ns + lock_ns + ARM_CYCLES[0] * mon_ns
    latest = end + late_return + LOCK_PERIODS * reference_ns + lock_ns + LOCK_STEP_NS + ARM_CYCLES[1] * mon_ns
    return earliest, latest


def late_tags(case, faults):
    """+late_tags of a case read in its headers: the tags of seconds that a
    relock closes, whose maps the swap rule holds until after the next PPS
    edge (9.3, 13.5)."""
    if not case.settings.get("testbench", {}).get("header_reads", 0):
        return {}
    second_ns = case.period * case.period_ps / 1000.0 * (1.0 + case.settings["front_ends"]["up"]["ppm"] * 1e-6)
    tags = []
    for fault in faults:
        if fault.kind != "reference_stop":
            continue
        earliest, _ = arm_window(case.settings, fault.at_ns + fault.length_ns)
        tags += [edge for edge in range(1, case.seconds + 1)
                 if fault.at_ns < edge * second_ns
                 and earliest - CLOSE_AFTER_EDGE_NS <= edge * second_ns <= earliest + EDGE_COUNTED_NS]
    return {"late_tags": tags} if tags else {}


# ---------------------------------------------------------------- per-second expectation
@dataclass
class SecondPlan:
    """What one second of every track must show.

    A map second is compared word for word. A header second is compared
    only in its tag, sequence, track, PPS state, flags, frame words, window,
    Doppler and trailer, and in the marker-to-marker counts listed in m2m.
    A brief second is a map second whose map is replaced too soon to be read
    whole, so its header words alone are compared, word for word.
    """

    compare: str = "map"
    flags: int = 0
    free: int = 0
    pps_state: int = PPS_LOCKED
    m2m: dict = field(default_factory=dict)
    rules: list = field(default_factory=list)

    def require(self, bit, rule):
        self.flags |= 1 << bit
        self.free &= ~(1 << bit)
        self.rules.append(rule)

    def allow(self, mask):
        self.free |= mask & ~self.flags


@dataclass(frozen=True)
class Realign:
    """Direct samples before index are invalid for every later read."""

    index: int
    choice: tuple = ()


@dataclass
class MarkerField:
    deviation: int = 0
    count: int = 0
    m2m: int | None = 0


@dataclass
class Variant:
    label: str
    plans: list
    valid_from: list
    fields: dict
    cut_from: list = field(default_factory=list)


class FaultPlan:
    """Expectations of a fault case, from the case settings and marker logs.

    windows[t] holds the window start of every interval of track t, which
    bounds the direct samples that a second reads. Losses of both front
    ends that one marker decides are planned together, each stream set
    exactly at that marker.
    """

    def __init__(self, case, faults, windows, writes):
        self.case = case
        self.faults = faults
        self.windows = windows
        self.seconds = case.seconds
        self.period = case.period
        fronts = case.settings["front_ends"]
        self.fronts = fronts
        self.sample_ns = case.period_ps / 1000.0 * (1.0 + fronts["up"]["ppm"] * 1e-6)
        self.testbench = case.settings.get("testbench", {})
        self._check_setting(writes)

        self.starts = [s * self.period + REFLECTED_OFFSET for s in range(self.seconds + 1)]
        self.step = None
        self.shifts = [0] * self.seconds
        self.moved_second = None
        # seconds whose last slots read after a realignment, by that realignment's index
        self.cut_reads = {}
        # PPS edges of a fast reference loss that the flywheel's boundary precedes,
        # and each model second's (PPS second, part) once they are inserted
        self.extras = []
        self.second_map = None
        self.plans = [SecondPlan() for _ in range(self.seconds)]
        # markers judged other than by their deviation, by PPS edge: unwritten,
        # stale, reacquire, late, provisional, forced or unknown
        self.special = {front: {} for front in FRONT_ENDS}
        self.slips = {front: [] for front in FRONT_ENDS}
        self.realigns = []
        self.choices = []
        # seconds that ended before a loss and may be delivered either way
        self.ended_before_loss = []
        self.touched = []
        self.losses = []
        self.restart = None
        # header seconds whose marker-to-marker counts are not defined
        self.open_counts = set()
        # single edges moved out of the window, skipped edges, glitches, ringing
        self.moves = {}
        self.skips = {fault.second for fault in faults if fault.kind == "pps_skip"}
        self.reset_after = {fault.second: fault.reset_after_ps / 1000.0 for fault in faults
                            if fault.kind == "pps_skip" and fault.reset_after_ps}
        self.glitches = [fault for fault in faults if fault.kind == "pps_glitch"]
        self.ring = next((fault for fault in faults if fault.kind == "pps_ring"), None)
        # PPS edges whose decision follows a corr reset, so no earlier marker is counted from
        self.count_restarts = set()
        self.late_markers = set()

        for fault in faults:
            if fault.kind == "pps_step":
                self._pps_step(fault)
            elif fault.kind == "pps_move":
                self._pps_move(fault)
        for fault in self.glitches:
            self._check_glitch(fault)
        if self.ring is not None:
            self._check_ring(self.ring)
        for fault in faults:
            if fault.kind == "fe_stop":
                self._fe_stop(fault)
            elif fault.kind == "fe_runt":
                self._runt(fault)
            elif fault.kind == "reference_stop":
                self._reference(fault)
            elif fault.kind == "pll_relock":
                self._relock(fault)
            elif fault.kind == "reset":
                # imported here, because resets imports this module
                from .resets import plan_reset
                plan_reset(self, fault)
        self._check_spans()
        if self.extras:
            self._insert_extras()

    # ------------------------------------------------------------ settings
    def _check_setting(self, writes):
        kinds = [fault.kind for fault in self.faults]
        # A skipped edge is modelled only inside a reference loss (6.3), and
        # ringing edges and glitches ride along with one, because the held
        # count must pass them through as corr does (13.5).
        alone = [kind for kind in kinds if kind != "pps_skip"]
        major = [kind for kind in alone if kind in ("pps_step", "reference_stop", "reset", "pll_relock")]
        riders = [kind for kind in alone if kind not in major]
        if major and (len(major) > 1 or riders and (major != ["reference_stop"]
                                                    or set(riders) - {"pps_ring", "pps_glitch"})):
            raise ValueError("faults: a PPS step, a reference stop, a reset or a PLL relock must be the case's "
                             "only fault, except for ringing and glitches with a reference stop")
        if "pps_skip" in kinds and major != ["reference_stop"]:
            raise ValueError("faults: a skipped PPS edge is modelled only together with one reference stop")
        late = [write for write in writes if write.second >= 0]
        # A ctrl reset realigns nothing, and the commits after it are what
        # its case checks (4.2). Writes during a relock are what its case
        # checks, and served_writes has dropped the refused ones (13.5).
        if all((fault.kind == "reset" and fault.domain == "ctrl") or fault.kind == "pll_relock"
               for fault in self.faults):
            late = []
        if late:
            raise ValueError(f"faults: host write {late[0].address:06x} in second {late[0].second}; a fault case "
                             f"must realign without the host, so every write belongs to second -1")
        for key in FAULT_PLUSARGS:
            if key in self.testbench:
                raise ValueError(f"testbench.{key} places a fault that the faults list does not declare")

    def _steady_steering(self):
        for track, windows in enumerate(self.windows):
            if np.any(windows != windows[0]):
                raise ValueError(f"track {track}: the window changes, and the intervals that a restarted second "
                                 f"steps are not modelled; use a steady steering model")

    # ------------------------------------------------------------ time and slots
    def pps_ns(self, edge):
        time = edge * self.period * self.sample_ns
        if self.step and edge >= self.step[0]:
            time += self.step[1] * self.sample_ns
        return time + self.moves.get(edge, 0) * self.sample_ns

    def slot(self, time_ns):
        """Direct slot (aligned index) at a time after the acquisition PPS edge."""
        return time_ns / self.sample_ns - BOUNDARY_OFFSET

    def second_of(self, first, last, what):
        """Second whose timeline holds slots first to last, or an error."""
        low = int(np.searchsorted(self.starts, first, side="right")) - 1
        high = int(np.searchsorted(self.starts, last, side="right")) - 1
        nearest = min(abs(edge - value) for edge in self.starts for value in (first, last))
        if low != high or nearest < EVENT_GUARD_SLOTS:
            raise ValueError(f"{what} (slots {first:.0f} to {last:.0f}) lies within {EVENT_GUARD_SLOTS} slots "
                             f"of a second's edge, so the second it is reported in is not defined")
        if not 0 <= low < self.seconds:
            raise ValueError(f"{what} falls outside the compared seconds")
        return low

    def seconds_between(self, first, last, what):
        start = self.second_of(first, first, f"start of {what}")
        end = self.second_of(last, last, f"end of {what}")
        return range(start, end + 1)

    def next_edge(self, time_ns):
        edge = math.floor(time_ns / (self.period * self.sample_ns)) + 1
        while self.pps_ns(edge - 1) > time_ns:
            edge -= 1
        while self.pps_ns(edge) <= time_ns or edge in self.skips:
            edge += 1
        return edge

    def launch_offset(self, front):
        """ns from the launch of file sample 0 to the acquisition PPS edge."""
        up = self.fronts["up"]
        period_ps = self.case.period_ps
        offset_ps = (up["phase_ps"] + self.case.settings["pps"]["offset_ps"] - self.fronts[front]["phase_ps"])
        return (offset_ps % period_ps) / 1000.0

    def launch_ns(self, front, sample):
        return sample * self.sample_ns - self.launch_offset(front)

    def _edge_margin(self, front):
        if self.fronts[front]["ppm"] != self.fronts["up"]["ppm"]:
            raise ValueError(f"fe_{front}: a gap or runt needs both front ends at one ppm, or its clock edges "
                             f"drift against the PPS")
        return self.fronts[front]["wander_ps"] / 1000.0 + EDGE_GUARD_NS

    def edges_in(self, front, start_ns, end_ns):
        """First file sample launched in [start, end) and the number launched."""
        margin = self._edge_margin(front)
        offset = self.launch_offset(front)
        first = math.ceil((start_ns + offset) / self.sample_ns)
        last = math.ceil((end_ns + offset) / self.sample_ns)
        for sample in (first - 1, first, last - 1, last):
            edge = self.launch_ns(front, sample)
            if min(abs(edge - start_ns), abs(edge - end_ns)) < margin:
                raise ValueError(f"fe_{front} edge at {edge:.3f} ns lies within {margin:.1f} ns of the stop "
                                 f"window {start_ns} to {end_ns} ns")
        return first, last - first

    def within_a_second(self, back_ns, edge, what):
        """The requirement: realigned within a second of the return, so the
        marker that realigns must come no later than that."""
        if self.pps_ns(edge) - back_ns > self.period * self.sample_ns:
            raise ValueError(f"{what}: marker {edge} comes more than a second after the return, so the case "
                             f"cannot show realignment within a second")

    def read_range(self, second):
        """Lowest and highest direct index that a second's lag line reads."""
        first = self.starts[second] - REFLECTED_OFFSET
        last = self.starts[second + 1] - REFLECTED_OFFSET
        widest = max(int(w.max()) for w in self.windows)
        narrowest = min(int(w.min()) for w in self.windows)
        return first - widest - HISTORY, last - narrowest

    # ------------------------------------------------------------ faults
    def _header(self, seconds, rule):
        for second in seconds:
            self.plans[second].compare = "header"
            self.plans[second].rules.append(rule)
        self.touched.append(set(seconds))

    def _fe_stop(self, fault):
        front, start, end = fault.front_end, fault.at_ns, fault.at_ns + fault.length_ns
        if fault.length_ns <= GAP_LIMIT_NS:
            self._gap(front, start, end)
        elif fault.length_ns >= LOSS_LIMIT_NS:
            self._loss(front, start, end)
        else:
            raise ValueError(f"fe_{front} stop of {fault.length_ns} ns: the monitor may or may not see it, so "
                             f"its outcome is not defined; use at most {GAP_LIMIT_NS} or at least "
                             f"{LOSS_LIMIT_NS} ns")

    def _gap(self, front, start, end):
        # Specification 14.2, short gap: not seen by the monitor, the stream
        # runs off by the lost samples until the next marker, whose fill and
        # deviation both re-acquire the stream (6.2, 6.5).
        sample, lost = self.edges_in(front, start, end)
        if lost > REFLECTED_OFFSET - EVENT_GUARD_SLOTS:
            raise ValueError(f"fe_{front} gap of {lost} samples is too long for a gap")
        self._slip(front, sample, -lost, end, f"fe_{front} gap of {lost} samples")

    def _slip(self, front, sample, delta, time_ns, what):
        # Specification 6.5, changed fill: the next marker re-maps the stream
        # exactly and flags the second it ends. An early marker is held at the
        # FIFO head, and a direct re-map makes the older history invalid.
        edge = self.next_edge(time_ns)
        decided = edge - 1
        after = time_ns - self.pps_ns(decided)
        if decided >= 1 and LATE_SLIP_SLOTS[0] <= after / self.sample_ns <= LATE_SLIP_SLOTS[1]:
            self._late_slip(front, sample, delta, time_ns, what, decided)
            return
        for near in (edge - 1, edge):
            if abs(time_ns - self.pps_ns(near)) < EVENT_GUARD_SLOTS * self.sample_ns:
                raise ValueError(f"{what} lies within {EVENT_GUARD_SLOTS} slots of PPS edge {near}, so the "
                                 f"marker that judges it is not defined")
        if front == "up":
            low = sample + min(int(w.min()) for w in self.windows) + REFLECTED_OFFSET
            high = sample + max(int(w.max()) for w in self.windows) + REFLECTED_OFFSET + 1
        else:
            low, high = sample + REFLECTED_OFFSET, sample + REFLECTED_OFFSET + 1
        first = self.second_of(low, high, f"first sample after the {what}")
        if first != decided:
            raise ValueError(f"{what} in second {first} is judged at marker {edge}, which ends second "
                             f"{decided}; the seconds between would run off unflagged")
        self.within_a_second(time_ns, edge, what)
        self.slips[front].append((sample + abs(delta), delta))
        self.special[front][edge] = "reacquire"
        self._header([decided], f"{what}: stream {delta:+d} slots off until marker {edge}")
        self._remap_flags(self.plans[decided], front, delta,
                          "REACQUIRED: the fill changed at the marker (6.5, 14.2)")
        if front == "up":
            self.realigns.append(Realign(edge * self.period))

    @staticmethod
    def _remap_flags(plan, front, delta, reason):
        """Flags of the second that a slip's re-map at its marker ends."""
        plan.require(FLAG_REACQUIRED, reason)
        if delta < 0:
            plan.require(FLAG_NOT_LOCKED, "NOT_LOCKED: the early marker is held at the FIFO head (6.2)")
            plan.require(FLAG_INVALID, "INVALID: held slots and direct reads older than the realignment "
                                       "(5.1, 6.2)")
        elif front == "up":
            plan.require(FLAG_INVALID, "INVALID: direct reads older than the realignment (5.1)")

    def _late_slip(self, front, sample, delta, time_ns, what, marker):
        # Specification 6.5 and 6.6, a slip between a marker's write and its
        # decision: the changed fill re-maps the stream at that marker, which
        # does not hold the slip, and the mapping keeps the marker's fill, so
        # the next marker re-maps the stream exactly. Both seconds are flagged.
        edge = marker + 1
        if edge > self.seconds:
            raise ValueError(f"{what} after marker {marker} leaves no compared second for marker {edge}")
        self.within_a_second(time_ns, edge, what)
        self.slips[front].append((sample + abs(delta), delta))
        self.special[front][marker] = "late"
        self.special[front][edge] = "reacquire"
        # slips of both streams after one marker form one span
        rule = f"{what} after marker {marker}: re-mapped there without the slip and exactly at marker {edge}"
        if marker in self.late_markers:
            for second in (marker - 1, marker):
                self.plans[second].rules.append(rule)
        else:
            self._header([marker - 1, marker], rule)
            self.late_markers.add(marker)
        first = self.plans[marker - 1]
        first.require(FLAG_REACQUIRED, f"REACQUIRED: the fill changed before the decision of marker {marker} "
                                       f"(6.5, 6.6)")
        self._remap_flags(self.plans[marker], front, delta,
                          f"REACQUIRED: the fill differs from that of marker {marker} (6.6)")
        if front == "up":
            first.require(FLAG_INVALID, "INVALID: direct reads older than the realignment (5.1)")
            self.realigns.append(Realign(marker * self.period))
            self.realigns.append(Realign(edge * self.period))

    def _loss(self, front, start, end, cause=None):
        # Specification 14.2, clock lost: the front end's domain is held in
        # reset, the stream unlocks, and on return it is aligned
        # provisionally and set exactly by the next marker (6.2). A reset of
        # the domain alone has the same outcome (13.2).
        index = len(self.touched)
        seen = self.slot(start)
        self.second_of(seen, self.slot(start + LOSS_SEEN_NS), f"fe_{front} loss as the monitor sees it")
        back = self.slot(end + RETURN_SEEN_NS)
        for edge in range(1, self.seconds + 2):
            pps = self.pps_ns(edge)
            if start - PPS_GUARD_NS < pps < start + PPS_GUARD_NS or end - PPS_GUARD_NS < pps < end + PPS_GUARD_NS:
                raise ValueError(f"PPS edge {edge} lies within {PPS_GUARD_NS} ns of the fe_{front} stop or return")
            if start < pps < end:
                self.special[front][edge] = "unwritten"
        edge = self.next_edge(end + PPS_GUARD_NS)
        self.within_a_second(end, edge, f"fe_{front} return")
        self.special[front][edge] = "provisional"
        decided = edge - 1
        self.choices.append((front, edge))

        first_new = self.launch_sample(front, end)
        last_new = self.launch_sample(front, end + RETURN_SEEN_NS) + 2
        if front == "up":
            target_first, target_last = first_new, last_new
            low_read, _ = self.read_range(decided + 1) if decided + 1 < self.seconds else (math.inf, 0)
            if low_read <= last_new + EVENT_GUARD_SLOTS:
                raise ValueError(f"second {decided + 1} reads direct samples back to {low_read}, too close to "
                                 f"the provisional alignment near {last_new}; use smaller windows")
            narrowest = min(int(w.min()) for w in self.windows)
            widest = max(int(w.max()) for w in self.windows)
            invalid = (seen + narrowest + REFLECTED_OFFSET, last_new + widest + REFLECTED_OFFSET)
            self.realigns.append(Realign(last_new + 2, ((front, edge), "confirm")))
            self.realigns.append(Realign(edge * self.period, ((front, edge), "reacquire")))
        else:
            target_first, target_last = first_new + REFLECTED_OFFSET, last_new + REFLECTED_OFFSET
            invalid = (seen, last_new + REFLECTED_OFFSET)

        clock = self.seconds_between(seen, back, f"fe_{front} loss")
        unlocked = self.seconds_between(seen, target_last, f"fe_{front} unlocked span")
        if self.second_of(target_first, target_last, f"fe_{front} provisional target") != unlocked[-1]:
            raise ValueError(f"fe_{front} provisional target straddles a second's edge")
        invalid_seconds = self.seconds_between(*invalid, f"fe_{front} invalid samples")
        provisional = self.seconds_between(self.slot(end), edge * self.period - DECIDE_LEAD,
                                           f"fe_{front} provisional span")
        if provisional[-1] != decided:
            raise ValueError(f"fe_{front} provisional span does not end at marker {edge}")
        spanned = range(min(clock[0], invalid_seconds[0]), decided + 1)
        self._header(spanned, f"fe_{front} lost from {start} to {end} ns, set exactly at marker {edge}")
        name = "UP_CLOCK" if front == "up" else "DN_CLOCK"
        for second in clock:
            self.plans[second].require(CLOCK_FLAGS[front], f"{name}: {cause} in the second (13.2)" if cause
                                       else f"{name}: fe_{front}_clk lost in the second (14.2)")
        for second in unlocked:
            self.plans[second].require(FLAG_NOT_LOCKED, "NOT_LOCKED: a slot without a sample to deliver (14.2)")
        for second in invalid_seconds:
            self.plans[second].require(FLAG_INVALID, "INVALID: samples lost with the clock (14.2, 3.4)")
        for second in provisional:
            self.plans[second].require(FLAG_PROVISIONAL, "PROVISIONAL: from the return to the next marker (14.2)")
        self.losses.append((front, edge, index))

    def launch_sample(self, front, time_ns):
        return math.ceil((time_ns + self.launch_offset(front)) / self.sample_ns)

    def _runt(self, fault):
        # Specification 14.2, runt edge: the sample on the bus is captured
        # twice, so the stream runs one sample late until the next marker,
        # whose changed fill re-acquires it (6.5).
        front = fault.front_end
        margin = self._edge_margin(front)
        width = float(self.testbench.get(f"fe_{front}_runt_ps", 2000)) / 1000.0
        position = fault.at_ns + self.launch_offset(front)
        sample = math.floor(position / self.sample_ns)
        phase = position - sample * self.sample_ns
        if not self.sample_ns / 2 + 1.0 + margin <= phase <= self.sample_ns - 1.0 - width - margin:
            raise ValueError(f"fe_{front} runt at {fault.at_ns} ns lies {phase:.2f} ns after a rising edge, "
                             f"outside the low phase where the front-end model places a runt")
        self._slip(front, sample, 1, fault.at_ns, f"fe_{front} runt")

    def _reference(self, fault):
        # Specification 14.2 and 6.3, reference lost: every PPS edge sets a
        # boundary, one map comes per PPS second, and the first PPS after
        # lock returns re-acquires every stream. The relock resets corr, so
        # the second that this edge ends is not locked (13.5).
        start, end = fault.at_ns, fault.at_ns + fault.length_ns
        lock_ns = float(self.testbench.get("pll_lock_ns", 10000))
        self.extras = flywheel_edges(self.case, fault, self.pps_ns)
        if self.extras and self.skips:
            raise ValueError("faults: a skipped PPS edge in a loss whose clock runs more than P/32 fast is not "
                             "modelled")
        decided = self._lock_loss(start, end, end + lock_ns + LOCK_SEEN_NS, "reference", self.arm_window(end))
        self.plans[decided].require(FLAG_NOT_LOCKED, "NOT_LOCKED: the second restarts at the relock reset's "
                                                     "release (13.5)")
        self.count_restarts.add(decided + 1)

    def arm_window(self, end):
        return arm_window(self.case.settings, end)

    def _relock(self, fault):
        # Specification 13.5 and 14.2, PLL relock: the seconds follow the
        # reference-loss rule with the lock's return as the reference's
        # return. For PLL A the second in which lock returns is rebuilt
        # from the relock reset's release and is NOT_LOCKED. PLL B's lock
        # alone starts no relock reset, so only 14.2 applies to it.
        start, end = fault.at_ns, fault.at_ns + fault.length_ns
        if fault.pll == "a":
            self._check_overshoot(fault)
        decided = self._lock_loss(start, end, end + LOCK_SEEN_NS, f"PLL {fault.pll.upper()}")
        if fault.pll == "a":
            self.plans[decided].require(FLAG_NOT_LOCKED, "NOT_LOCKED: the second restarts at the relock "
                                                         "reset's release (13.5)")
            self.open_counts.add(decided)
            self.count_restarts.add(decided + 1)

    def _check_overshoot(self, fault):
        """corr_clk runs fast over the settling; no second may gain so many
        slots that the flywheel could set a boundary before the PPS edge."""
        excess = fault.overshoot_pct / 100.0
        settle = float(fault.settle_ns)
        start = float(fault.at_ns)

        def gained(low, high):
            low, high = max(low, start), min(high, start + settle)
            if high <= low:
                return 0.0
            def area(t):
                x = t - start
                return excess * (x - x * x / (2.0 * settle))
            return (area(high) - area(low)) / self.sample_ns

        limit = self.period / FLYWHEEL_SHARE
        for edge in range(self.seconds + 1):
            slots = gained(self.pps_ns(edge), self.pps_ns(edge + 1))
            if slots > limit:
                raise ValueError(f"the PLL A overshoot gains {slots:.0f} slots between PPS edges {edge} and "
                                 f"{edge + 1}, over P/{FLYWHEEL_SHARE} = {limit:.0f}, so the flywheel may set a "
                                 f"boundary")

    def _lock_loss(self, start, end, back, what, arm=None):
        """Seconds of a loss from start to end, seen back at back; returns the
        second that the re-acquiring PPS edge ends. arm bounds the relock's
        arm step, for the rule of an edge at the arm step."""
        self._steady_steering()
        near = self._edge_at_arm(arm) if arm else None
        # With the arm step known, an edge from EDGE_LIVE_NS after it is the
        # acquisition wherever it falls against the follow step.
        live = arm[1] + EDGE_LIVE_NS if arm else back + PPS_GUARD_NS
        for candidate in range(1, self.seconds + 2):
            if candidate != near and candidate not in self.skips and \
                    end - PPS_GUARD_NS < self.pps_ns(candidate) < live:
                raise ValueError(f"PPS edge {candidate} lies between the {what} return and the lock seen")
        early = False
        if near is None:
            edge = self.next_edge(live)
            # A missing edge after the return puts the next one more than a
            # second away, and the loss runs on to it.
            missing = any(end < self.pps_ns(skipped) < self.pps_ns(edge) for skipped in self.skips)
            early = missing or self.pps_ns(edge) < back + PPS_GUARD_NS
            if not missing:
                self.within_a_second(end, edge, f"{what} return")
        else:
            # The edge at the arm step cannot re-acquire, so the next one does,
            # up to a second and the relock time (about 15 us) after the
            # return, which is more than the requirement allows.
            edge = near + 1
            if edge > self.seconds:
                raise ValueError(f"PPS edge {near} at the {what} relock's arm step leaves no compared second for "
                                 f"the relock")
        decided = edge - 1
        if near is None and not early:
            lost = self.seconds_between(self.slot(start), self.slot(back), f"{what} loss")
        else:
            lost = range(self.second_of(self.slot(start), self.slot(start), f"{what} loss"), decided + 1)
        if lost[-1] != decided:
            raise ValueError(f"the {what} returns in second {lost[-1]}, but marker {edge} ends second "
                             f"{decided}; the second between has no defined PPS state")
        self._header(lost, f"{what} lost from {start} to {end} ns, streams re-acquired at PPS {edge}")
        self.ended_before_loss += [second for second in lost if self.pps_ns(second + 1) < start]
        for second in lost:
            plan = self.plans[second]
            plan.require(FLAG_REFERENCE, "REFERENCE: reference or PLL lock lost in the second (14.2)")
            plan.pps_state = PPS_REFERENCE
            plan.rules.append("PPS state 4 in every second with the loss (14.2)")
            plan.allow(LOSS_FREE)
        plan = self.plans[decided]
        plan.require(FLAG_REACQUIRED, "REACQUIRED: the first PPS after lock returns re-acquires (14.2)")
        plan.require(FLAG_INVALID, "INVALID: direct reads older than the realignment (5.1)")
        if near is not None:
            # 13.5: the held count holds the edge, so the relock's second
            # takes the next tag, and the second that the edge ended, which
            # no boundary closed, is closed after the release.
            closed = self.plans[near - 1]
            closed.require(FLAG_PARTIAL, f"PARTIAL: PPS edge {near} at the arm step, its second closed by the "
                                         f"relock (13.5, K - 1 closed)")
            self.open_counts.add(near - 1)
        for front in FRONT_ENDS:
            for candidate in range(1, edge):
                if start < self.pps_ns(candidate) + (BOUNDARY_OFFSET - DECIDE_LEAD) * self.sample_ns < back \
                        or candidate == near:
                    self.special[front][candidate] = "unknown"
            self.special[front][edge] = "forced"
        # A skipped edge inside the loss: the flywheel sets that boundary
        # P + P/32 slots after the previous one, and the seconds go on
        # counting through it (6.3).
        for skipped in sorted(self.skips):
            if not lost[0] <= skipped - 1 < decided:
                raise ValueError(f"pps_skip of edge {skipped} lies outside the {what} loss, or ends its "
                                 f"last second")
            if arm and self._flywheel_closed(skipped, start, end, arm):
                self.plans[skipped - 1].require(FLAG_PARTIAL, f"PARTIAL: the flywheel's boundary for missing "
                                                              f"edge {skipped} before the relock reset, its second "
                                                              f"closed by the relock (13.5, K - 1 closed)")
            else:
                self.plans[skipped - 1].require(FLAG_PPS_MISSING, "PPS_MISSING: the flywheel sets the boundary of "
                                                                  "a missing edge (6.3)")
            self.open_counts.update((skipped - 1, skipped))
            for front in FRONT_ENDS:
                self.special[front][skipped] = "unwritten"
        self.realigns.append(Realign(edge * self.period))
        return decided

    def _flywheel_closed(self, skipped, start, end, arm):
        """Whether the relock closes the second that the flywheel's boundary
        for a missing edge ends (13.5); refuses a boundary that has no
        defined order with the relock reset, or that comes after it, unless
        the case gives the order measured in a run (reset_after_ps)."""
        ppm = float(self.testbench.get("pll_free_ppm", 10000)) * 1e-6
        free_from, free_until = start + FREE_FROM_NS, end + FREE_UNTIL_NS
        origin = self.pps_ns(skipped - 1) + EDGE_FOUND_NS
        length = (BOUNDARY_OFFSET + self.period + self.period // FLYWHEEL_WAIT) * self.sample_ns
        boundary = origin + length
        for _ in range(4):
            boundary = origin + length - ppm * max(0.0, min(boundary, free_until) - max(origin, free_from))
        mon_ns = MON_NS / (1.0 + float(self.testbench.get("osc_ppm", 0)) * 1e-6)
        earliest, latest = (step + RESET_AFTER_ARM_CYCLES * mon_ns for step in arm)
        if skipped in self.reset_after:
            # Measured in a run: corr sets the boundary before its reset, so
            # it reaches the held count in any corr_clk cycle.
            boundary = earliest - self.reset_after[skipped]
        elif boundary + FLYWHEEL_GUARD_NS > earliest - CORR_CYCLE_NS:
            if boundary - FLYWHEEL_GUARD_NS > latest:
                raise ValueError(f"the flywheel's boundary for missing PPS edge {skipped} comes after the relock "
                                 f"reset, which is not modelled")
            raise ValueError(f"the flywheel's boundary for missing PPS edge {skipped} ({boundary:.0f} ns) lies "
                             f"within {FLYWHEEL_GUARD_NS} ns of the relock reset ({earliest:.0f} to {latest:.0f} "
                             f"ns), so whether it is counted is not defined")
        last_sum = boundary + LAST_SUM_SLOTS * self.sample_ns
        if abs(latest - last_sum) < PPS_GUARD_NS:
            raise ValueError(f"the relock reset comes within {PPS_GUARD_NS} ns of the last lag sum of the second "
                             f"that missing PPS edge {skipped} ends")
        return latest < last_sum

    def _edge_at_arm(self, arm):
        """PPS edge that comes at the relock's arm step (13.5), or None.

        The monitor counts such an edge, while corr sets its boundary
        neither before the relock reset nor after it. An edge just outside
        that span is left to the guard of _lock_loss.
        """
        earliest, latest = arm
        for edge in range(1, self.seconds + 2):
            if latest - EDGE_BEFORE_ARM_NS <= self.pps_ns(edge) <= earliest + EDGE_COUNTED_NS:
                if edge in self.skips:
                    continue
                return edge
        return None

    def _pps_step(self, fault):
        # Specification 14.2 and 6.3, PPS step: the first stepped edge is
        # outside the window and recorded, the second one P slots later moves
        # the flywheel, restarts the timeline and re-acquires every stream.
        self._steady_steering()
        edge = fault.second
        step = fault.step_ns / self.sample_ns
        if abs(step - round(step)) > 1e-3:
            raise ValueError(f"pps_step of {fault.step_ns} ns is not a whole number of sample periods")
        step = round(step)
        late = step > 0
        least = LATE_STEP_MIN if late else STEP_MIN_SLOTS
        if not least <= abs(step) <= self.period // 4:
            raise ValueError(f"pps_step of {step} slots: only an earlier step of {STEP_MIN_SLOTS} slots or a later "
                             f"one of {LATE_STEP_MIN} slots, up to a quarter second, is modelled")
        if not 1 <= edge <= self.seconds - (3 if late else 2):
            raise ValueError(f"pps_step at edge {edge} leaves no compared second after the move")
        self.step = (edge, step)

        # An early edge moves the flywheel within the second that its
        # boundary ends. A late one never cancels the flywheel's boundary,
        # so the flywheel ends the second after the step too and the move
        # cuts the one after that, step slots long (2.1).
        moved_second = edge + 1 if late else edge
        shift = step - self.period if late else step
        self.moved_second = moved_second
        for second in range(moved_second + 1, self.seconds + 1):
            self.starts[second] += shift
            if second < self.seconds:
                self.shifts[second] = shift

        before = self.plans[edge - 1]
        before.require(FLAG_PPS_MISSING, "PPS_MISSING: the flywheel sets the boundary after the step (14.2)")
        if late:
            # Both stepped edges lie alike against the flywheel's decision
            # and boundary, so the step alone places them. An edge on the
            # decision slot counts as before the decision (6.3), and one on
            # the slot before the boundary is recorded for the second that
            # the boundary starts, like every later one.
            early = step <= DECISION_STEP
            past = step >= BOUNDARY_OFFSET - 1
            if early:
                before.pps_state = PPS_OUTSIDE
                before.rules.append("PPS state 3: the stepped edge comes outside the window before the decision "
                                    "(6.3)")
            else:
                before.pps_state = PPS_FLYWHEEL
                before.rules.append("PPS state 2: no edge before the decision (14.2, PPS missing)")
            after = self.plans[edge]
            after.compare = "brief"
            after.rules.append("header read only: the map of the move replaces it within microseconds")
            if early:
                after.require(FLAG_PPS_MISSING, "PPS_MISSING: the move's edge comes before the decision and "
                                                "leaves the flywheel's boundary, which ends this second with no "
                                                "decision of its own (3.4)")
            else:
                after.require(FLAG_PPS_MISSING, "PPS_MISSING: the flywheel sets the boundary after the late edge "
                                                "(14.2)")
            if early or past:
                after.pps_state = PPS_OUTSIDE
                after.rules.append("PPS state 3: an edge outside the window before this second's decision (6.3)")
            else:
                after.pps_state = PPS_FLYWHEEL
                after.rules.append("PPS state 2: both stepped edges come after their decisions, and the move "
                                   "reports in its own second (6.3, 14.2)")
            self.open_counts.add(moved_second)
            # The move's boundary comes before this second's reflected
            # timeline ends, so its last slots read direct samples older than
            # the realignment (5.1).
            cut = REFLECTED_OFFSET - step
            if cut > 0:
                after.require(FLAG_INVALID, f"INVALID: its last {cut} slots read direct samples older than the "
                                            f"move's realignment (5.1)")
                self.cut_reads[edge] = (edge + 1) * self.period + step
        else:
            before.pps_state = PPS_OUTSIDE
            before.rules.append("PPS state 3 in the second after the step (14.2)")
        moved = self.plans[moved_second]
        direction = f"{step} slots late" if late else f"{-step} slots early"
        self._header([moved_second], f"PPS {direction} from edge {edge}, flywheel moved at edge {edge + 1}")
        moved.require(FLAG_REACQUIRED, "REACQUIRED: the move re-acquires all streams (14.2)")
        moved.require(FLAG_PARTIAL, "PARTIAL: the move restarts the timeline (6.3, 14.2)")
        moved.require(FLAG_INVALID, "INVALID: direct reads older than the realignment (5.1)")
        moved.pps_state = PPS_OUTSIDE
        moved.rules.append("PPS state 3 in the second of the move (14.2)")
        for front in FRONT_ENDS:
            self.special[front][edge] = "stale"
            self.special[front][edge + 1] = "forced"
        self.realigns.append(Realign((edge + 1) * self.period + step))

    def _pps_move(self, fault):
        # Specification 6.3 and 14.2, PPS early or late by more than the
        # window, once: the flywheel sets the boundary and the mapping is
        # kept.
        edge = fault.second
        slots = fault.step_ns / self.sample_ns
        if abs(slots - round(slots)) > 1e-3:
            raise ValueError(f"pps_move of {fault.step_ns} ns is not a whole number of sample periods")
        slots = round(slots)
        if not WINDOW_SLOTS < abs(slots) < STEP_MIN_SLOTS:
            raise ValueError(f"pps_move of {slots} slots: only a move outside the window of {WINDOW_SLOTS} slots and "
                             f"under {STEP_MIN_SLOTS} slots is modelled")
        if not 1 <= edge <= self.seconds - 1 or edge - 1 in self.moves or edge + 1 in self.moves:
            raise ValueError(f"pps_move at edge {edge} needs a compared second after it and unmoved edges on both "
                             f"sides")
        self.moves[edge] = slots
        plan = self.plans[edge - 1]
        plan.require(FLAG_PPS_MISSING, "PPS_MISSING: the flywheel sets the boundary of an edge outside the window "
                                       "(14.2)")
        # A late edge after the decision slot is seen by no decision of its
        # second, as the first edge of a later step is. From the slot before
        # the boundary on it is recorded for the next second, whose own edge
        # in the window decides ahead of it.
        if slots <= DECISION_STEP:
            plan.pps_state = PPS_OUTSIDE
            plan.rules.append("PPS state 3: the edge comes outside the window before the decision (6.3)")
        else:
            plan.pps_state = PPS_FLYWHEEL
            plan.rules.append("PPS state 2: no edge before the decision (6.3, 14.2)")
        if slots >= BOUNDARY_OFFSET - 1:
            after = self.plans[edge]
            after.pps_state = PPS_LOCKED
            after.rules.append("PPS state 1: the late edge is recorded for this second, and its own edge in the "
                               "window decides ahead of it (6.3)")
        for front in FRONT_ENDS:
            self.special[front][edge] = "ignored"

    def _check_glitch(self, fault):
        # Specification 6.3 and 14.2: a glitch shorter than the deglitch is
        # no PPS edge for the timing unit, and its marker takes part in no
        # decision when it lies far from every decision.
        for edge in range(self.seconds + 2):
            decision = self.pps_ns(edge) + (BOUNDARY_OFFSET - DECIDE_LEAD) * self.sample_ns
            if abs(fault.at_ns - decision) < GLITCH_GUARD_NS:
                raise ValueError(f"pps_glitch at {fault.at_ns} ns lies within {GLITCH_GUARD_NS} ns of decision "
                                 f"{edge}")
        if fault.length_ns > GLITCH_MAX_NS:
            raise ValueError(f"pps_glitch of {fault.length_ns} ns: only pulses up to {GLITCH_MAX_NS} ns stay under "
                             f"the deglitch")

    def _check_ring(self, fault):
        ringing_ns = fault.high_ns + fault.low_ns
        if not 0 < ringing_ns < (RING_SLOTS - 2) * self.sample_ns or fault.low_ns > GLITCH_MAX_NS:
            raise ValueError(f"pps_ring of {fault.high_ns} ns high and {fault.low_ns} ns low: the second edge must "
                             f"come within {RING_SLOTS} slots and the low pulse be shorter than the deglitch")

    def ending_edge(self, second):
        """PPS edge whose marker ends a second, or None for a second that the
        flywheel ends between a late stepped edge and the move, or before the
        short second of a fast reference loss."""
        if self.second_map is not None:
            pps_second, part = self.second_map[second]
            return None if part == "long" else pps_second + 1
        if self.step and self.step[1] > 0 and second >= self.step[0]:
            return None if second == self.step[0] else second
        return second + 1

    def edge_before(self, second):
        """PPS edge whose marker last ended a second before this one."""
        if self.second_map is not None:
            return self.second_map[second][0]
        if self.step and self.step[1] > 0 and second > self.step[0]:
            return second - 1
        return second

    def shift_of(self, second):
        """Index shift of a map second's streams after a PPS step or a fast loss."""
        return self.shifts[second]

    def _insert_extras(self):
        # Specification 2.1 and 6.3: every boundary adds a tag. The plans
        # so far count one second per PPS edge, and each PPS edge that the
        # flywheel's boundary precedes is split here into the second that
        # the flywheel ends and the short second that the edge ends.
        order = []
        for pps_second in range(self.seconds + 1):
            if pps_second + 1 in self.extras:
                order += [(pps_second, "long"), (pps_second, "short")]
            else:
                order.append((pps_second, "whole"))
        order = order[:self.seconds + 1]
        plans, starts, shifts, open_counts = [], [], [], set()
        for second, (pps_second, part) in enumerate(order):
            inserted = sum(1 for edge in self.extras if edge <= pps_second)
            if part == "short":
                starts.append(self.starts[pps_second + 1] - 1)
            else:
                starts.append(self.starts[pps_second])
            if second == self.seconds:
                break
            shifts.append(-inserted * self.period if part == "whole" else 0)
            source = self.plans[pps_second]
            plan = SecondPlan(source.compare, source.flags, source.free, source.pps_state, dict(source.m2m),
                              list(source.rules))
            if part == "long":
                plan.rules.append(f"ended by the flywheel P/32 slots after its expected edge, before PPS edge "
                                  f"{pps_second + 1} (6.3)")
                plan.require(FLAG_PPS_MISSING, "PPS_MISSING: no PPS edge before the moved expected edge, so the "
                                               "flywheel sets the boundary (6.3, 14.2)")
                plan.require(FLAG_PARTIAL, "PARTIAL: the second runs on past its last interval and is cut by the "
                                           "flywheel's restart (6.3)")
                open_counts.add(second)
            elif part == "short":
                plan.rules.append(f"set by PPS edge {pps_second + 1} after the flywheel's boundary, a tag of its "
                                  f"own (2.1, 6.3)")
                plan.require(FLAG_PARTIAL, "PARTIAL: the PPS edge cuts the second short (6.3)")
            if pps_second in self.open_counts:
                open_counts.add(second)
            plans.append(plan)
        self.second_map = order[:self.seconds]
        self.plans = plans
        self.starts = starts
        self.shifts = shifts
        self.open_counts = open_counts
        first_extra = self.second_map.index((self.extras[0] - 1, "long"))
        self.ended_before_loss = [second for second in self.ended_before_loss if second < first_extra]
        last = max(second for second, (pps_second, _) in enumerate(self.second_map)
                   if any(pps_second in seconds for seconds in self.touched))
        if not any(plan.compare == "map" for plan in self.plans[last + 1:]):
            raise ValueError("faults: no second after the reference loss is compared once the flywheel's seconds "
                             "are counted; add seconds")

    def _check_spans(self):
        # both front ends lost and set by one marker form one span
        by_edge = {}
        for front, edge, index in self.losses:
            by_edge.setdefault(edge, []).append((front, index))
        merged = set()
        for entries in by_edge.values():
            if sorted(front for front, _ in entries) == ["dn", "up"]:
                first, second = sorted(index for _, index in entries)
                self.touched[first] = self.touched[first] | self.touched[second]
                merged.add(second)
        self.touched = [seconds for index, seconds in enumerate(self.touched) if index not in merged]

        for first, second in itertools.combinations(self.touched, 2):
            near = {s + d for s in first for d in (-1, 0, 1)}
            if near & second:
                raise ValueError("faults: two faults affect the same or neighbouring seconds, and their "
                                 "interaction is not modelled")
        if self.touched:
            last = max(max(seconds) for seconds in self.touched)
            if not any(plan.compare == "map" for plan in self.plans[last + 1:]):
                raise ValueError("faults: no second after the last fault is compared, so realignment is not "
                                 "checked")

    # ------------------------------------------------------------ markers
    def marker_positions(self, folder):
        """Marker positions of both front ends by PPS edge, from the logs."""
        positions = {}
        for front in FRONT_ENDS:
            name = MARKER_LOGS[STREAM_NAMES[front]]
            logged = read_marker_log(folder / name) if folder is not None else \
                [self.nominal_marker(edge) for edge in range(self.seconds + 2)
                 if self.special[front].get(edge) != "unwritten"]
            by_edge = {}
            if folder is not None:
                logged = self._decision_markers(logged, name)
            for index in logged:
                edge = self._edge_of(index, name)
                if edge in by_edge:
                    raise ValueError(f"{name}: two markers for PPS edge {edge}")
                by_edge[edge] = index
            if by_edge.get(0) != 0:
                raise ValueError(f"{name}: acquisition marker on sample {by_edge.get(0)}, not 0")
            positions[front] = by_edge
        return positions

    def _decision_markers(self, logged, name):
        """Markers that can take part in a decision: a marker within
        RING_SLOTS of the one before is ringing, and a glitch's marker lies
        far from every decision (6.4)."""
        kept = []
        ringing = 0
        for index in logged:
            if kept and 0 < index - kept[-1] < RING_SLOTS:
                ringing += 1
                continue
            kept.append(index)
        if self.ring is not None and self.ring.low_ns >= self.sample_ns and ringing < self.seconds:
            raise ValueError(f"{name}: {ringing} ringing markers, while every PPS edge from 1 on rings; the ringing "
                             f"did not reach the pins")
        for fault in self.glitches:
            sample = fault.at_ns / self.sample_ns
            near = [index for index in kept if abs(index - sample) <= 2]
            if not near and fault.length_ns >= self.sample_ns:
                raise ValueError(f"{name}: no marker for the {fault.length_ns} ns glitch at {fault.at_ns} ns; the "
                                 f"glitch did not reach the pins")
            kept = [index for index in kept if index not in near]
        return kept

    def nominal_marker(self, edge):
        shift = self.step[1] if self.step and edge >= self.step[0] else 0
        return edge * self.period + shift + self.moves.get(edge, 0)

    def _edge_of(self, index, name):
        edge = round(index / self.period)
        for candidate in (edge - 1, edge, edge + 1):
            if candidate >= 0 and abs(index - self.nominal_marker(candidate)) <= 2 * DEVIATION_LIMIT + 4:
                return candidate
        if self.step:
            unstepped = round(index / self.period)
            if unstepped >= self.step[0] and abs(index - unstepped * self.period) <= 2:
                raise ValueError(f"{name}: marker on sample {index}, where the PPS step puts marker {unstepped} "
                                 f"on {self.nominal_marker(unstepped)}; the PPS step did not reach the pins")
        raise ValueError(f"{name}: marker on sample {index} belongs to no PPS edge of the case")

    def marker_fields(self, front, by_edge):
        """Header fields of every second for one front end, and the seconds they are known in."""
        period = self.period
        slips = sorted(self.slips[front])
        mapping_from = 0
        base = 0
        count = 0
        previous = 0
        reset = False
        fields = []

        def aligned(index):
            return index + base + sum(delta for at, delta in slips if mapping_from < at <= index)

        def written(first, last):
            return last - first + sum(delta for at, delta in slips if first < at <= last)

        # the FIFO fill at the decision against the fill when the mapping was set
        def refill(index):
            return sum(delta for at, delta in slips if mapping_from < at <= index)

        last = max(edge for edge in map(self.ending_edge, range(self.seconds)) if edge is not None)
        for edge in range(1, last + 1):
            kind = self.special[front].get(edge)
            index = by_edge.get(edge)
            expected = self.nominal_marker(edge)
            name = MARKER_LOGS[STREAM_NAMES[front]]
            if kind == "unwritten":
                if index is not None:
                    raise ValueError(f"{name}: marker {edge} on sample {index} while the clock was stopped")
                fields.append(MarkerField(0, count, 0))
                reset = True
                previous = None
                continue
            if index is None:
                raise ValueError(f"{name}: marker {edge} missing; a missing marker is not modelled")
            if kind == "ignored":
                fields.append(MarkerField(0, count, 0))
                continue
            # The count runs from the last marker that a decision took. The
            # first marker after a clock loss follows a front-end reset, and
            # one after a corr reset has no earlier marker, so neither is
            # measured.
            measured = (not reset and previous is not None and kind != "provisional"
                        and edge not in self.count_restarts)
            interval = min(written(previous, index), COUNT_LIMIT) if measured else 0
            if kind == "stale":
                fields.append(MarkerField(0, count, 0))
                continue
            previous, reset = index, False
            if kind == "unknown":
                fields.append(MarkerField(0, count, None))
            elif kind in ("reacquire", "forced", "provisional"):
                deviation = aligned(index) - expected
                if kind == "reacquire" and abs(deviation) <= DEVIATION_LIMIT and not refill(index):
                    raise ValueError(f"{name}: marker {edge} deviates by {deviation} with an unchanged fill, "
                                     f"which confirms the lock, while the fault should make it re-acquire")
                if kind == "forced" and abs(deviation) > DEVIATION_LIMIT:
                    raise ValueError(f"{name}: marker {edge} deviates by {deviation} at a forced acquisition")
                fields.append(MarkerField(0, count, interval))
                mapping_from, base = index, expected - index
            elif kind == "late":
                deviation = aligned(index) - expected
                if abs(deviation) > DEVIATION_LIMIT:
                    raise ValueError(f"{name}: marker {edge} on sample {index} deviates by {deviation} slots, "
                                     f"which no fault of the case explains")
                fields.append(MarkerField(0, count, interval))
                mapping_from, base = index, expected - index
            else:
                deviation = aligned(index) - expected
                if abs(deviation) > DEVIATION_LIMIT:
                    raise ValueError(f"{name}: marker {edge} on sample {index} deviates by {deviation} slots, "
                                     f"which no fault of the case explains")
                if refill(index):
                    raise ValueError(f"{name}: marker {edge} finds the fill changed by {refill(index)}, which "
                                     f"re-acquires, while the case plans a confirmation")
                if deviation:
                    count += 1
                fields.append(MarkerField(deviation, count, interval))

        # fields by second: a second that no marker ends measures nothing
        by_second = []
        for second in range(self.seconds):
            edge = self.ending_edge(second)
            by_second.append(MarkerField(0, fields[self.edge_before(second) - 1].count, 0) if edge is None
                             else fields[edge - 1])
        return by_second

    # ------------------------------------------------------------ variants
    def variants(self, folder):
        positions = self.marker_positions(folder)
        variants = []
        outcomes = itertools.product(itertools.product(("confirm", "reacquire"), repeat=len(self.choices)),
                                     itertools.product(ENDED_BEFORE_LOSS, repeat=len(self.ended_before_loss)))
        for picks, endings in outcomes:
            chosen = dict(zip(self.choices, picks))
            plans = [SecondPlan(p.compare, p.flags, p.free, p.pps_state, dict(p.m2m), list(p.rules))
                     for p in self.plans]
            for second, ending in zip(self.ended_before_loss, endings):
                if ending == "map":
                    plans[second] = SecondPlan(rules=["bit for bit: the second ended at its PPS edge before the "
                                                      "loss (13.5)"])
                elif ending == "map_reference":
                    plans[second] = SecondPlan(flags=1 << FLAG_REFERENCE,
                                               rules=["bit for bit with REFERENCE: the loss was seen before the "
                                                      "second's reflected timeline ended (13.5)"])
            for (front, edge), pick in chosen.items():
                plan = plans[edge - 1]
                if pick == "reacquire":
                    plan.require(FLAG_REACQUIRED, "REACQUIRED: the marker corrected the provisional alignment "
                                                  "(6.2, 14.2)")
                else:
                    plan.rules.append("REACQUIRED clear: the marker confirmed the provisional alignment")
            fields = {front: self.marker_fields(front, positions[front]) for front in FRONT_ENDS}
            for second, plan in enumerate(plans):
                if plan.compare == "header":
                    for front in FRONT_ENDS:
                        plan.m2m[front] = None if second in self.open_counts else fields[front][second].m2m
                elif plan.free:
                    raise ValueError(f"second {second} is compared as a whole map with open flags")
            # A realignment applies to a whole second when it comes before the
            # second's first read, the line history included.
            valid_from = []
            cut_from = []
            for second in range(self.seconds):
                first_read = self.starts[second] - HISTORY
                taken = [r.index for r in self.realigns if not r.choice or chosen[r.choice[0]] == r.choice[1]]
                applied = [index for index in taken if index <= first_read]
                inside = [index for index in taken if first_read < index < self.starts[second + 1]]
                cut = self.cut_reads.get(second)
                if inside and plans[second].compare != "header" and inside != [cut]:
                    raise ValueError(f"second {second} is compared as a whole map across a realignment")
                valid_from.append(max(applied, default=0))
                cut_from.append(cut if inside == [cut] else None)
            label = ", ".join([f"marker {edge} of fe_{front} {pick}s" for (front, edge), pick in chosen.items()]
                              + [f"tag {second + 1} " + {"map": "bit for bit", "map_reference": "bit for bit with "
                                                           "REFERENCE", "loss": "with the loss"}[ending]
                                 for second, ending in zip(self.ended_before_loss, endings)])
            variants.append(Variant(label or "single outcome", plans, valid_from, fields, cut_from))
        return variants

    # ------------------------------------------------------------ streams
    def views(self, direct, reflected):
        """Aligned beams of map seconds, before the PPS step shift (shift_of).

        A slip is re-mapped at the next marker, and the seconds before that
        marker are compared in their header alone, so every map second sees
        the captured samples on their own indices.
        """
        return direct, reflected


def served_writes(case, faults, writes):
    """The writes that a PLL A relock leaves served (13.5).

    Every write from the loss until the port sees ctrl ready after the
    relock reset is refused and applies never. A write-slot write is
    placed anywhere in its slot, a timed one over its frame.
    """
    sample_ns = case.period_ps / 1000.0 * (1.0 + case.settings["front_ends"]["up"]["ppm"] * 1e-6)
    period_ns = case.period * sample_ns
    kept = list(writes)
    for fault in faults:
        if fault.kind != "pll_relock" or fault.pll != "a":
            continue
        low, high = fault.at_ns, fault.at_ns + fault.length_ns + LOCK_SEEN_NS
        served = []
        for write in kept:
            if write.second < 0:
                served.append(write)
                continue
            first = write.second * period_ns + (2_000 if write.at_ns is None else write.at_ns)
            last = write.second * period_ns + (20_000 if write.at_ns is None else write.at_ns + 2_000)
            if last < low - REFUSE_GUARD_NS or first > high + REFUSE_GUARD_NS:
                served.append(write)
            elif not (first > low + REFUSE_GUARD_NS and last < high - REFUSE_GUARD_NS):
                raise ValueError(f"write {write.address:06x} of second {write.second} lies within "
                                 f"{REFUSE_GUARD_NS / 1000:.0f} us of the PLL A relock's refusal window")
        kept = served
    return kept


def shifted(beam, shift):
    """Beam indexed from the marker of the moved flywheel: index i holds sample i + shift."""
    if shift == 0:
        return beam
    count = len(beam)
    source = np.arange(count) + shift
    keep = (source >= 0) & (source < count)
    sample_i = np.zeros(count, dtype=np.int8)
    sample_q = np.zeros(count, dtype=np.int8)
    valid = np.zeros(count, dtype=bool)
    sample_i[keep], sample_q[keep], valid[keep] = beam.i[source[keep]], beam.q[source[keep]], beam.valid[source[keep]]
    return Beam(sample_i, sample_q, valid)


def invalid_before(beam, index):
    if index <= 0:
        return beam
    valid = beam.valid.copy()
    valid[:index] = False
    return Beam(beam.i, beam.q, valid)


def read_after(beam, index, window):
    """Beam as a second reads it across a realignment at slot index.

    The reader takes a sample as valid only 512 + w slots after the last
    realignment (5.1), and direct index i is read at slot i + 512 + w, so
    the indices read from the realignment on, up to it, are invalid.
    """
    valid = beam.valid.copy()
    valid[max(0, index - REFLECTED_OFFSET - window):max(0, index)] = False
    return Beam(beam.i, beam.q, valid)


# ---------------------------------------------------------------- compared words
def header_care(free):
    """Care mask of a header second: which bits of each word are compared."""
    care = np.zeros(MAP_WORDS, dtype=np.uint32)
    for word in (0, 1, 10, 11, 12, 13, 14, 15):
        care[word] = 0xFFFFFFFF
    care[2] = 0xFFFFFFFF & ~free
    care[TRAILER_START:] = 0xFFFFFFFF
    return care


def flags_word(flags, free):
    """Header word 2 with ANY from the others, and ANY's own freedom."""
    flags &= ~(1 << FLAG_ANY)
    free &= ~(1 << FLAG_ANY)
    if flags:
        flags |= 1 << FLAG_ANY
    elif free:
        free |= 1 << FLAG_ANY
    return flags, free

