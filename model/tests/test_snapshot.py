# ============================================================================
# test_snapshot.py -- snapshot words, status, clamp and missed arms
# ============================================================================

import numpy as np
import pytest

from irc_model import Beam
from irc_model.snapshot import (CONTROL_DONE, CONTROL_ARMED, CONTROL_MISSED, SNAP_SLOTS, SNAP_WORDS, SnapControl,
                                 capture, first_index, is_missed, snapshot_words)

PERIOD = 3200


def counting_beams(length, salt):
    """Four beams whose samples encode their index, so a word names its slot."""
    index = np.arange(length)
    beams = []
    for beam in range(4):
        value = (index * 7 + beam * 5 + salt) % 256
        sample_i = ((value >> 4) ^ 8) - 8
        sample_q = ((value & 15) ^ 8) - 8
        beams.append(Beam(sample_i, sample_q))
    return beams


def byte_of(beams, beam, index):
    return ((int(beams[beam].i[index]) & 15) << 4) | (int(beams[beam].q[index]) & 15)


def test_layout_of_one_slot():
    direct = counting_beams(8 * PERIOD, 1)
    reflected = counting_beams(8 * PERIOD, 2)
    words, status = snapshot_words(direct, reflected, 1000)
    assert len(words) == SNAP_WORDS and status == 0
    for slot in (0, 1, 2047, SNAP_SLOTS - 1):
        for beam in range(4):
            assert (int(words[2 * slot]) >> (8 * beam)) & 255 == byte_of(direct, beam, 1000 + slot)
            assert (int(words[2 * slot + 1]) >> (8 * beam)) & 255 == byte_of(reflected, beam, 1000 + slot)


def test_known_word():
    beams = [Beam([-8, 7], [7, -1]), Beam([0, 1], [-1, 2]), Beam([3, -3], [4, -4]), Beam([-1, 0], [0, 0])]
    words, _ = snapshot_words(beams, beams, -4094)
    # slot 4094 is index 0: beam 0 0x87, beam 1 0x0f, beam 2 0x34, beam 3 0xf0
    assert int(words[2 * 4094]) == 0xF0340F87
    assert int(words[2 * 4095 + 1]) == 0x00DC127F


def test_invalid_samples_read_zero_and_set_their_beam():
    direct = counting_beams(8 * PERIOD, 3)
    reflected = counting_beams(8 * PERIOD, 4)
    direct[2].valid[5000] = False
    reflected[1].valid[5000 + SNAP_SLOTS - 1] = False
    reflected[3].valid[4999] = False
    words, status = snapshot_words(direct, reflected, 5000)
    assert status == 0b0010_0100
    assert (int(words[0]) >> 16) & 255 == 0
    assert (int(words[2 * (SNAP_SLOTS - 1) + 1]) >> 8) & 255 == 0
    assert int(words[2]) == int(snapshot_words(direct, reflected, 5001)[0][0])


def test_indices_before_the_first_sample_are_invalid():
    beams = counting_beams(SNAP_SLOTS, 0)
    words, status = snapshot_words(beams, beams, -1)
    assert status == 0xFF and int(words[0]) == 0 and int(words[1]) == 0


def test_offset_is_clamped_to_the_period():
    assert first_index(9600, 0, PERIOD) == 9600
    assert first_index(9600, PERIOD - 1, PERIOD) == 9600 + PERIOD - 1
    assert first_index(9600, PERIOD, PERIOD) == 9600 + PERIOD - 1
    assert first_index(9600, 0xFFFFFFFF, PERIOD) == 9600 + PERIOD - 1
    with pytest.raises(ValueError):
        first_index(0, 1 << 32, PERIOD)


def test_capture_runs_on_into_the_next_second():
    direct = counting_beams(8 * PERIOD, 5)
    reflected = counting_beams(8 * PERIOD, 6)
    words, _ = capture(direct, reflected, PERIOD, 3, 3000)
    late, _ = snapshot_words(direct, reflected, 2 * PERIOD + 3000)
    assert np.array_equal(words, late)
    # slot 200 is sample 0 of the second with tag 4
    assert int(words[400]) & 255 == byte_of(direct, 0, 3 * PERIOD)
    with pytest.raises(ValueError):
        capture(direct, reflected, PERIOD, 8, 3000)


def test_missed_when_the_count_has_reached_the_tag():
    assert is_missed(5, 5) and is_missed(6, 5) and is_missed(0, 0)
    assert not is_missed(4, 5) and not is_missed(0, 1)


def test_cancel_clears_only_an_armed_unit():
    control = SnapControl()
    assert control.arm()
    control.cancel()
    assert control.control() == 0 and control.status == 0
    assert control.arm() and control.taken(3, 5)
    control.complete(0x24)
    control.cancel()
    assert control.control() == CONTROL_DONE and control.status == 0x24


def test_arm_ignored_while_armed():
    control = SnapControl()
    assert control.arm() and not control.arm()
    assert control.control() == CONTROL_ARMED


def test_corr_reset_ends_a_pending_arm_as_missed():
    control = SnapControl()
    control.arm()
    control.corr_reset()
    # the restarted count is below the tag, but the arm is still missed
    assert not control.taken(1, 31)
    assert control.control() == CONTROL_MISSED and control.status == 0


def test_corr_reset_leaves_a_finished_result():
    control = SnapControl()
    control.arm()
    assert control.taken(2, 3)
    control.complete(0x0F)
    control.corr_reset()
    assert control.control() == CONTROL_DONE and control.status == 0x0F


def test_ctrl_reset_clears_everything():
    control = SnapControl()
    control.arm()
    control.ctrl_reset()
    assert control.control() == 0 and not control.restarted
