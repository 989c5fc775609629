import tomllib

import pytest

import taa_model as model


def test_offered_load():
    assert model.offered_load() == pytest.approx(3.476, abs=5e-4)
    assert model.offered_load() == pytest.approx(8 * 4096 / (2192 * 4.3))


def test_offered_load_scales_with_groups():
    assert model.offered_load(groups=1) == pytest.approx(3.476 / 8, abs=1e-4)


def test_offered_load_meets_locked_goal(root):
    limits = tomllib.loads((root / "signoff" / "duisburg_taa.limits.toml").read_text())
    goals = {goal["figure"]: goal for goal in limits["goal"]}
    goal = goals["bench_output_samples_per_cycle"]["min"]
    assert goal == 3.46
    assert model.offered_load() > goal


def test_live_pacing():
    assert model.live_cycles_per_word() == pytest.approx(4.315, abs=1e-3)
    assert round(model.live_cycles_per_word(), 1) == 4.3


def test_group_spread():
    assert model.spread_samples() == 7373
