# ============================================================================
# test_model_v2.py : second estimator and soft-bit scale of the model
# ============================================================================

from dataclasses import replace

import numpy as np
import pytest

from model import ber, combiner, formats, receiver, vectors
from model import estimator as est

import estimator_bench as bench

SYMBOL_RATE = 28000.0


def cfg(**fields):
    base = dict(n_symb=14, add_dmrs=0, reps_log2=3, payload_bits=20)
    base.update(fields)
    return formats.UserConfig(**base)


def run_v2(scenario, tables, **options):
    """Every item of a scenario through the second estimator; outputs by context."""
    model = est.EstimatorV2(tables, **options)
    outputs = {}
    for grid, items in zip(scenario.grids, scenario.items):
        for item in items:
            outputs.setdefault(item.context, []).append(model.process(item, grid))
    return model, outputs


def slope_hz(dtheta):
    return est.wrap_signed(dtheta) / 65536 * SYMBOL_RATE


def stored_channel(model, user, hop, theta0, tables):
    """Store words of one user and hop group turned to symbol 0 of the item's slot."""
    words = np.concatenate([model.store[unit, hop] for unit in user.units[:user.cfg.prbs]],
                           axis=1)
    values = (words[..., 0] + 1j * words[..., 1]) * np.exp(2j * np.pi * theta0 / 65536)
    return values


def true_channel(user, hop, repetition):
    """Flat channel of the bench at symbol 0 of a repetition, with the window advance."""
    k = np.arange(12 * user.cfg.prbs)
    drift = np.exp(2j * np.pi * user.frequency * repetition * 14 / SYMBOL_RATE)
    window = np.exp(-2j * np.pi * 36 * k / 1024)
    return bench.GRID_SCALE * user.channel[hop][:, None] * window[None, :] * drift


# ============================================================================
# Offset and channel
# ============================================================================

TRACKED_USERS = [
    dict(cfg=cfg(n_prb=1, hop_id=17), context=0, column=0, units=[0], frequency=300.0),
    dict(cfg=cfg(n_prb=2, hop_id=40, group_hopping=1), context=1, column=2, units=[1, 2],
         frequency=-1300.0),
    dict(cfg=cfg(n_prb=1, hop_id=9, add_dmrs=1, n_symb=12), context=2, column=5, units=[3],
         frequency=1700.0),
    dict(cfg=cfg(n_prb=2, n_symb=4, start_symbol=3, hop_id=5), context=3, column=7, units=[4, 5],
         frequency=-350.0),
]


@pytest.fixture(scope="module")
def tracked(tables):
    scenario = bench.build_scenario(TRACKED_USERS, slot_count=8, first_slot=20474, seed=21,
                                    snr_db=10.0, tables=tables)
    return scenario, run_v2(scenario, tables)


@pytest.mark.parametrize("index", range(len(TRACKED_USERS)))
def test_offset_converges_beyond_one_alias(tracked, index):
    scenario, (model, outputs) = tracked
    user = scenario.users[index]
    final = slope_hz(outputs[user.context][-1].dtheta)
    assert abs(final - user.frequency) < 15.0, (user.frequency, final)


@pytest.mark.parametrize("index", range(len(TRACKED_USERS)))
def test_store_holds_the_channel_of_the_slot(tracked, tables, index):
    scenario, (model, outputs) = tracked
    user = scenario.users[index]
    last = len(scenario.grids) - 1
    theta0 = outputs[user.context][last].theta0
    estimate = stored_channel(model, user, last & 1, theta0, tables)
    truth = true_channel(user, last & 1, last)
    error = np.sum(np.abs(estimate - truth) ** 2) / np.sum(np.abs(truth) ** 2)
    assert error < 0.01, error


def test_fine_step_is_unwrapped_with_the_coarse_slope():
    truth = 1300.0 / SYMBOL_RATE * 65536
    step = int(round(28 * truth)) & 0xFFFF
    fine = tuple(int(v) for v in np.asarray(est.phasor(step)).ravel())
    near = est.resolve_slope(int(truth) + 300, fine)
    far = est.resolve_slope(int(truth) + 1500, fine)
    assert abs(near - truth) < 3
    assert abs(far - truth - 65536 / 28) < 3
    assert est.resolve_slope(812, (0, 0)) == 812


# ============================================================================
# Format 4 users sharing a PRB
# ============================================================================

def test_shared_format4_users_get_their_own_channel(tables):
    specs = [dict(cfg=cfg(format4=1, occ_len4=1, occ_index=index, hop_id=71, group_hopping=1),
                  context=10 + index, column=3, units=[20 + index], frequency=offset)
             for index, offset in enumerate((100.0, -300.0, 500.0, 0.0))]
    scenario = bench.build_scenario(specs, slot_count=4, first_slot=137, seed=4, snr_db=20.0,
                                    tables=tables)
    model, outputs = run_v2(scenario, tables)
    last = len(scenario.grids) - 1
    for user in scenario.users:
        estimate = stored_channel(model, user, last & 1, outputs[user.context][last].theta0,
                                  tables)
        truth = true_channel(user, last & 1, last)
        error = np.sum(np.abs(estimate - truth) ** 2) / np.sum(np.abs(truth) ** 2)
        assert error < 0.01, (user.cfg.occ_index, error)


# ============================================================================
# Noise and soft-bit scale
# ============================================================================

@pytest.mark.parametrize("snr_db", [-10.0, 0.0, 10.0])
def test_noise_power_from_the_residual(tables, snr_db):
    spec = [dict(cfg=cfg(n_prb=4, hop_id=3), context=0, column=0, units=[0, 1, 2, 3],
                 frequency=0.0)]
    scenario = bench.build_scenario(spec, slot_count=1, first_slot=10, seed=5, snr_db=snr_db,
                                    tables=tables)
    model = est.EstimatorV2(tables)
    item = scenario.items[0][0]
    layout = est.Layout(item.cfg, item.slot, tables)
    terms = model.terms(item, scenario.grids[0], layout)
    energy, _ = model.residual(terms, model.bins(terms, layout))
    freedom = 4 * layout.count * layout.prbs * 11
    measured = energy / (12 * freedom)
    expected = bench.GRID_SCALE ** 2 * 10 ** (-snr_db / 10) + 1 / 6
    assert measured == pytest.approx(expected, rel=0.15)


def test_estimate_weight_grows_with_the_averaged_elements():
    weights = [est.estimate_weight(64, count) for count in (24, 48, 72, 96)]
    assert weights == sorted(weights)
    assert weights[0] == round(65536 * 0.25 * 24 / (0.25 * 25 + 1))
    assert est.estimate_weight(64, None) == est.WEIGHT_ONE


def test_slot_weights_are_relative_to_the_last_slot():
    scale = est.UserScale(0, 40000, 10, rho=1, last_weight=est.estimate_weight(1, 96))
    gains = [scale.slot_gain(count) for count in (24, 48, 72, 96)]
    assert gains[-1] == 40000
    assert gains == sorted(gains)
    assert gains[0] > 40000 // 5


def level_curve(level):
    return ber.Curve("R=2", (ber.format3(reps_log2=1, llr_shift=0),), (-4.0,),
                     modes=(ber.V2_JOINT,), level=level, stream=0)


def test_soft_bits_do_not_depend_on_the_received_level():
    run = ber.Run("level", "level", tuple(level_curve(level) for level in (-60.0, -15.0)),
                  codewords=3, errors=100, chunk=3, seed=31)
    low = ber.run_chunk((run, 0, 0, 0, 3))
    high = ber.run_chunk((run, 1, 0, 0, 3))
    assert "failure" not in low and "failure" not in high
    low, high = low["counts"][0], high["counts"][0]
    assert low["errors"] == high["errors"]
    assert low["llr_abs"] == pytest.approx(high["llr_abs"], rel=0.03)


def test_llr_shift_is_ignored_with_a_warning(tables):
    spec = [dict(cfg=cfg(n_prb=1, reps_log2=1, hop_id=2), context=0, column=0, units=[0],
                 frequency=0.0)]
    scenario = bench.build_scenario(spec, slot_count=1, first_slot=4, seed=6, snr_db=10.0,
                                    tables=tables)
    item = scenario.items[0][0]
    plain = est.EstimatorV2(tables).process(item, scenario.grids[0])
    shifted_item = replace(item, cfg=replace(item.cfg, llr_shift=9))
    with pytest.warns(DeprecationWarning, match="llr_shift"):
        shifted = est.EstimatorV2(tables).process(shifted_item, scenario.grids[0])
    assert shifted == plain


def test_combiner_applies_the_estimate_gain(tables):
    item = formats.WorkItem(cfg=cfg(n_prb=1, reps_log2=1), context=0, slot=0, buffer=0,
                            repetition=0, first=True, final=False, column=0, units=[0])
    values = np.array([[1000, -300], [-7, 12], [40000, 5]], dtype=np.int64)
    raw = values.reshape(-1)
    model = combiner.Combiner(tables)
    legacy = model.slot_llrs(item, values)
    scaled = model.slot_llrs(item, values, formats.EstimateOut(0, 0, scale_shift=4,
                                                               llr_gain=3000, gain_shift=14))
    assert np.array_equal(np.abs(legacy), np.abs(np.clip(raw, -127, 127)))
    assert np.array_equal(np.abs(scaled), np.abs(np.clip((raw * 3000 + (1 << 13)) >> 14,
                                                         -127, 127)))


# ============================================================================
# Receiver option
# ============================================================================

def test_receiver_keeps_the_rtl_algorithm_by_default(tables):
    assert receiver.DEFAULT_ALGORITHM == "v1"
    assert type(receiver.Receiver(tables).estimator) is est.Estimator
    assert type(receiver.Receiver(tables, algorithm="v2").estimator) is est.EstimatorV2
    with pytest.raises(ValueError, match="algorithm"):
        receiver.Receiver(tables, algorithm="v3")


def test_stated_offset_range(tables):
    ranges = {(n_symb, add): est.supported_offset(cfg(n_symb=n_symb, add_dmrs=add), tables)
              for n_symb, add in ((4, 0), (14, 0), (14, 1), (10, 1))}
    assert ranges == {(4, 0): 375.0, (14, 0): 1000.0, (14, 1): 1000.0, (10, 1): 1400.0}


def test_case_file_decodes_through_the_scheduler(tables, monkeypatch, root):
    monkeypatch.setattr(receiver, "DEFAULT_ALGORITHM", "v2")
    case = vectors.load_case(root / "tests" / "cases" / "f3_1prb_2reps.json")
    with pytest.warns(DeprecationWarning, match="llr_shift"):
        users, _, _, _, output = vectors.run_case(case, tables)
    assert vectors.check_expectations(case, users, output) == []
