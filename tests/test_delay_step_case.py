# ============================================================================
# test_delay_step_case.py
# Delay steps in cases and the residual check
# ============================================================================

import pytest
import yaml

from model import cases, vectors

CASE = {
    "title": "step",
    "covers": [],
    "carrier_frame": 1024,
    "duration_us": 200,
    "seed": 1,
    "branches": [{"delay": 0.0}, {"delay": 16.0}],
}


def load(tmp_path, steps, **keys):
    table = dict(CASE, **keys)
    table["branches"] = [{"delay": 0.0}, {"delay": 16.0, "delay_steps": steps}]
    (tmp_path / "step.yaml").write_text(yaml.safe_dump(table))
    return cases.load("step", directory=str(tmp_path))


def test_steps_are_loaded(tmp_path):
    case = load(tmp_path, [{"at_us": 50, "delay": 15.0}, {"at_us": 80, "delay": 13},
                           {"at_us": 90, "delay": 13.1}],
                residual_check=True)
    steps = case.channel.branches[1].delay_steps
    assert [s.time for s in steps] == pytest.approx([50e-6, 80e-6, 90e-6])
    assert [s.delay for s in steps] == [15.0, 13.0, 13.1]
    assert case.residual_check


@pytest.mark.parametrize("steps", [
    [{"at_us": 50, "delay": 16.0}],
    [{"at_us": 50, "delay": 15.0}, {"at_us": 60, "delay": 15.0}],
    [{"at_us": 50, "delay": 17.0}],
    [{"at_us": 50, "delay": 15.0}, {"at_us": 40, "delay": 14.0}],
    [{"at_us": 50}],
    [{"at_us": 50, "delay": 15.0, "depth_db": 3}],
])
def test_bad_steps_are_refused(tmp_path, steps):
    with pytest.raises(cases.CaseError):
        load(tmp_path, steps)


def row(timing, phase, snr=(30.0, 30.0)):
    return dict(carrier=0, tick=100, time=1e-3, branch=1, timing=timing, phase=phase,
                snr=list(snr), held=min(snr) >= vectors.FLOOR_DB - 0.01)


def test_residual_check_holds_the_bar():
    vectors.check_residuals([row(0.031, 0.9), row(-0.031, -0.9)], True)
    vectors.check_residuals([row(0.2, 5.0, snr=(30.0, 15.0))], True)
    vectors.check_residuals([row(0.0322, 0.0)], False)
    for bad in (row(0.0322, 0.0), row(-0.04, 0.0), row(0.0, 1.1), row(0.0, -1.1)):
        with pytest.raises(vectors.ResidualError):
            vectors.check_residuals([row(0.0, 0.0), bad], True)
