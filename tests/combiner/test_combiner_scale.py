# ============================================================================
# test_combiner_scale.py : soft-bit scale through the model chain
# ============================================================================

import dataclasses
import math
from pathlib import Path

import numpy as np
import pytest

from model import channel, combiner, decoder, estimator, fft, formats, tx
from model.bridge import CheckEvent, SlotBlock
from model.nr import uci
from model.receiver import Receiver
from model.vectors import case_users, check_expectations, load_case, window_slots

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"

# Noise-free mean soft magnitude L, target and valid band
SOFT_TARGET = (32, 64)
SOFT_RANGE  = (16, 256)


# ============================================================================
# Chain with a probe on the combiner
# ============================================================================

@dataclasses.dataclass
class ItemScale:
    context: int
    repetition: int
    prbs: int
    llr_shift: int
    scaled_peak: int
    soft_mean: float
    channel_power: float


class ScaleProbe(combiner.Combiner):
    """Combiner that records the step-3 peak and the soft-value scale of every item."""

    def __init__(self, tables):
        super().__init__(tables)
        self.items = []

    def transform(self, item, grid, estimate, store):
        cfg = item.cfg
        combined, _ = self.combine(item, grid, store)
        scaled = combiner.round_shift(combined, combiner.MRC_SHIFT + cfg.llr_shift)
        out = super().transform(item, grid, estimate, store)

        n = np.arange(12 * cfg.prbs)
        units = np.asarray(item.units[:cfg.prbs])[n // 12]
        words = store[units, item.hop, :, n % 12].astype(np.float64)
        power = float(np.mean(np.sum(words ** 2, axis=(-1, -2))))
        self.items.append(ItemScale(item.context, item.repetition, cfg.prbs, cfg.llr_shift,
                                    int(np.abs(scaled).max()), float(np.abs(out).mean()), power))
        return out


def run_chain(case, tables):
    probe = ScaleProbe(tables)
    users, output = chain(case, tables, estimator.Estimator(tables), probe)
    return users, output, probe.items


def chain(case, tables, estimator_unit, combiner_unit):
    """Case through an ideal link: samples straight into slot blocks, every check passing."""
    users = case_users(case)
    slots = window_slots(case, users)
    seeds = np.random.default_rng(case["seed"] + 1000).integers(0, 1 << 31, len(users) + 1)
    channels = []
    for (entry, cfg, start, spec, payload), seed in zip(users, seeds):
        signal = tx.transmit_slots(cfg, np.asarray(payload), tables, case["n_rb"])
        channels.append(channel.Channel(signal, start_slot=start, snr_db=spec.get("snr_db", 10.0),
                                        delay_spread=spec.get("delay_spread", 100e-9),
                                        rng=int(seed)))
    samples = channel.mix(channels, noise=case["noise"], level=case["level"],
                          n_samples=slots * formats.SAMPLES_PER_SLOT, rng=int(seeds[-1]))

    blocks, events = [], []
    ok = np.ones(formats.SAMPLES_PER_SLOT, dtype=bool)
    for window in range(slots):
        number = (case["link_first_slot"] + window) % formats.SLOTS_PER_WRAP
        part = samples[:, window * formats.SAMPLES_PER_SLOT:(window + 1) * formats.SAMPLES_PER_SLOT]
        blocks.append(SlotBlock(number, part, ok, False, formats.SAMPLES_PER_SLOT))
        events.append(CheckEvent(number, True))

    units = {"fft": fft, "estimator": estimator_unit, "combiner": combiner_unit,
             "decode": lambda words: decoder.decode_record(words, tables)}
    output = Receiver(tables, case["n_rb"], units=units).run(
        blocks, events, [(entry, cfg) for entry, cfg, *_ in users])
    return users, output


def wrong_signs(users, output, tables):
    """Per-slot LLRs whose sign differs from the sent coded bit, by (entry, repetition)."""
    sent = {entry: (cfg, payload) for entry, cfg, _, _, payload in users}
    wrong = {}
    for trace in output.trace:
        cfg, payload = sent[trace.context]
        coded = uci.encode(np.asarray(payload, dtype=np.uint8), cfg.coded_bits(tables), tables)
        expected = 1 - 2 * coded.astype(np.int64)
        wrong[(trace.context, trace.repetition)] = np.flatnonzero(np.sign(trace.llr) != expected)
    return wrong


def single_user_case(name, entry=0):
    """One user of a case alone, at the level it has among all the case's users."""
    case = load_case(CASES / f"{name}.json")
    count = len(case["users"])
    case["users"] = [user for user in case["users"] if user["entry"] == entry]
    case["expect"] = [expect for expect in case["expect"] if expect["entry"] == entry]
    case["level"] -= 10 * math.log10(count)
    return case


# ============================================================================
# Tests
# ============================================================================

def test_single_polar_user_at_high_rate(tables):
    case = single_user_case("full_load_16x1")
    users, output, items = run_chain(case, tables)
    cfg = users[0][1]
    assert (cfg.payload_bits, cfg.coded_bits(tables)) == (219, 288)

    wrong = wrong_signs(users, output, tables)
    assert len(wrong) == cfg.repetitions
    bad = {key: positions[:10].tolist() for key, positions in wrong.items() if positions.size}
    assert not bad, f"soft bits of the wrong sign (entry, repetition): {bad}"
    assert all(item.scaled_peak < combiner.DATA_LIMIT for item in items)
    assert check_expectations(case, users, output) == []


@pytest.mark.parametrize("name", ["full_load_16x1", "full_load_8x2"])
def test_full_load_scale_in_range(tables, name):
    case = load_case(CASES / f"{name}.json")
    users, output, items = run_chain(case, tables)
    assert len(items) == sum(cfg.repetitions for _, cfg, *_ in users)

    saturated = [(item.context, item.repetition) for item in items
                 if item.scaled_peak >= combiner.DATA_LIMIT]
    assert not saturated, f"step-3 saturation in items {saturated}"
    outside = [(item.context, item.repetition, round(item.soft_mean)) for item in items
               if not SOFT_RANGE[0] <= item.soft_mean <= SOFT_RANGE[1]]
    assert not outside, f"soft scale outside {SOFT_RANGE}: {outside}"
    median = float(np.median([item.soft_mean for item in items]))
    assert SOFT_TARGET[0] <= median <= SOFT_TARGET[1], f"median soft scale {median:.0f}"
    assert not any(positions.size for positions in wrong_signs(users, output, tables).values())
    assert check_expectations(case, users, output) == []


def test_soft_scale_formula(tables):
    """L = sqrt(6 M) G / 2^(6 + S + llr_shift), G the store power summed over antennas."""
    case = load_case(CASES / "full_load_8x2.json")
    case["users"] = case["users"][:4]
    case["expect"] = case["expect"][:4]
    _, _, items = run_chain(case, tables)
    for item in items:
        shift = 6 + combiner.transform_shift(item.prbs) + item.llr_shift
        predicted = math.sqrt(6 * item.prbs) * item.channel_power / 2 ** shift
        assert abs(item.soft_mean / predicted - 1) < 0.05, (item, predicted)
