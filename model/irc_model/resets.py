# ============================================================================
# resets.py -- expected outcome of one domain's reset alone
# ============================================================================

import numpy as np

from .correlator import HISTORY
from .faults import FLAG_INVALID, Realign, shifted
from .host import COMMIT, CTRL_RESET, REFLECTED_OFFSET, STEERING_BASE, HostWrite, steering_address
from .maps import MAP_WORDS, AlignmentStatus, assemble

# ---------------------------------------------------------------- placement
# The testbench asserts the reset 40 ns after the request edge of the first
# READ that starts at or after at_ns, and that READ starts within
# TRIGGER_NS. The release waits for one edge of the domain's clock.
TRIGGER_NS = 400_000
RELEASE_SLACK_NS = 1_000

# A corr reset must fall after the last complete map of its second is
# written (about 55 us after the PPS edge) and leave the commits made during
# it time to reach corr before the restart's prepare slot.
CORR_AFTER_PPS_NS = 200_000
CORR_BEFORE_PPS_NS = 500_000

# Reads are queued 32 slots ahead of use, and an issued read can still be in
# flight for a few slots more when the path is reset.
PREFETCH_SLOTS = 32
IN_FLIGHT_SLOTS = 16

FULL_CARE = np.full(MAP_WORDS, 0xFFFFFFFF, dtype=np.uint32)


def reset_span(fault):
    """Earliest assertion and latest release, in ns after the acquisition PPS."""
    return fault.at_ns, fault.at_ns + TRIGGER_NS + fault.length_ns + RELEASE_SLACK_NS


def reset_second(plan, fault):
    """PPS second (between edges k and k + 1) that holds the whole reset."""
    start, end = reset_span(fault)
    second = int(start // (plan.period * plan.sample_ns))
    if plan.pps_ns(second + 1) <= end:
        raise ValueError(f"{fault.domain} reset from {start} to {end} ns runs across PPS edge {second + 1}")
    return second


def plan_reset(plan, fault):
    """Add the expectations of specification 13.2 for one reset to a FaultPlan."""
    start, end = reset_span(fault)
    domain = fault.domain
    if domain in ("fe_up", "fe_dn"):
        # 13.2: the stream unlocks, delivers invalid samples and realigns after
        # the release as after a clock loss (14.2); the clock flag is set.
        plan._loss(domain[3:], start, end, "a reset of the front end's domain alone (13.2)")
    elif domain == "sram":
        _sram(plan, start, end)
    elif domain == "corr":
        _corr(plan, fault, start, end)
    # ctrl and qspi: no map changes. A ctrl reset leaves corr's frame values
    # and latched models until the host writes again (13.2), and the host
    # writes the same frame values, so every map is compared whole.


def _sram(plan, start, end):
    # 13.2: pushes are refused, so reads are invalid from the assertion; at
    # ready every reader realigns and direct samples stay invalid for 512 + w
    # slots. The lag line carries the last of them 127 slots further.
    widest = max(int(w.max()) for w in plan.windows)
    first = plan.slot(start) - REFLECTED_OFFSET - PREFETCH_SLOTS - IN_FLIGHT_SLOTS
    last = plan.slot(end) + widest + HISTORY
    seconds = plan.seconds_between(first, last, "sram reset")
    plan._header(seconds, f"sram reset from {start} to {end} ns: reads refused, readers realigned at ready")
    for second in seconds:
        plan.plans[second].require(FLAG_INVALID, "INVALID: direct samples invalid for 512 + w slots after "
                                                 "ready (13.2)")
    plan.realigns.append(Realign(int(plan.slot(end)) + 1))


def _corr(plan, fault, start, end):
    # 13.2: the corr domain loses its second count, mappings and every
    # partial sum. The last complete map stays readable, the second in which
    # the reset falls never completes, and the first PPS edge after the
    # release acquires every stream, with second tags from 1 again.
    plan._steady_steering()
    second = reset_second(plan, fault)
    if start < plan.pps_ns(second) + CORR_AFTER_PPS_NS or end > plan.pps_ns(second + 1) - CORR_BEFORE_PPS_NS:
        raise ValueError(f"corr reset from {start} to {end} ns must lie {CORR_AFTER_PPS_NS / 1000:.0f} us after "
                         f"PPS edge {second} and {CORR_BEFORE_PPS_NS / 1000:.0f} us before the next")
    if second < 1 or second + 2 > plan.seconds:
        raise ValueError(f"corr reset in second {second} leaves no complete map before it or none after the "
                         f"restart among {plan.seconds} seconds")
    plan.restart = second
    for front in ("up", "dn"):
        plan.special[front][second + 1] = "forced"
    plan.count_restarts.add(second + 1)


# The testbench writes the frame registers again within a few us of a ctrl
# release. A timed write of the same second must keep clear of that.
RESTORE_NS = 50_000


def reset_writes(case, faults, writes):
    """Register replay events of every ctrl reset: the reset and the frame
    registers that the testbench writes again after it (13.2, 4.2)."""
    sample_ns = case.period_ps / 1000.0 * (1.0 + case.settings["front_ends"]["up"]["ppm"] * 1e-6)
    period_ns = case.period * sample_ns
    events = []
    for fault in faults:
        if fault.kind != "reset" or fault.domain != "ctrl":
            continue
        start, end = reset_span(fault)
        second = int(start // period_ns)
        if start < second * period_ns + 20_000 or end + RESTORE_NS >= (second + 1) * period_ns:
            raise ValueError(f"ctrl reset from {start} to {end} ns meets the write slot of second {second} or "
                             f"runs too close to PPS edge {second + 1}")
        for write in writes:
            if write.second == second and write.at_ns is not None and \
                    start <= write.at_ns + second * period_ns <= end + RESTORE_NS:
                raise ValueError(f"timed write {write.address:06x} of second {second} falls inside the ctrl "
                                 f"reset or the rewrite of the frame registers after it")
        events.append(HostWrite(second, CTRL_RESET, 0, start - second * period_ns))
        events += [HostWrite(second, write.address, write.data, end - second * period_ns)
                   for write in writes if write.second == -1 and write.address < STEERING_BASE]
    return events


def map_tags(case, faults):
    """Tag of the maps read in each second 1 to seconds, for +map_tags, or None."""
    for fault in faults:
        if fault.kind == "reset" and fault.domain == "corr":
            period_ns = case.period * case.period_ps / 1000.0
            second = int(fault.at_ns // period_ns)
            tags = list(range(1, second + 1)) + [second] + list(range(1, case.seconds - second))
            return ",".join(str(tag) for tag in tags)
    return None


def restart_maps(plan, variant, direct, reflected, writes, model_class, workers=None):
    """Maps of seconds k + 1 onward after a corr reset in second k, keyed by (track, second).

    Second k + 1 reads the last complete map (tag k) again. Later seconds are
    those of a run acquired at PPS edge k + 1: both streams shifted by
    (k + 1) P, direct samples before it invalid, and the model committed
    once more during the reset (13.3), so its sequence number is one higher.
    """
    second = plan.restart
    shift = (second + 1) * plan.period
    seconds = plan.seconds - second - 1
    recommits = [HostWrite(-1, steering_address(track, COMMIT), 1) for track in range(len(direct))]
    if any(write.second >= 0 for write in writes):
        raise ValueError("a corr reset case takes its writes in second -1 only")
    model = model_class([shifted(beam, shift) for beam in direct], [shifted(beam, shift) for beam in reflected],
                        list(writes) + recommits, seconds, None, plan.sample_ns)
    model.coherent(workers)
    base = {front: variant.fields[front][second].count for front in ("up", "dn")}
    maps = {}
    for index in range(seconds):
        up, down = variant.fields["up"][second + 1 + index], variant.fields["dn"][second + 1 + index]
        status = AlignmentStatus(
            marker_count_direct=up.m2m or 0,
            marker_count_reflected=down.m2m or 0,
            deviation_direct=up.deviation,
            deviation_reflected=down.deviation,
            deviation_seconds_direct=(up.count - base["up"]) & 0xFF,
            deviation_seconds_reflected=(down.count - base["dn"]) & 0xFF,
        )
        for track in range(len(direct)):
            words = assemble(index + 1, track, model.frames[index], status, model.second_result(track, index))
            maps[(track, second + 2 + index)] = (words, FULL_CARE)
    return maps

