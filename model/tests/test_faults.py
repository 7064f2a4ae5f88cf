# ============================================================================
# test_faults.py -- fault plans, their streams and the fault comparison
# ============================================================================

import json
import subprocess
import sys

import numpy as np
import pytest

from conftest import MODEL_DIR, REPO_DIR
from irc_model import Beam, Case, ReferenceModel, expected_results, generate
from irc_model.case import load_beams
from irc_model.faults import FaultPlan, fault_plusargs, flywheel_edges, header_care, parse_faults
from irc_model.host import parse_writes
from irc_model.maps import (FLAG_ANY, FLAG_DN_CLOCK, FLAG_INVALID, FLAG_NOT_LOCKED, FLAG_PARTIAL,
                            FLAG_PPS_MISSING, FLAG_PROVISIONAL, FLAG_REACQUIRED, FLAG_REFERENCE, FLAG_UP_CLOCK,
                            MAP_WORDS, flag_names, map_file_name)

PERIOD = 3200
SECOND_NS = PERIOD * 25.0


def bits(*flags):
    return sum(1 << flag for flag in flags)


def settings(faults, seconds=4, testbench=None, rate=0):
    """A short frame (8 x 2 blocks, 80 us a second) with steady windows of 36 to 436."""
    tracks = []
    for track, delay in enumerate((100, 200, 300, 500)):
        tracks.append({"delay_samples": delay, "doppler_hz": 250.0 * track, "snr_db": 0.0,
                       "steering": [{"second": 0, "delay": delay * 65536, "delay_rate": rate if track == 0 else 0,
                                     "delay_accel": 0, "doppler": 0, "doppler_rate": 0, "lead": 64}]})
    result = {
        "description": "fault plan test",
        "seconds": seconds,
        "frame": {"coh_blocks": 8, "sec_intervals": 2, "pre_shift": 1, "post_shift": 2},
        "reference": {"ppm": 0.0, "phase_ps": 1000},
        "front_ends": {
            "up": {"period_ps": 25000, "ppm": 0.0, "phase_ps": 4100, "wander_ps": 0, "wander_period_us": 37.0},
            "dn": {"period_ps": 25000, "ppm": 0.0, "phase_ps": 15300, "wander_ps": 0, "wander_period_us": 53.0},
        },
        "pps": {"offset_ps": 18100, "width_us": 2.0, "lead_us": 2.0, "min_margin_ps": 3000},
        "signal": {"seed": 77, "level": 2.5},
        "tracks": tracks,
        "faults": faults,
    }
    if testbench:
        result["testbench"] = testbench
    return result


def make_case(folder, faults, **options):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "case.json").write_text(json.dumps(settings(faults, **options), indent=2))
    generate(folder)
    return folder


def plan_of(folder):
    case = Case(folder)
    writes = parse_writes((folder / "host.hex").read_text())
    beams = load_beams(folder / "direct.hex")
    windows = [steering.windows for steering in ReferenceModel(beams, beams, writes, case.seconds).steering]
    return FaultPlan(case, case.faults, windows, writes)


def write_logs(folder, up, down):
    folder.mkdir(parents=True, exist_ok=True)
    for name, positions in (("markers_fe_up.txt", up), ("markers_fe_dn.txt", down)):
        (folder / name).write_text("".join(f"{number} {index}\n" for number, index in enumerate(positions)))


def write_maps(folder, maps, change=None):
    """Maps as the testbench writes them, with noise in every uncompared bit."""
    rng = np.random.default_rng(5)
    folder.mkdir(parents=True, exist_ok=True)
    for (track, tag), (words, care) in maps.items():
        noise = rng.integers(0, 1 << 32, MAP_WORDS, dtype=np.uint64).astype(np.uint32)
        words = (words & care) | (noise & ~care)
        if change:
            words = change(track, tag, words.copy())
        (folder / map_file_name(track, tag)).write_text("".join(f"{int(w):08x}\n" for w in words))


def flag_change(tags, clear=0, add=0):
    """A map change that clears and sets flag bits of header word 2 in the given tags."""
    def change(track, tag, words):
        if tag in tags:
            words[2] = (int(words[2]) & ~clear | add) & 0xFFFFFFFF
        return words
    return change


def compare(case, maps):
    result = subprocess.run([sys.executable, str(MODEL_DIR / "compare.py"), str(case), str(maps), "--workers", "2"],
                            capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout.splitlines()


# ---------------------------------------------------------------- entries
def test_fault_entries_are_checked(tmp_path):
    with pytest.raises(ValueError, match="kind must be one of"):
        parse_faults([{"kind": "fe_glitch"}])
    with pytest.raises(ValueError, match=r"missing keys \['length_ns'\]"):
        parse_faults([{"kind": "fe_stop", "front_end": "up", "at_ns": 10}])
    with pytest.raises(ValueError, match="front_end must be"):
        parse_faults([{"kind": "fe_runt", "front_end": "left", "at_ns": 10}])
    with pytest.raises(ValueError, match="expected an integer"):
        parse_faults([{"kind": "fe_runt", "front_end": "up", "at_ns": 1.5}])
    with pytest.raises(ValueError, match="non-empty list"):
        parse_faults([])

    faults = parse_faults([{"kind": "fe_stop", "front_end": "dn", "at_ns": 100, "length_ns": 50},
                           {"kind": "fe_stop", "front_end": "dn", "at_ns": 900, "length_ns": 60},
                           {"kind": "pps_step", "second": 3, "step_ns": -100000}])
    assert fault_plusargs(faults) == [("fe_dn_stop_at_ns", "100,900"), ("fe_dn_stop_ns", "50,60"),
                                      ("pps_step_ns", "-100000"), ("pps_step_second", "3")]

    # a fault placed through the testbench object alone would be unknown to the model
    folder = tmp_path / "placed"
    folder.mkdir()
    gap = [{"kind": "fe_stop", "front_end": "up", "at_ns": 120000, "length_ns": 100}]
    (folder / "case.json").write_text(json.dumps(settings(gap, testbench={"ref_stop_at_ns": "5"})))
    with pytest.raises(ValueError, match="ref_stop_at_ns places a fault"):
        Case(folder)

    plusargs = (make_case(tmp_path / "gap", gap) / "plusargs.txt").read_text()
    assert "+fe_up_stop_at_ns=120000\n" in plusargs and "+fe_up_stop_ns=100\n" in plusargs


def test_a_fault_case_refuses_host_writes_after_acquisition(tmp_path):
    faults = [{"kind": "fe_stop", "front_end": "up", "at_ns": 120000, "length_ns": 100}]
    case = settings(faults)
    case["tracks"][1]["steering"].append(dict(case["tracks"][1]["steering"][0], second=2))
    folder = tmp_path / "late"
    folder.mkdir()
    (folder / "case.json").write_text(json.dumps(case))
    generate(folder)
    with pytest.raises(ValueError, match="must realign without the host"):
        plan_of(folder)


# ---------------------------------------------------------------- gap and runt
def test_gap_reacquires_at_the_next_marker(tmp_path):
    # four fe_up edges stopped in the middle of second 1 (120 us after the acquisition edge)
    plan = plan_of(make_case(tmp_path / "gap", [{"kind": "fe_stop", "front_end": "up", "at_ns": 120000,
                                                   "length_ns": 100}]))
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert variant.plans[1].free == 0
    assert variant.plans[1].m2m == {"up": PERIOD - 4, "dn": PERIOD}
    assert variant.valid_from == [0, 0, 2 * PERIOD, 2 * PERIOD]
    assert all(variant.plans[s].flags == 0 for s in (0, 2, 3))

    # the window edges must not sit on a clock edge: -18.1 + 25 n ns
    with pytest.raises(ValueError, match="within 1.0 ns of the stop"):
        plan_of(make_case(tmp_path / "edge", [{"kind": "fe_stop", "front_end": "up", "at_ns": 120007,
                                                "length_ns": 100}]))
    # a stop that the monitor may or may not see has no defined outcome
    with pytest.raises(ValueError, match="may or may not see it"):
        plan_of(make_case(tmp_path / "between", [{"kind": "fe_stop", "front_end": "up", "at_ns": 120000,
                                                   "length_ns": 500}]))
    # a gap next to a second's edge cannot be given a second
    with pytest.raises(ValueError, match="second's edge"):
        plan_of(make_case(tmp_path / "late", [{"kind": "fe_stop", "front_end": "up", "at_ns": 2 * 80000 - 3000,
                                               "length_ns": 100}]))


def test_runt_is_remapped_at_the_next_marker(tmp_path):
    # 119,999 + 18.1 ns is 17.1 ns into a sample period, in the low phase
    folder = make_case(tmp_path / "runt", [{"kind": "fe_runt", "front_end": "up", "at_ns": 119999}], seconds=4)
    plan = plan_of(folder)
    assert plan.slips["up"] == [(4801, 1)] and plan.special["up"] == {2: "reacquire"}
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_REACQUIRED, FLAG_INVALID)
    assert variant.plans[1].m2m == {"up": PERIOD + 1, "dn": PERIOD}
    assert all(variant.plans[s].flags == 0 for s in (0, 2, 3))
    assert variant.valid_from == [0, 0, 2 * PERIOD, 2 * PERIOD]
    fields = [(f.deviation, f.count, f.m2m) for f in variant.fields["up"]]
    assert fields == [(0, 0, PERIOD), (0, 0, PERIOD + 1), (0, 0, PERIOD), (0, 0, PERIOD)]

    # the map seconds see every captured sample on its own index
    beam = Beam(np.arange(10000) % 7, np.zeros(10000))
    direct, _ = plan.views([beam], [])
    assert direct[0] is beam

    # a marker log with a further slip is not explained by the case
    logs = tmp_path / "logs"
    write_logs(logs, [0, PERIOD, 2 * PERIOD, 3 * PERIOD + 2, 4 * PERIOD], [s * PERIOD for s in range(5)])
    with pytest.raises(ValueError, match="marker 3 on sample 9602 deviates by 2"):
        plan.variants(logs)

    with pytest.raises(ValueError, match="outside the low phase"):
        plan_of(make_case(tmp_path / "high", [{"kind": "fe_runt", "front_end": "up", "at_ns": 119990}]))
    # a runt just after a PPS edge, before its marker's write, has no defined marker
    with pytest.raises(ValueError, match="within 80 slots of PPS edge 1"):
        plan_of(make_case(tmp_path / "early", [{"kind": "fe_runt", "front_end": "up", "at_ns": 80049}]))


def test_slips_between_a_marker_and_its_decision_are_remapped_at_the_next_marker(tmp_path):
    # A direct runt 10 slots and a lost reflected pulse 12 slots after PPS edge 1 (80 us). The
    # fill check re-maps both streams at marker 1, which holds neither slip, and exactly at marker 2.
    faults = [{"kind": "fe_runt", "front_end": "up", "at_ns": 80249},
              {"kind": "fe_stop", "front_end": "dn", "at_ns": 80281, "length_ns": 25}]
    case = make_case(tmp_path / "late", faults, seconds=4)
    plan = plan_of(case)
    assert plan.special == {"up": {1: "late", 2: "reacquire"}, "dn": {1: "late", 2: "reacquire"}}
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["header", "header", "map", "map"]
    assert variant.plans[0].flags == bits(FLAG_REACQUIRED, FLAG_INVALID)
    assert variant.plans[1].flags == bits(FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert variant.plans[0].m2m == {"up": PERIOD, "dn": PERIOD}
    assert variant.plans[1].m2m == {"up": PERIOD + 1, "dn": PERIOD - 1}
    assert variant.valid_from == [0, PERIOD, 2 * PERIOD, 2 * PERIOD]
    for front in ("up", "dn"):
        assert all(f.deviation == 0 and f.count == 0 for f in variant.fields[front])

    # the marker before the slips must lie within one slot of the held mapping
    logs = tmp_path / "logs"
    write_logs(logs, [0, PERIOD + 2, 2 * PERIOD + 1, 3 * PERIOD + 1, 4 * PERIOD + 1], [s * PERIOD for s in range(5)])
    with pytest.raises(ValueError, match="marker 1 on sample 3202 deviates by 2"):
        plan.variants(logs)


def test_runt_and_lost_pulse_on_the_other_stream_are_remapped(tmp_path):
    # The worst case of the one-slot tolerance: a direct runt in second 1 and
    # one reflected pulse lost in second 3 (the fe_dn edge at 274,993.1 ns).
    faults = [{"kind": "fe_runt", "front_end": "up", "at_ns": 119999},
              {"kind": "fe_stop", "front_end": "dn", "at_ns": 274981, "length_ns": 25}]
    case = make_case(tmp_path / "worst", faults, seconds=5)
    plan = plan_of(case)
    assert plan.slips == {"up": [(4801, 1)], "dn": [(11001, -1)]}
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "map", "header", "map"]
    assert variant.plans[1].flags == bits(FLAG_REACQUIRED, FLAG_INVALID)
    assert variant.plans[3].flags == bits(FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert variant.plans[1].m2m == {"up": PERIOD + 1, "dn": PERIOD}
    assert variant.plans[3].m2m == {"up": PERIOD, "dn": PERIOD - 1}
    # each stream is set exactly at its marker, so no deviation is held or counted
    for front in ("up", "dn"):
        assert all(f.deviation == 0 and f.count == 0 for f in variant.fields[front])
    assert variant.valid_from == [0, 0, 2 * PERIOD, 2 * PERIOD, 2 * PERIOD]

    logs = [s * PERIOD for s in range(7)]
    _, variants = expected_results(case, workers=2)
    (_, maps, _), = variants
    good = tmp_path / "good"
    write_logs(good, logs, logs)
    write_maps(good, maps)
    code, lines = compare(case, good)
    assert code == 0 and lines[-1] == "20 passed, 0 failed", lines
    assert "alignment: 12 maps without an alignment flag within 1 slot, 0 beyond" in lines

    # the maps of the one-slot tolerance alone: no re-map, the direct deviation +1 held from tag 2 and the
    # reflected -1 from tag 4, two slots apart in tags 4 and 5
    def held(track, tag, words):
        if tag in (2, 4):
            words[2] = int(words[2]) & ~bits(FLAG_REACQUIRED, FLAG_NOT_LOCKED)
        if tag >= 2:
            words[7] = 0x1 | (0x3 << 2 if tag >= 4 else 0)
        return words

    bad = tmp_path / "held"
    write_logs(bad, logs, logs)
    write_maps(bad, maps, held)
    code, lines = compare(case, bad)
    assert code == 1 and lines[-1] == "4 passed, 24 failed", lines
    assert "alignment: 12 maps without an alignment flag within 1 slot, 8 beyond" in lines
    assert any(line.startswith("FAIL alignment track 0 tag 4: no alignment flag, direct deviation +1 and "
                               "reflected deviation -1") for line in lines)


# ---------------------------------------------------------------- clock loss
def test_loss_is_provisional_until_the_next_marker(tmp_path):
    plan = plan_of(make_case(tmp_path / "stop", [{"kind": "fe_stop", "front_end": "up", "at_ns": 110000,
                                                    "length_ns": 20000}]))
    confirm, correct = plan.variants(None)
    flags = bits(FLAG_UP_CLOCK, FLAG_NOT_LOCKED, FLAG_INVALID, FLAG_PROVISIONAL)
    assert confirm.plans[1].compare == "header" and confirm.plans[1].flags == flags
    assert correct.plans[1].flags == flags | bits(FLAG_REACQUIRED)
    assert confirm.plans[1].m2m == {"up": 0, "dn": PERIOD}
    # a corrected alignment realigns the direct history at marker 2
    assert correct.valid_from[2] == 2 * PERIOD and confirm.valid_from[2] < 2 * PERIOD
    assert confirm.valid_from[2] > 110000 / 25


def test_return_after_a_pps_edge_misses_that_marker(tmp_path):
    # fe_dn stops 15 us before PPS edge 2 (160 us) and returns 5 us after it
    plan = plan_of(make_case(tmp_path / "return", [{"kind": "fe_stop", "front_end": "dn", "at_ns": 145000,
                                                      "length_ns": 20000}], seconds=5))
    assert plan.special["dn"] == {2: "unwritten", 3: "provisional"}
    confirm, correct = plan.variants(None)
    assert [p.compare for p in confirm.plans] == ["map", "header", "header", "map", "map"]
    assert confirm.plans[1].flags == bits(FLAG_DN_CLOCK, FLAG_NOT_LOCKED, FLAG_INVALID, FLAG_PROVISIONAL)
    assert confirm.plans[2].flags == bits(FLAG_NOT_LOCKED, FLAG_INVALID, FLAG_PROVISIONAL)
    assert correct.plans[2].flags == confirm.plans[2].flags | bits(FLAG_REACQUIRED)
    assert confirm.plans[1].m2m["dn"] == 0 and confirm.plans[2].m2m["dn"] == 0
    assert confirm.fields["dn"][3].m2m == PERIOD

    # a marker logged while the clock was stopped contradicts the case
    logs = tmp_path / "logs"
    write_logs(logs, [s * PERIOD for s in range(6)], [s * PERIOD for s in range(6)])
    with pytest.raises(ValueError, match="marker 2 on sample 6400 while the clock was stopped"):
        plan.variants(logs)


# ---------------------------------------------------------------- reference and PPS
def test_reference_loss_flags_every_second_of_the_loss(tmp_path):
    plan = plan_of(make_case(tmp_path / "reference", [{"kind": "reference_stop", "at_ns": 120000,
                                                         "length_ns": 150000}], seconds=6))
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "header", "map", "map"]
    for second in (1, 2, 3):
        assert variant.plans[second].pps_state == 4
        assert variant.plans[second].flags & bits(FLAG_REFERENCE)
    assert variant.plans[3].flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert not variant.plans[1].free & bits(FLAG_UP_CLOCK, FLAG_DN_CLOCK, FLAG_PROVISIONAL, FLAG_REFERENCE)
    assert variant.valid_from[4] == 4 * PERIOD

    with pytest.raises(ValueError, match="steady steering model"):
        plan_of(make_case(tmp_path / "rate", [{"kind": "reference_stop", "at_ns": 120000, "length_ns": 150000}],
                          seconds=6, rate=6554))


def test_loss_just_after_a_pps_edge_leaves_that_second_open_between_three_outcomes(tmp_path):
    folder = make_case(tmp_path / "after", [{"kind": "reference_stop", "at_ns": 163000, "length_ns": 2000}])
    plan = plan_of(folder)
    assert plan.ended_before_loss == [1]
    kept, flagged, lost = plan.variants(None)
    assert kept.label == "tag 2 bit for bit" and lost.label == "tag 2 with the loss"
    assert flagged.label == "tag 2 bit for bit with REFERENCE"
    assert kept.plans[1].compare == "map" and kept.plans[1].flags == 0 and kept.plans[1].pps_state == 1
    assert flagged.plans[1].compare == "map" and flagged.plans[1].flags == bits(FLAG_REFERENCE)
    assert flagged.plans[1].pps_state == 1
    assert lost.plans[1].compare == "header" and lost.plans[1].flags == bits(FLAG_REFERENCE)
    for variant in (kept, flagged, lost):
        assert variant.plans[2].flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
        assert variant.plans[3].compare == "map"

    # a loss that begins before the edge leaves no choice
    assert plan_of(make_case(tmp_path / "before", [{"kind": "reference_stop", "at_ns": 150000,
                                                    "length_ns": 15000}])).ended_before_loss == []


def test_pps_step_moves_the_flywheel_at_the_second_stepped_edge(tmp_path):
    folder = make_case(tmp_path / "step", [{"kind": "pps_step", "second": 2, "step_ns": -10000}], seconds=5)
    plan = plan_of(folder)
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "map", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_PPS_MISSING) and variant.plans[1].pps_state == 3
    assert variant.plans[2].flags == bits(FLAG_REACQUIRED, FLAG_PARTIAL, FLAG_INVALID)
    assert variant.plans[2].pps_state == 3
    # the stepped edge's marker is taken by no decision, so the move counts from marker 1
    assert variant.fields["up"][1].m2m == 0 and variant.plans[2].m2m == {"up": 2 * PERIOD - 400,
                                                                          "dn": 2 * PERIOD - 400}
    assert variant.valid_from[3] == 3 * PERIOD - 400

    # marker logs without the step show that it never reached the pins
    logs = tmp_path / "logs"
    write_logs(logs, [s * PERIOD for s in range(6)], [s * PERIOD for s in range(6)])
    with pytest.raises(ValueError, match="the PPS step did not reach the pins"):
        plan.variants(logs)


def test_outside_edges_glitch_and_ringing_keep_the_mapping(tmp_path):
    faults = [{"kind": "pps_move", "second": 2, "step_ns": 375}, {"kind": "pps_glitch", "at_ns": 40000, "length_ns": 40}]
    plan = plan_of(make_case(tmp_path / "moved", faults, seconds=4))
    assert dict(fault_plusargs(plan.faults))["pps_move_second"] == "2"
    logs = tmp_path / "logs"
    markers = [0, 1600, PERIOD, 2 * PERIOD + 15, 3 * PERIOD, 4 * PERIOD, 5 * PERIOD]
    write_logs(logs, markers, markers)
    variant, = plan.variants(logs)
    assert [p.compare for p in variant.plans] == ["map"] * 4
    assert variant.plans[1].flags == bits(FLAG_PPS_MISSING) and variant.plans[1].pps_state == 3
    assert [field.m2m for field in variant.fields["up"]] == [PERIOD, 0, 2 * PERIOD, PERIOD]

    # no glitch marker: the glitch never reached the pins
    write_logs(logs, markers[:1] + markers[2:], markers)
    with pytest.raises(ValueError, match="glitch did not reach the pins"):
        plan.variants(logs)

    ringing = plan_of(make_case(tmp_path / "ring", [{"kind": "pps_ring", "high_ns": 150, "low_ns": 40}], seconds=3))
    rung = [0] + [index for second in range(1, 5) for index in (second * PERIOD, second * PERIOD + 8)]
    write_logs(logs, rung, rung)
    variant, = ringing.variants(logs)
    assert [field.m2m for field in variant.fields["dn"]] == [PERIOD] * 3
    plain = [second * PERIOD for second in range(5)]
    write_logs(logs, plain, plain)
    with pytest.raises(ValueError, match="ringing did not reach the pins"):
        ringing.variants(logs)


@pytest.mark.parametrize("slots, state", [(-40, 3), (-5, 3), (5, 3), (24, 3), (25, 2), (30, 2), (31, 2), (32, 2),
                                          (40, 2), (199, 2)])
def test_single_outside_edge_reports_as_the_first_edge_of_a_step(tmp_path, slots, state):
    # Up to the decision slot (24 slots late) edge 2 is recorded for tag 2. After it tag 2 has no edge before its
    # decision, and from the slot before the boundary (31 slots) the edge is recorded for tag 3, whose own edge in
    # the window decides ahead of it.
    folder = make_case(tmp_path / "moved", [{"kind": "pps_move", "second": 2, "step_ns": slots * 25}])
    variant, = plan_of(folder).variants(None)
    assert [p.compare for p in variant.plans] == ["map"] * 4
    assert [(p.flags, p.pps_state) for p in variant.plans] == [(0, 1), (bits(FLAG_PPS_MISSING), state), (0, 1),
                                                                (0, 1)]
    assert [field.m2m for field in variant.fields["up"]] == [PERIOD, 0, 2 * PERIOD, PERIOD]

    # header word 1 of every track
    _, variants = expected_results(folder, workers=1)
    (_, maps, _), = variants
    for track in range(4):
        assert [maps[(track, tag)][0][1] >> 20 & 0xF for tag in (2, 3)] == [state, 1]


def test_skipped_edge_in_a_reference_loss_keeps_counting(tmp_path):
    faults = [{"kind": "reference_stop", "at_ns": 120000, "length_ns": 150000}, {"kind": "pps_skip", "second": 2}]
    variant, = plan_of(make_case(tmp_path / "skip", faults, seconds=6)).variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "header", "map", "map"]
    assert variant.plans[1].flags & bits(FLAG_PPS_MISSING)
    assert variant.plans[1].m2m == {"up": None, "dn": None} and variant.plans[2].m2m == {"up": None, "dn": None}

    with pytest.raises(ValueError, match="only together with one reference stop"):
        plan_of(make_case(tmp_path / "alone", [{"kind": "pps_skip", "second": 2}], seconds=4))


def test_ringing_and_glitches_ride_along_with_a_reference_stop(tmp_path):
    stop = {"kind": "reference_stop", "at_ns": 120000, "length_ns": 150000}
    plain, = plan_of(make_case(tmp_path / "plain", [stop], seconds=6)).variants(None)
    for extra in ({"kind": "pps_ring", "high_ns": 150, "low_ns": 40},
                  {"kind": "pps_glitch", "at_ns": 200000, "length_ns": 55}):
        variant, = plan_of(make_case(tmp_path / extra["kind"], [stop, extra], seconds=6)).variants(None)
        assert [(p.compare, p.flags, p.free, p.pps_state) for p in variant.plans] == \
            [(p.compare, p.flags, p.free, p.pps_state) for p in plain.plans]

    # the glitch's markers take part in no decision, in the loss as elsewhere
    glitched = plan_of(make_case(tmp_path / "pps_glitch", [stop, {"kind": "pps_glitch", "at_ns": 200000,
                                                                  "length_ns": 55}], seconds=6))
    logs = tmp_path / "logs"
    markers = [0, PERIOD, 2 * PERIOD, 8000, 3 * PERIOD, 4 * PERIOD, 5 * PERIOD, 6 * PERIOD, 7 * PERIOD]
    write_logs(logs, markers, markers)
    variant, = glitched.variants(logs)
    assert variant.fields["up"][5].m2m == PERIOD

    # ringing or a glitch with any other fault is still refused
    with pytest.raises(ValueError, match="only fault, except for ringing and glitches with a reference stop"):
        plan_of(make_case(tmp_path / "step", [{"kind": "pps_step", "second": 2, "step_ns": -10000},
                                              {"kind": "pps_ring", "high_ns": 150, "low_ns": 40}], seconds=5))


# Edge 3 lies at 240 us. With ref_restart the arm step comes 14.945 to
# 14.971 us after the return (8 reference periods, 10 us of lock, 257 to 258
# mon_clk cycles).
EDGE_3_NS = 3 * SECOND_NS
ARM_NS = 14958


def stop_before(edge_to_arm_ns, restart=1):
    """A reference stop from 120 us whose arm step falls that far after PPS edge 3."""
    end = round(EDGE_3_NS - edge_to_arm_ns - ARM_NS)
    return [{"kind": "reference_stop", "at_ns": 120000, "length_ns": end - 120000}], {"ref_restart": restart}


def test_arm_window_follows_the_pll_and_monitor_models(tmp_path):
    faults, testbench = stop_before(-500)
    plan = plan_of(make_case(tmp_path / "restart", faults, seconds=5, testbench=testbench))
    end = 120000 + faults[0]["length_ns"]
    earliest, latest = plan.arm_window(end)
    assert earliest - end == pytest.approx(800 + 10000 + 257 * 1000 / 62)
    assert latest - end == pytest.approx(800 + 10000 + 10 + 258 * 1000 / 62)
    # without the restart the reference may come back a period late
    grid = plan_of(make_case(tmp_path / "grid", faults, seconds=5, testbench={"ref_restart": 0}))
    assert grid.arm_window(end) == (pytest.approx(earliest), pytest.approx(latest + 100))


@pytest.mark.parametrize("edge_to_arm_ns", [-600, 177, 400])
def test_edge_at_the_arm_step_closes_its_second_and_the_relock_takes_the_next_tag(tmp_path, edge_to_arm_ns):
    # An edge 0.6 us before the arm step (its boundary after the reset),
    # 0.18 us after it (in the reset) or 0.4 us after it (in the tail or
    # reload step, watched by the monitor): the monitor counts it, the second
    # it ends is closed after the release, and the next edge re-acquires.
    faults, testbench = stop_before(edge_to_arm_ns)
    plan = plan_of(make_case(tmp_path / "near", faults, seconds=5, testbench=testbench))
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "header", "map"]
    assert [p.pps_state for p in variant.plans] == [1, 4, 4, 4, 1]
    closed, relock = variant.plans[2], variant.plans[3]
    assert closed.flags == bits(FLAG_REFERENCE, FLAG_PARTIAL)
    assert closed.m2m == {"up": None, "dn": None}
    assert relock.flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert not relock.free & bits(FLAG_UP_CLOCK, FLAG_DN_CLOCK, FLAG_PROVISIONAL)
    assert plan.special["up"][3] == "unknown" and plan.special["up"][4] == "forced"
    assert variant.valid_from[4] == 4 * PERIOD


@pytest.mark.parametrize("edge_to_arm_ns", [-1000, 460, 590])
def test_edge_beside_the_arm_step_is_refused(tmp_path, edge_to_arm_ns):
    # before the span the boundary may beat the reset, after it the edge
    # meets the end of the monitor's watch
    faults, testbench = stop_before(edge_to_arm_ns)
    with pytest.raises(ValueError, match="PPS edge 3 lies between the reference return and the lock seen"):
        plan_of(make_case(tmp_path / "beside", faults, seconds=5, testbench=testbench))


@pytest.mark.parametrize("edge_to_arm_ns", [620, 900, 2500])
def test_edge_after_the_watch_is_the_relock_acquisition(tmp_path, edge_to_arm_ns):
    # An edge that rises once corr's filter runs, before the follow step
    # (0.62 and 0.9 us) or after it (2.5 us), is the relock's acquisition:
    # the second it ends is K, and the streams are acquired at it.
    faults, testbench = stop_before(edge_to_arm_ns)
    plan = plan_of(make_case(tmp_path / "live", faults, seconds=5, testbench=testbench))
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "map", "map"]
    assert [p.pps_state for p in variant.plans] == [1, 4, 4, 1, 1]
    assert variant.plans[2].flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert plan.special["up"][3] == "forced"
    assert variant.valid_from[3] == 3 * PERIOD
    folder = make_case(tmp_path / "headers", faults, seconds=5, testbench={**testbench, "header_reads": 1})
    assert "late_tags" not in dict(Case(folder).plusargs())


def test_edge_at_the_arm_step_without_the_restart_needs_a_period_of_margin(tmp_path):
    # 0.65 us before the arm step is inside the span with the reference
    # back at the stop's end, and outside it when it may come a period later
    faults, _ = stop_before(-650)
    plan_of(make_case(tmp_path / "restart", faults, seconds=5, testbench={"ref_restart": 1}))
    with pytest.raises(ValueError, match="PPS edge 3 lies between"):
        plan_of(make_case(tmp_path / "grid", faults, seconds=5))


# With edge 3 missing and the reference lost from 120 us, a stop of about
# 107,670 ns puts the relock reset on the flywheel's boundary for edge 3.
@pytest.mark.parametrize("length_ns, outcome", [(107745, "closed"), (130000, "missing"),
                                                (107680, "within"), (107600, "after")])
def test_flywheel_boundary_before_the_relock_reset_is_counted(tmp_path, length_ns, outcome):
    faults = [{"kind": "reference_stop", "at_ns": 120000, "length_ns": length_ns}, {"kind": "pps_skip", "second": 3}]
    folder = make_case(tmp_path / "skip", faults, seconds=5, testbench={"ref_restart": 1, "header_reads": 1})
    if outcome in ("within", "after"):
        with pytest.raises(ValueError, match="not defined" if outcome == "within" else "after the relock reset"):
            plan_of(folder)
        return
    variant, = plan_of(folder).variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "header", "map"]
    assert [p.pps_state for p in variant.plans] == [1, 4, 4, 4, 1]
    ended = variant.plans[2]
    if outcome == "closed":
        # the relock closes the second that the boundary ended, and the
        # relock's second takes the next tag
        assert ended.flags == bits(FLAG_REFERENCE, FLAG_PARTIAL)
        assert dict(Case(folder).plusargs()).get("late_tags") == "3"
    else:
        assert ended.flags == bits(FLAG_REFERENCE, FLAG_PPS_MISSING)
    assert variant.plans[3].flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)


@pytest.mark.parametrize("length_ns", [107680, 107600])
def test_measured_boundary_before_the_relock_reset_is_counted(tmp_path, length_ns):
    # A placement that the estimate refuses, given from a run as 4 ns before
    # the reset, is counted like any boundary that corr sets before it.
    faults = [{"kind": "reference_stop", "at_ns": 120000, "length_ns": length_ns},
              {"kind": "pps_skip", "second": 3, "reset_after_ps": 4000}]
    folder = make_case(tmp_path / "skip", faults, seconds=5, testbench={"ref_restart": 1, "header_reads": 1})
    variant, = plan_of(folder).variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "header", "map"]
    assert variant.plans[2].flags == bits(FLAG_REFERENCE, FLAG_PARTIAL)
    assert variant.plans[3].flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert dict(Case(folder).plusargs()).get("late_tags") == "3"


@pytest.mark.parametrize("entry", [{"kind": "pps_skip", "second": 3, "reset_after_ps": 0},
                                   {"kind": "pps_skip", "second": 3, "reset_after_ps": -4000},
                                   {"kind": "pps_skip", "second": 3, "reset_after_ps": 4.0},
                                   {"kind": "pps_glitch", "at_ns": 100, "length_ns": 50, "reset_after_ps": 4000}])
def test_measured_placement_is_checked(entry):
    with pytest.raises(ValueError):
        parse_faults([entry])


@pytest.mark.parametrize("edge_to_arm_ns, late", [(-600, "3"), (177, "3"), (400, "3"), (-17760, "3"),
                                                   (-60000, None), (-21000, None)])
def test_late_tags_name_the_seconds_that_a_relock_closes(tmp_path, edge_to_arm_ns, late):
    faults, testbench = stop_before(edge_to_arm_ns)
    folder = make_case(tmp_path / "headers", faults, seconds=5, testbench={**testbench, "header_reads": 1})
    assert dict(Case(folder).plusargs()).get("late_tags") == late
    # whole maps are read within their own second, so nothing is late
    folder = make_case(tmp_path / "maps", faults, seconds=5, testbench=testbench)
    assert "late_tags" not in dict(Case(folder).plusargs())


def test_header_reads_compare_the_header_words_alone(tmp_path):
    case = make_case(tmp_path / "headers", [{"kind": "reference_stop", "at_ns": 120000, "length_ns": 150000}],
                     seconds=6, testbench={"header_reads": 1})
    _, variants = expected_results(case, workers=2)
    (_, maps, plans), = variants
    for (track, tag), (words, care) in maps.items():
        assert not care[16:].any()
        if plans[tag - 1].compare == "map":
            assert (care[:16] == 0xFFFFFFFF).all()

    # maps of 16 words pass, and a flipped bit of a compared header word fails
    folder = tmp_path / "run"
    logs = [s * PERIOD for s in range(8)]
    write_logs(folder, logs, logs)
    for (track, tag), (words, care) in maps.items():
        (folder / map_file_name(track, tag)).write_text("".join(f"{int(w):08x}\n" for w in words[:16]))
    code, lines = compare(case, folder)
    assert code == 0 and lines[-1] == "24 passed, 0 failed", lines
    words = maps[(2, 5)][0][:16].copy()
    words[13] ^= 1
    (folder / map_file_name(2, 5)).write_text("".join(f"{int(w):08x}\n" for w in words))
    code, lines = compare(case, folder)
    assert code == 1 and lines[-1] == "23 passed, 1 failed"
    assert any("track 2 tag 5 word 13" in line for line in lines)


def test_slips_between_a_marker_and_its_decision_are_remapped_at_the_next_marker(tmp_path):
    faults = [{"kind": "fe_runt", "front_end": "up", "at_ns": 160275},
              {"kind": "fe_stop", "front_end": "dn", "at_ns": 160306, "length_ns": 25}]
    variant, = plan_of(make_case(tmp_path / "late", faults, seconds=5)).variants(None)
    assert [p.compare for p in variant.plans] == ["map", "header", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_REACQUIRED, FLAG_INVALID)
    assert variant.plans[2].flags == bits(FLAG_REACQUIRED, FLAG_NOT_LOCKED, FLAG_INVALID)
    assert variant.plans[1].free == 0 and variant.plans[2].free == 0
    assert variant.valid_from[3] == 3 * PERIOD


def test_late_pps_step_leaves_two_flywheel_seconds_before_the_move(tmp_path):
    folder = make_case(tmp_path / "late", [{"kind": "pps_step", "second": 2, "step_ns": 16000}], seconds=6)
    plan = plan_of(folder)
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "map", "brief", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_PPS_MISSING) and variant.plans[1].pps_state == 2
    assert variant.plans[2].flags == bits(FLAG_PPS_MISSING) and variant.plans[2].pps_state == 3
    assert variant.plans[3].flags == bits(FLAG_REACQUIRED, FLAG_PARTIAL, FLAG_INVALID)
    assert variant.plans[3].pps_state == 3 and variant.plans[3].m2m == {"up": None, "dn": None}
    assert variant.fields["up"][2].m2m == 0 and variant.fields["up"][4].m2m == PERIOD
    assert variant.valid_from[4] == 3 * PERIOD + 640
    assert plan.shift_of(3) == 0 and plan.shift_of(4) == 640 - PERIOD
    assert plan.starts[4] - plan.starts[3] == 640

    assert ("brief_tags", "3") in fault_plusargs(plan.faults)

    with pytest.raises(ValueError, match="no compared second after the move"):
        plan_of(make_case(tmp_path / "end", [{"kind": "pps_step", "second": 3, "step_ns": 16000}], seconds=5))


def test_short_late_pps_step_gives_the_cut_second_a_tag_of_its_own(tmp_path):
    step = 188
    folder = make_case(tmp_path / "short", [{"kind": "pps_step", "second": 2, "step_ns": step * 25}], seconds=6)
    plan = plan_of(folder)
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "map", "brief", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_PPS_MISSING) and variant.plans[1].pps_state == 2
    # the move's boundary comes 324 slots before the flywheel's second ends on the reflected timeline
    assert variant.plans[2].flags == bits(FLAG_PPS_MISSING, FLAG_INVALID) and variant.plans[2].pps_state == 3
    assert variant.plans[3].flags == bits(FLAG_REACQUIRED, FLAG_PARTIAL, FLAG_INVALID)
    assert variant.plans[3].pps_state == 3 and variant.plans[3].m2m == {"up": None, "dn": None}
    assert variant.cut_from == [None, None, 3 * PERIOD + step, None, None, None]
    assert variant.valid_from[4] == 3 * PERIOD + step and plan.shift_of(4) == step - PERIOD
    assert ("brief_tags", "3") in fault_plusargs(plan.faults)

    # every track's tag 3 counts the slots read after the realignment, and tag 4 bit for bit from the move
    _, variants = expected_results(folder, workers=1)
    (_, maps, _), = variants
    for track in range(4):
        words, care = maps[(track, 3)]
        assert words[3] == 512 - step and words[2] == bits(FLAG_ANY, FLAG_PPS_MISSING, FLAG_INVALID)
        assert care[:16].all() and not care[16:].any()
        words, care = maps[(track, 5)]
        assert care.all() and words[3] == int(plan.windows[track][0])

    assert plan_of(make_case(tmp_path / "least", [{"kind": "pps_step", "second": 2, "step_ns": 850}],
                             seconds=6)).cut_reads == {2: 3 * PERIOD + 34}
    # from 512 slots on no direct read of the flywheel's second follows the move
    plan = plan_of(make_case(tmp_path / "long", [{"kind": "pps_step", "second": 2, "step_ns": 12800}], seconds=6))
    assert plan.cut_reads == {} and plan.plans[2].flags == bits(FLAG_PPS_MISSING)


@pytest.mark.parametrize("step, states", [(5, (3, 3)), (20, (3, 3)), (23, (3, 3)), (24, (3, 3)), (25, (2, 2)),
                                          (28, (2, 2)), (30, (2, 2)), (31, (2, 3)), (32, (2, 3)), (33, (2, 3))])
def test_step_under_the_boundary_offset_places_both_edges_against_the_flywheel(tmp_path, step, states):
    # Up to the decision slot (24 slots) edge 2 is recorded for tag 2 and edge 3 ends the flywheel's tag 3 with
    # no decision; after it both go unreported; from the slot before the boundary (31 slots) edge 2 is recorded
    # for the second that the flywheel's boundary starts.
    folder = make_case(tmp_path / "step", [{"kind": "pps_step", "second": 2, "step_ns": step * 25}], seconds=6)
    plan = plan_of(folder)
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map", "map", "brief", "header", "map", "map"]
    assert variant.plans[1].flags == bits(FLAG_PPS_MISSING)
    assert variant.plans[2].flags == bits(FLAG_PPS_MISSING, FLAG_INVALID)
    assert (variant.plans[1].pps_state, variant.plans[2].pps_state) == states
    assert variant.plans[3].flags == bits(FLAG_REACQUIRED, FLAG_PARTIAL, FLAG_INVALID)
    assert variant.plans[3].pps_state == 3 and variant.plans[3].m2m == {"up": None, "dn": None}
    assert variant.fields["up"][2].m2m == 0 and variant.fields["dn"][2].m2m == 0
    assert variant.cut_from[2] == 3 * PERIOD + step and variant.valid_from[4] == 3 * PERIOD + step
    assert plan.starts[4] - plan.starts[3] == step and plan.shift_of(4) == step - PERIOD
    assert ("brief_tags", "3") in fault_plusargs(plan.faults)

    # the flywheel's second counts every slot read after the move's realignment, in every track
    _, variants = expected_results(folder, workers=1)
    (_, maps, _), = variants
    for track in range(4):
        words, care = maps[(track, 3)]
        assert words[3] == 512 - step and words[2] == bits(FLAG_ANY, FLAG_PPS_MISSING, FLAG_INVALID)
        assert (words[1] >> 20) & 0xF == states[1] and words[8] == 0 and words[9] == 0
        assert care[:16].all() and not care[16:].any()


def test_late_step_inside_the_window_is_refused(tmp_path):
    with pytest.raises(ValueError, match="only an earlier step"):
        plan_of(make_case(tmp_path / "open", [{"kind": "pps_step", "second": 2, "step_ns": 4 * 25}], seconds=6))


def test_fast_reference_loss_gives_every_boundary_a_tag(tmp_path):
    # 6% fast gains 192 slots a second, past the flywheel's wait of P/32 = 100 and its boundary
    loss = [{"kind": "reference_stop", "at_ns": 210000, "length_ns": 210000}]
    folder = make_case(tmp_path / "fast", loss, seconds=10, testbench={"pll_free_ppm": 60000})
    plan = plan_of(folder)
    assert plan.extras == [4, 5]
    assert flywheel_edges(Case(folder), plan.faults[0]) == [4, 5]
    assert ("brief_tags", "4,6") in fault_plusargs(plan.faults, Case(folder))
    variant, = plan.variants(None)
    assert [p.compare for p in variant.plans] == ["map"] * 2 + ["header"] * 6 + ["map"] * 2
    for second in range(2, 8):
        assert variant.plans[second].pps_state == 4 and variant.plans[second].flags & bits(FLAG_REFERENCE)
    for second in (3, 5):
        assert variant.plans[second].flags == bits(FLAG_REFERENCE, FLAG_PPS_MISSING, FLAG_PARTIAL)
        assert plan.ending_edge(second) is None and variant.plans[second].m2m == {"up": None, "dn": None}
    for second in (4, 6):
        assert variant.plans[second].flags == bits(FLAG_REFERENCE, FLAG_PARTIAL)
        assert not variant.plans[second].free & bits(FLAG_PARTIAL, FLAG_REFERENCE)
    assert variant.plans[7].flags == bits(FLAG_REFERENCE, FLAG_REACQUIRED, FLAG_INVALID, FLAG_NOT_LOCKED)
    assert [plan.ending_edge(second) for second in (2, 4, 6, 7, 8, 9)] == [3, 4, 5, 6, 7, 8]
    assert plan.shift_of(8) == -2 * PERIOD and variant.valid_from[8] == 6 * PERIOD
    assert variant.fields["up"][8].m2m == PERIOD and variant.fields["up"][7].m2m == 0

    # the maps after the loss are those of the PPS seconds two below their tags
    _, variants = expected_results(folder, workers=1)
    (_, maps, _), = variants
    plain = make_case(tmp_path / "slow", loss, seconds=10)
    _, slow_variants = expected_results(plain, workers=1)
    (_, slow_maps, _), = slow_variants
    for track in range(4):
        assert (maps[(track, 9)][0][16:2064] == slow_maps[(track, 7)][0][16:2064]).all()
        assert maps[(track, 9)][0][0] == 9 and maps[(track, 5)][0][0] == 5

    # 1% fast keeps one second per PPS edge, and a gain near the limits is refused
    variant, = plan_of(plain).variants(None)
    assert plan_of(plain).extras == [] and [p.compare for p in variant.plans][:6] == ["map"] * 2 + ["header"] * 4
    with pytest.raises(ValueError, match="within 8 slots of the moved edge"):
        plan_of(make_case(tmp_path / "edge", loss, seconds=10, testbench={"pll_free_ppm": 40000}))
    with pytest.raises(ValueError, match="skipped PPS edge"):
        plan_of(make_case(tmp_path / "skip", loss + [{"kind": "pps_skip", "second": 5}], seconds=10,
                          testbench={"pll_free_ppm": 60000}))


# ---------------------------------------------------------------- comparison
def test_header_care_and_flag_names():
    care = header_care(bits(FLAG_PARTIAL))
    assert care[2] == 0xFFFFFFFF & ~bits(FLAG_PARTIAL) and care[3] == 0 and care[8] == 0
    assert care[100] == 0 and care[2064] == 0xFFFFFFFF and care[1] == 0xFFFFFFFF
    assert flag_names(bits(FLAG_ANY, FLAG_REACQUIRED)) == "ANY REACQUIRED" and flag_names(0) == "none"


def test_comparison_of_a_gap_case(tmp_path):
    case = make_case(tmp_path / "gap", [{"kind": "fe_stop", "front_end": "up", "at_ns": 120000,
                                          "length_ns": 100}])
    logs = [s * PERIOD for s in range(6)]
    _, variants = expected_results(case, workers=2)
    (_, maps, _), = variants

    good = tmp_path / "good"
    write_logs(good, logs, logs)
    write_maps(good, maps)
    code, lines = compare(case, good)
    assert code == 0 and lines[-1] == "16 passed, 0 failed"

    # REACQUIRED missing from the second of the gap
    bad = tmp_path / "flag"
    write_logs(bad, logs, logs)
    write_maps(bad, maps, flag_change({2}, clear=bits(FLAG_REACQUIRED)))
    code, lines = compare(case, bad)
    assert code == 1 and lines[-1] == "12 passed, 4 failed"
    assert any("FAIL track 0 tag 2 (header only): 1 of 27 compared words differ" == line for line in lines)
    assert any("word 2 (header 2 (flags)): expected 0x00000207 (ANY NOT_LOCKED REACQUIRED INVALID)" in line
               for line in lines)

    # a marker-to-marker count of P in the gap's second, and one bin after the realignment
    def change(track, tag, words):
        if tag == 2 and track == 1:
            words[8] = PERIOD
        if tag == 3 and track == 2:
            words[16 + 16 * 70 + 4] ^= 1
        return words

    bad = tmp_path / "count"
    write_logs(bad, logs, logs)
    write_maps(bad, maps, change)
    code, lines = compare(case, bad)
    assert code == 1 and lines[-1] == "14 passed, 2 failed"
    assert any("track 1 tag 2 word 8 (header 8 (direct marker-to-marker count)): expected 0x00000c7c" in line
               for line in lines)
    assert any("track 2 tag 3 word 1140 (lag 70 bin 4)" in line for line in lines)

    # a run without the fault fails the gap's second and the one after the realignment; the
    # second after that reads no direct sample older than the realignment
    healthy = tmp_path / "healthy"
    (healthy / "case").mkdir(parents=True)
    plain = json.loads((case / "case.json").read_text())
    del plain["faults"]
    (healthy / "case" / "case.json").write_text(json.dumps(plain))
    generate(healthy / "case")
    _, healthy_variants = expected_results(healthy / "case", workers=2)
    write_logs(healthy / "run", logs, logs)
    write_maps(healthy / "run", healthy_variants[0][1])
    code, lines = compare(case, healthy / "run")
    assert code == 1 and lines[-1] == "8 passed, 8 failed"
    assert any(line.startswith("FAIL track 0 tag 2 (header only)") for line in lines)
    assert any(line.startswith("FAIL track 3 tag 3:") for line in lines)


def test_comparison_takes_one_outcome_for_every_map(tmp_path):
    case = make_case(tmp_path / "stop", [{"kind": "fe_stop", "front_end": "up", "at_ns": 110000,
                                           "length_ns": 20000}])
    logs = [s * PERIOD for s in range(6)]
    _, variants = expected_results(case, workers=2)
    (confirm_label, confirm, _), (correct_label, correct, _) = variants
    assert "confirms" in confirm_label and "reacquires" in correct_label

    for name, maps in (("confirm", confirm), ("correct", correct)):
        folder = tmp_path / name
        write_logs(folder, logs, logs)
        write_maps(folder, maps)
        code, lines = compare(case, folder)
        assert code == 0 and lines[-1] == "16 passed, 0 failed", lines
        assert lines[0].startswith("model outcome: marker 2 of fe_up")

    # REACQUIRED in the header with the history of a confirmed alignment after it
    mixed = tmp_path / "mixed"
    write_logs(mixed, logs, logs)
    write_maps(mixed, confirm, flag_change({2}, add=bits(FLAG_REACQUIRED)))
    code, lines = compare(case, mixed)
    assert code == 1 and lines[-1] == "12 passed, 4 failed"


def test_header_reads_compare_the_sixteen_header_words(tmp_path):
    step = [{"kind": "pps_step", "second": 2, "step_ns": 4700}]
    case = make_case(tmp_path / "headers", step, seconds=6, testbench={"header_reads": 1})
    logs = [0, PERIOD] + [s * PERIOD + 188 for s in range(2, 8)]
    _, variants = expected_results(case, workers=2)
    (_, maps, _), = variants
    assert all(not care[16:].any() for _, care in maps.values())

    good = tmp_path / "good"
    write_logs(good, logs, logs)
    write_maps(good, maps)
    for path in good.glob("map_*.hex"):
        path.write_text("".join(path.read_text().splitlines(keepends=True)[:16]))
    code, lines = compare(case, good)
    assert code == 0 and lines[-1] == "24 passed, 0 failed", lines

    # a direct invalid count off by one in the flywheel's second, and the cut second's map missing
    def change(track, tag, words):
        if tag == 3 and track == 2:
            words[3] += 1
        return words

    bad = tmp_path / "bad"
    write_logs(bad, logs, logs)
    write_maps(bad, maps, change)
    for path in bad.glob("map_*.hex"):
        path.write_text("".join(path.read_text().splitlines(keepends=True)[:16]))
    (bad / "map_t0_tag4.hex").unlink()
    code, lines = compare(case, bad)
    assert code == 1 and lines[-1] == "22 passed, 2 failed", lines
    assert "FAIL track 0 tag 4 (header only): map_t0_tag4.hex missing" in lines
    assert any("track 2 tag 3 word 3 (header 3 (direct invalid count)): expected 0x00000144" in line for line in lines)

    # deviations of +1 and -2 in a header read without an alignment flag leave the streams 3 slots apart
    def deviate(track, tag, words):
        if tag == 1 and track == 0:
            words[7] = 0b1001
        return words

    apart = tmp_path / "apart"
    write_logs(apart, logs, logs)
    write_maps(apart, maps, deviate)
    for path in apart.glob("map_*.hex"):
        path.write_text("".join(path.read_text().splitlines(keepends=True)[:16]))
    code, lines = compare(case, apart)
    assert code == 1 and lines[-1] == "23 passed, 2 failed", lines
    assert any(line.startswith("FAIL alignment track 0 tag 1: no alignment flag") for line in lines)


def test_committed_fault_cases_are_valid():
    folders = sorted(path.parent for path in (REPO_DIR / "tb" / "directed").glob("*/case.json"))
    fault_cases = [folder for folder in folders if "faults" in json.loads((folder / "case.json").read_text())]
    assert len(fault_cases) >= 6
    for folder in fault_cases:
        case = Case(folder)
        case.check_timing()
        # a ctrl reset or a PLL relock case writes around its fault on purpose
        if all((fault.kind == "reset" and fault.domain == "ctrl") or fault.kind == "pll_relock"
               for fault in case.faults):
            continue
        assert all(write.second == -1 for write in case.writes())
