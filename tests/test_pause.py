# ---------------------------------------------------------------------------
# test_pause.py : request schedule of the release 1.4 model
# ---------------------------------------------------------------------------

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import genk_ae_model as model  # noqa: E402
from genk_ae_pause import PauseEngine  # noqa: E402

STATE_HIGH = (1 << 23) - 1


def engine(clamping):
    """Every lane updates index 0 alone; the lanes in clamping start at the
    high rail and are pushed up, the others are not moved."""
    result = PauseEngine(model.LAGS)
    for lane in range(model.LANES):
        result.set_mask(lane, 1)
        result.set_state(lane, 0, STATE_HIGH if lane in clamping else 0)
    return result


def burst(engine, lane, clamping):
    push = 1 << 20 if lane in clamping else 0
    analysis = model.Analysis((0, 0, 0), [], [push] * model.LAGS, 0, 0)
    engine.update(lane, analysis)


def serve(engine, schedule, clamping, limit=20):
    lanes = []
    while len(lanes) < limit:
        lane = engine.next_request(schedule)
        if lane is None:
            break
        burst(engine, lane, clamping)
        lanes.append(lane)
    return lanes


def test_lane_alone_gets_one_more_update():
    clamping = {2}
    pause = engine(clamping)
    pause.set_ctrl(0x3)
    assert serve(pause, 1 << 2, clamping) == [2, 2]
    assert pause.saturated == 1 << 2


def test_round_robin_skips_a_clamped_lane_at_once():
    clamping = {3}
    pause = engine(clamping)
    pause.set_ctrl(0x3)
    assert serve(pause, 0x0F, clamping, limit=9) == [0, 1, 2, 3, 0, 1, 2, 0, 1]


def test_last_lane_to_clamp_gets_one_more():
    clamping = {0, 1, 3}
    pause = engine(clamping)
    pause.set_ctrl(0x3)
    assert serve(pause, 0x0B, clamping) == [0, 1, 3, 3]


def test_clears_bring_lanes_back_in_round_robin_order():
    clamping = {0, 1, 3}
    pause = engine(clamping)
    pause.set_ctrl(0x3)
    serve(pause, 0x0B, clamping)
    pause.settle()
    pause.clear_saturated(0x09, 0x1)
    assert serve(pause, 0x0B, clamping) == [0, 3, 3]
    pause.settle()
    pause.clear_saturated(0xFF, 0xE)
    assert serve(pause, 0x0B, clamping) == []
    pause.set_ctrl(0x1)
    assert serve(pause, 0x0B, clamping, limit=4) == [0, 1, 3, 0]


def test_flags_do_not_pause_without_pause_clamped():
    clamping = {1, 2}
    pause = engine(clamping)
    pause.set_ctrl(0x1)
    assert serve(pause, 0x07, clamping, limit=6) == [0, 1, 2, 0, 1, 2]
    assert pause.saturated == 0x06


def test_core_reset_clears_pause_and_restarts_at_lane_0():
    clamping = {4}
    pause = engine(clamping)
    pause.set_ctrl(0x3)
    assert serve(pause, 1 << 4, clamping) == [4, 4]
    pause.reset_core()
    assert (pause.pause_clamped, pause.saturated, pause.last_request) == (0, 0, None)
    assert pause.next_request(0x30) == 4
