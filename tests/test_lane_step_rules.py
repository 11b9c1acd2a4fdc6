# ============================================================================
# test_lane_step_rules.py
# Step rules of the lane control's loop and step test
# ============================================================================

import pytest

from model import lane_control as lc
from test_lane_control import (FLOOR_QUALITY, LEAST_PHASE, LEAST_TIMING, LOG2, TESTED, frame,
                               fresh_standby, held, loop, measurement, phase_bound,
                               primed_standby, raw_timing, ready_standby, relocked,
                               switch_to_branch_1, timing_above, timing_bound)

GEAR_SHIFTS  = {0: (0, 2), 1: (1, 4), 2: (2, 6), 3: (3, 8), 4: (4, 10)}   # Gp, Gr
LOCK_TIMING  = 8192             # 1/4 sample, a step in LOCK
LOCK_PHASE   = 1 << 27          # 11.25 degrees
HOLD_TIMING  = 4096
HOLD_PHASE   = 1 << 26
GATE         = 52               # least window quality W of a tested frame, 13 dB
PULL_TIMING  = 3 * LEAST_TIMING
PULL_PHASE   = 3 * LEAST_PHASE


def gear_terms(gear, tau, phi):
    """p, theta, dR and dW of a loop stage frame in gear."""
    gp, gr = GEAR_SHIFTS[gear]
    return tau << (25 - gp), -(phi >> gp), tau << (25 - gr - LOG2), -(phi >> (gr + LOG2))


def standby_in(gear, primed=True):
    control, standby = primed_standby() if primed else fresh_standby()
    standby.stage, standby.gear = lc.LOOP_STAGE, gear
    standby.state = lc.LOCK if gear < 2 else lc.TRACK
    control.aligned = gear == 4
    return control, standby


def switching_lane():
    """Primed lane whose branch 1 standby is READY for a switch from branch 0."""
    control, standby = primed_standby()
    control.branches[0].state = lc.TRACK
    return control, standby, control.branches[0]


# ---- Steps in LOCK ----

LOCK_FRAMES = [
    (LOCK_TIMING + 1, 0, True), (-LOCK_TIMING - 2, 0, True), (LOCK_TIMING, 0, False),
    (0, LOCK_PHASE + 1, True), (0, -LOCK_PHASE - 1, True), (0, LOCK_PHASE, False),
    (0, -LOCK_PHASE, False), (LOCK_TIMING + 1, -LOCK_PHASE - 1, True), (-700, 3_000_000, False)]


@pytest.mark.parametrize("gear", [0, 1])
@pytest.mark.parametrize("tau, phi, step", LOCK_FRAMES)
def test_lock_step_moves_p_and_theta_only(gear, tau, phi, step):
    control, standby = standby_in(gear, primed=False)
    terms = frame(control, standby, tau=tau, phi=phi)
    assert terms == ((tau << 25, -phi, 0, 0) if step else gear_terms(gear, tau, phi))

    # the gear goes on
    assert standby.state == lc.LOCK and standby.stage == lc.LOOP_STAGE
    assert standby.gear == gear and standby.count == 1


def test_lock_step_counts_as_a_gear_0_frame():
    control, standby = standby_in(0, primed=False)
    for _ in range(7):
        frame(control, standby, tau=200)
    assert standby.gear == 0
    frame(control, standby, tau=-20_000)
    assert standby.state == lc.LOCK and standby.gear == 1 and standby.count == 0


def test_lock_step_restarts_the_last_four_frames_of_gear_1():
    control, standby = standby_in(1, primed=False)
    for _ in range(7):
        frame(control, standby, tau=200)
    frame(control, standby, phi=-(1 << 28))
    assert standby.gear == 1 and standby.count == 8
    for _ in range(3):
        frame(control, standby, tau=200)
        assert standby.gear == 1
    frame(control, standby, tau=200)
    assert standby.state == lc.TRACK and standby.gear == 2


# ---- Steps in TRACK ----

HOLD_FRAMES = [
    (HOLD_TIMING + 1, 0, True), (-HOLD_TIMING - 2, 0, True), (HOLD_TIMING, 0, False),
    (0, HOLD_PHASE + 1, True), (0, -HOLD_PHASE - 1, True), (0, HOLD_PHASE, False),
    (0, -HOLD_PHASE, False)]


@pytest.mark.parametrize("gear", [2, 3, 4])
@pytest.mark.parametrize("tau, phi, outside", HOLD_FRAMES)
def test_track_frame_outside_the_hold_bounds_leaves_r_and_omega(gear, tau, phi, outside):
    # untested, so that the hold bounds alone act
    control, standby = standby_in(gear)
    control.step_quality = FLOOR_QUALITY << 2
    p, theta, d_r, d_w = frame(control, standby, tau=tau, phi=phi, quality=FLOOR_QUALITY)
    expected = gear_terms(gear, tau, phi)
    assert (p, theta) == expected[:2]
    assert (d_r, d_w) == ((0, 0) if outside else expected[2:])
    assert standby.state == lc.TRACK and standby.gear == gear


@pytest.mark.parametrize("gear", [2, 3, 4])
@pytest.mark.parametrize("tau, phi", [(3073, 0), (-3073, 0), (0, 4 * LEAST_PHASE + 1),
                                      (3073, PULL_PHASE + 1)])
def test_track_frame_that_finds_a_step_leaves_r_and_omega(gear, tau, phi):
    # inside the hold bounds, with the frames before it at zero
    control, standby = standby_in(gear)
    terms = frame(control, standby, tau=tau, phi=phi)
    assert relocked(control, standby)
    assert terms == gear_terms(gear, tau, phi)[:2] + (0, 0)


# ---- Window quality ----

@pytest.mark.parametrize("side", ["active", "standby"])
@pytest.mark.parametrize("back", [0, 1, 2, 3, 4])
def test_window_quality_spans_the_four_summed_frames(side, back):
    # One pilot at 51 back frames before a T4 of 3073
    control, standby = primed_standby()
    for number in range(5):
        low = number == 4 - back
        active = 51 if low and side == "active" else 80
        measured = 51 if low and side == "standby" else 80
        tau = 3073 if number == 4 else 0
        loop(control, standby, measurement(quality=active),
             measurement(timing=raw_timing(tau), quality=measured))
    assert control.step_quality >= TESTED
    assert relocked(control, standby) if back == 4 else held(control, standby)


@pytest.mark.parametrize("quality, tested", [(GATE - 1, False), (GATE, True)])
def test_window_gate_holds_a_frame_with_a_clear_q(quality, tested):
    # T4 beyond 4 Bt of the least spread at W of 52, outside the hold bounds
    control, standby = primed_standby()
    tau = timing_above(4 * timing_bound(3 << 23))
    loop(control, standby, measurement(), measurement(timing=raw_timing(tau), quality=quality))
    assert control.step_quality >= TESTED
    assert relocked(control, standby) if tested else held(control, standby)


@pytest.mark.parametrize("missing", ["active", "standby"])
def test_frame_without_both_pilots_leaves_the_window_quality(missing):
    # Q takes the missing pilot's quality of 0, W does not.
    control, standby = primed_standby()
    loop(control, standby, measurement(found=missing != "active"),
         measurement(found=missing != "standby"))
    assert control.step_quality == 240
    frame(control, standby, tau=3073)
    assert control.step_quality == 260
    assert relocked(control, standby)


SPREAD_ROWS = [(80, 0), (76, 0), (75, 1 << 23), (68, 1 << 23), (67, 1 << 24), (56, 1 << 24),
               (55, 3 << 23), (GATE, 3 << 23)]


@pytest.mark.parametrize("window, least", SPREAD_ROWS)
def test_window_quality_sets_the_least_spread(window, least):
    timing = 4 * timing_bound(least)
    phase = 4 * phase_bound(least)
    for tau, phi, found in ((timing, 0, False), (timing_above(timing), 0, True),
                            (0, phase, False), (0, phase + 1, True)):
        control, standby = primed_standby()
        frame(control, standby, tau=tau, phi=phi, quality=window)
        assert relocked(control, standby) if found else held(control, standby), (tau, phi)

        # S itself stays at zero
        assert control.spread == 0


def test_spread_above_the_least_spread_sets_the_bounds():
    spread = 1 << 25
    phase = 4 * phase_bound(spread)
    for phi, found in ((phase, False), (phase + 1, True)):
        control, standby = primed_standby()
        control.spread = spread
        frame(control, standby, phi=phi, residual=spread, quality=55)
        assert control.spread == spread
        assert relocked(control, standby) if found else held(control, standby)


# ---- Pull ----

@pytest.mark.parametrize("gear", [2, 3, 4])
@pytest.mark.parametrize("tau, pulled", [(PULL_TIMING, False), (PULL_TIMING + 1, True),
                                         (-PULL_TIMING, False), (-PULL_TIMING - 1, True)])
def test_timing_sum_beyond_three_bounds_pulls_p(gear, tau, pulled):
    control, standby = standby_in(gear)
    terms = frame(control, standby, tau=tau)
    expected = gear_terms(gear, tau, 0)
    if pulled:
        expected = (tau << 23,) + expected[1:]
    assert terms == expected
    assert standby.state == lc.TRACK and standby.gear == gear


@pytest.mark.parametrize("gear", [2, 3, 4])
@pytest.mark.parametrize("phi, pulled", [(PULL_PHASE, False), (PULL_PHASE + 1, True),
                                         (-PULL_PHASE, False), (-PULL_PHASE - 1, True)])
def test_phase_sum_beyond_three_bounds_pulls_theta(gear, phi, pulled):
    control, standby = standby_in(gear)
    terms = frame(control, standby, phi=phi)
    expected = gear_terms(gear, 0, phi)
    if pulled:
        expected = (expected[0], -(phi >> 2)) + expected[2:]
    assert terms == expected
    assert standby.state == lc.TRACK and standby.gear == gear


def test_pull_follows_the_sums_and_takes_the_frame_error():
    # T4 of 2350 and P4 of 27,500,000, the fourth frame after reset
    control, standby = ready_standby()
    for _ in range(3):
        frame(control, standby, tau=780, phi=9_500_000)
    tau, phi = 10, -1_000_000
    terms = frame(control, standby, tau=tau, phi=phi)
    assert terms == (tau << 23, -(phi >> 2)) + gear_terms(4, tau, phi)[2:]
    assert held(control, standby)


@pytest.mark.parametrize("case", ["q", "window", "step"])
def test_pull_needs_a_tested_frame_without_a_step(case):
    control, standby = standby_in(4)
    tau, phi, quality = PULL_TIMING + 1, PULL_PHASE + 1, 80
    if case == "q":
        control.step_quality, quality = FLOOR_QUALITY << 2, FLOOR_QUALITY
    elif case == "window":
        quality = GATE - 1
    else:
        tau = 3073
    p, theta, _, _ = frame(control, standby, tau=tau, phi=phi, quality=quality)
    assert (p, theta) == gear_terms(4, tau, phi)[:2]
    assert relocked(control, standby) if case == "step" else held(control, standby)


# ---- Hitless switch ----

def test_hitless_switch_negates_the_earlier_values_within_their_widths():
    control, _, _ = switching_lane()
    control.recent = [(-(1 << 17), -(1 << 31)), (1234, -56_789), ((1 << 17) - 1, (1 << 31) - 1)]
    control.baseline = (-(1 << 17), -(1 << 31))
    control.recent_quality = [80, 61, 52]
    control.spread = 12_345_678
    switch_to_branch_1(control)
    assert control.recent == [(-(1 << 17), -(1 << 31)), (-1234, 56_789),
                              (1 - (1 << 17), 1 - (1 << 31))]
    assert control.baseline == (-(1 << 17), -(1 << 31))
    assert control.recent_quality == [80, 61, 52]
    assert control.spread == 12_345_678


# The earlier phases of 10,000,000 read -10,000,000 after the switch, so
# P4 = last - 30,000,000 against 4 Bp of 35,651,584.
@pytest.mark.parametrize("last, found", [(-5_651_584, False), (-5_651_585, True)])
def test_hitless_switch_negates_the_earlier_phases(last, found):
    control, new, old = switching_lane()
    for _ in range(3):
        frame(control, new, phi=10_000_000)
    assert held(control, new)
    switch_to_branch_1(control)
    frame(control, old, phi=last)
    assert relocked(control, old) if found else held(control, old)


# Three frames at 15 dB before the switch give W of 60 after it, so 4 Bt is 5632.
@pytest.mark.parametrize("tau, found", [(5632, False), (timing_above(5632), True)])
def test_hitless_switch_keeps_the_earlier_qualities(tau, found):
    control, new, old = switching_lane()
    for _ in range(3):
        frame(control, new, quality=FLOOR_QUALITY)
    switch_to_branch_1(control)
    frame(control, old, tau=tau)
    assert control.step_quality >= TESTED
    assert relocked(control, old) if found else held(control, old)
