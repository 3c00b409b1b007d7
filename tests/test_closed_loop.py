# ---------------------------------------------------------------------------
# test_closed_loop.py : adaptation against a lane model lowers the metric
# ---------------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import genk_ae_model as model  # noqa: E402

LANE = 3
BURSTS = 10

# Lane channel in sample LSBs per PAM4 level unit
CURSORS = (24.0, 6.0, 2.0)
RESIDUAL_ISI = {-2: 3.0, 5: 4.0, 9: -2.0}
NOISE = 1.5


def lane_samples(codes, cursors, ffe, rng):
    """FFE output of the lane model: channel cursors plus residual ISI left
    by its FFE taps, with uniform noise, rounded and clipped to 8 bits."""
    levels = [model.level(c) for c in codes]
    samples = []
    for n in range(len(levels)):
        value = 0.0
        for k, c in enumerate(cursors):
            if n - k >= 0:
                value += c * levels[n - k]
        for lag, isi in RESIDUAL_ISI.items():
            if 0 <= n - lag < len(levels):
                value += (isi + ffe.get(lag, 0.0)) * levels[n - lag]
        value += rng.uniform(-NOISE, NOISE)
        samples.append(max(-128, min(127, int(round(value)))))
    return samples


def run_lane(ffe_sign):
    """Adapt one lane over several bursts. The lane takes the cursors as they
    are and applies ffe_sign times each FFE value to its taps (-1 is the
    specified convention: the lane subtracts). Returns the metric per burst."""
    rng = random.Random(7)
    engine = model.Engine()
    engine.set_step(0x00060402)
    engine.set_mask(LANE, (1 << model.LAGS) - 1)
    engine.set_state(LANE, 4, (4 * 20) << 14)

    metrics = []
    for _ in range(BURSTS):
        ffe = {}
        for j in range(model.LAGS):
            lag = j - 4
            if lag in (0, 1, 2):
                continue
            value = model.signed(model.tap_round(engine.states[LANE][j]), 10)
            ffe[lag] = ffe_sign * value / 4.0
        codes = [rng.randrange(4) for _ in range(model.SYMBOLS)]
        samples = lane_samples(codes, CURSORS, ffe, rng)
        words = model.pack_burst(samples, codes)
        analysis, _ = engine.run_burst(LANE, words)
        metrics.append(analysis.metric)
    return metrics


def test_metric_falls_when_lane_subtracts_ffe_values():
    metrics = run_lane(ffe_sign=-1)
    assert metrics[-1] < metrics[0] / 4, metrics
    assert metrics[-1] <= min(metrics[:3]), metrics


def test_metric_does_not_fall_when_lane_adds_ffe_values():
    # The opposite convention must be seen to fail, so the check above can
    # tell the two apart.
    subtracted = run_lane(ffe_sign=-1)
    added = run_lane(ffe_sign=+1)
    assert added[-1] > 2 * subtracted[-1], (added, subtracted)
