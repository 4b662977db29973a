import math
import random

import numpy as np
import pytest

from model import codes, lane, synthetic
from model.bits import MASK32, MASK64, signed
from model.lane import CodeSettings
from model.words import APPLIED_RATES, CA_GENERATOR, CODE_PHASE, L2C_GENERATOR

L2C_PRN1 = (0o742417664, 0o624145772)
PROMPT = lane.DEFAULT_LAGS // 2


def table_from_angles():
    # octant centres at 2.2 times the unit circle, rounded
    angles = [(index + 0.5) * math.pi / 4 for index in range(8)]
    return (tuple(round(2.2 * math.cos(angle)) for angle in angles),
            tuple(round(2.2 * math.sin(angle)) for angle in angles))


def reference_block(lane_words, applied, settings, samples, mark, lags):
    """Closed-form evaluation of one slot block for a code that starts at its first chip."""
    carrier0, phase_word, _generator, replica0 = lane_words
    phase = CODE_PHASE.unpack(phase_word)
    rates = APPLIED_RATES.unpack(applied)
    carrier_step = signed(rates["carrier"], 32)
    fraction0 = phase["fraction"]
    code_rate = rates["code"]

    count = lane.BLOCK_SAMPLES
    advances = [(fraction0 + n * code_rate) >> 32 for n in range(count + 1)]
    if settings.code == 0:
        sequence = codes.ca_chips(0, advances[-1] + 1, g2=CA_GENERATOR.unpack(_generator)["g2"])
    else:
        sequence = codes.l2c_chips(settings.cm_initial, settings.cl_initial, advances[-1] + 1)
    chips = np.array([sequence[advances[n]] for n in range(count)], dtype=int)

    def chip_at(sample):
        if sample >= 0:
            return int(chips[sample])
        return (replica0 >> (-sample - 1)) & 1

    cos_table, sin_table = table_from_angles()
    carrier = [(carrier0 + n * carrier_step) & MASK64 for n in range(count + 1)]
    index = np.array([(value >> 29) & 7 for value in carrier[:count]])
    cosine = np.array(cos_table)[index]
    sine = np.array(sin_table)[index]
    values = np.array([lane.unpack_sample(byte) for byte in samples])
    baseband_i = values[:, 0] * cosine + values[:, 1] * sine
    baseband_q = values[:, 1] * cosine - values[:, 0] * sine

    start = 0 if mark is None else mark
    sums = []
    epoch = []
    for lag in range(lags):
        taps = np.array([chip_at(n - lag * settings.spacing) for n in range(count)])
        sign = 1 - 2 * taps
        sums.append((int((sign * baseband_i)[start:].sum()), int((sign * baseband_q)[start:].sum())))
        epoch.append((int((sign * baseband_i)[:start].sum()), int((sign * baseband_q)[:start].sum())))

    replica = 0
    for bit in range(64):
        replica |= chip_at(count - 1 - bit) << bit
    final_fraction = (fraction0 + count * code_rate) & MASK32
    return dict(end_dump=sums, epoch_dump=epoch, carrier=carrier, replica=replica,
                fraction=final_fraction, advances=advances)


def random_case(seed, code):
    rng = random.Random(seed)
    spacing = rng.randint(1, 4)
    if code == 0:
        g2 = codes.g2_state(rng.randint(1, 32))
        settings = CodeSettings(code=0, spacing=spacing)
        generator = CA_GENERATOR.pack(g1=0x3FF, g2=g2)
    else:
        settings = CodeSettings(code=1, spacing=spacing, cm_initial=L2C_PRN1[0], cl_initial=L2C_PRN1[1])
        generator = L2C_GENERATOR.pack(cm=L2C_PRN1[0], cl=L2C_PRN1[1])
    lane_words = [rng.getrandbits(64), CODE_PHASE.pack(fraction=rng.getrandbits(32)),
                  generator, rng.getrandbits(64)]
    applied = APPLIED_RATES.pack(carrier=rng.getrandbits(32), code=rng.randint(1 << 28, 3 << 30))
    samples = [rng.getrandbits(8) for _ in range(lane.BLOCK_SAMPLES)]
    return lane_words, applied, settings, samples, lane.DEFAULT_LAGS


def test_tables_are_octant_centres():
    assert (lane.COS_TABLE, lane.SIN_TABLE) == table_from_angles()


@pytest.mark.parametrize("seed", range(6))
@pytest.mark.parametrize("code", [0, 1])
@pytest.mark.parametrize("mark", [None, 0, 1, 15, 16, 63])
def test_block_matches_closed_form(seed, code, mark):
    lane_words, applied, settings, samples, lags = random_case(seed, code)
    result = lane.run_slot_block(lane_words, applied, settings, samples, mark, lags)
    expected = reference_block(lane_words, applied, settings, samples, mark, lags)
    assert result.end_dump == expected["end_dump"]
    assert result.carrier_phase == expected["carrier"][64]
    assert result.replica == expected["replica"]
    assert CODE_PHASE.unpack(result.code_phase)["fraction"] == expected["fraction"]
    if mark is not None:
        assert result.epoch_dump == expected["epoch_dump"]
        assert result.mark_carrier_phase == expected["carrier"][mark]
        assert CODE_PHASE.unpack(result.mark_code_phase)["fraction"] == (
            CODE_PHASE.unpack(lane_words[1])["fraction"] + mark * APPLIED_RATES.unpack(applied)["code"]) & MASK32


def test_block_with_wrong_sine_table_does_not_match():
    lane_words, applied, settings, samples, lags = random_case(1, 0)
    wrong = tuple(-value for value in lane.SIN_TABLE)
    result = lane.run_slot_block(lane_words, applied, settings, samples, None, lags, sin_table=wrong)
    assert result.end_dump != reference_block(lane_words, applied, settings, samples, None, lags)["end_dump"]


def test_block_with_wrong_spacing_does_not_match():
    lane_words, applied, settings, samples, lags = random_case(2, 0)
    wrong = CodeSettings(code=0, spacing=settings.spacing % 4 + 1)
    result = lane.run_slot_block(lane_words, applied, wrong, samples, None, lags)
    assert result.end_dump != reference_block(lane_words, applied, settings, samples, None, lags)["end_dump"]


@pytest.mark.parametrize("mark", [0, 1, 15, 16, 63])
def test_epoch_split_adds_up(mark):
    lane_words, applied, settings, samples, lags = random_case(5, 0)
    whole = lane.run_slot_block(lane_words, applied, settings, samples, None, lags)
    split = lane.run_slot_block(lane_words, applied, settings, samples, mark, lags)
    combined = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(split.epoch_dump, split.end_dump)]
    assert combined == whole.end_dump
    assert split.lane_words() == whole.lane_words()
    if mark == 0:
        assert split.epoch_dump == [(0, 0)] * lags
        assert (split.mark_carrier_phase, split.mark_code_phase) == (lane_words[0], lane_words[1])


def test_negative_carrier_rate_wraps_phase():
    lane_words, _applied, settings, samples, lags = random_case(3, 0)
    lane_words[0] = 5
    applied = APPLIED_RATES.pack(carrier=(-7) & MASK32, code=1 << 30)
    result = lane.run_slot_block(lane_words, applied, settings, samples, None, lags)
    assert result.carrier_phase == (5 - 7 * 64) & MASK64


def test_lags_beyond_replica_are_refused():
    lane_words, applied, _settings, samples, _lags = random_case(3, 0)
    with pytest.raises(ValueError):
        lane.run_slot_block(lane_words, applied, CodeSettings(spacing=4), samples, None, 17)


# CORRELATION AGAINST A FLOAT RECEIVER

PRN = 5
DOPPLER_HZ = -2300.0
BLOCKS = 16
TABLE_GAIN = math.sqrt(5) * math.sin(math.pi / 8) / (math.pi / 8)


def correlate(phase_cycles, sin_table=lane.SIN_TABLE, delay_chips=2.0):
    count = BLOCKS * lane.BLOCK_SAMPLES
    samples = synthetic.ca_signal(PRN, count, doppler_hz=DOPPLER_HZ, phase_cycles=phase_cycles,
                                  delay_chips=delay_chips, amplitude=3.0, noise=1.0, seed=11)
    settings = CodeSettings(code=0, spacing=1)
    words = [0, CODE_PHASE.pack(), CA_GENERATOR.pack(g1=0x3FF, g2=codes.g2_state(PRN)),
             synthetic.ca_replica_history(PRN)]
    applied = APPLIED_RATES.pack(carrier=synthetic.carrier_rate_word(DOPPLER_HZ),
                                 code=synthetic.NOMINAL_CODE_RATE)
    sums = np.zeros((lane.DEFAULT_LAGS, 2), dtype=int)
    for block in range(BLOCKS):
        chunk = samples[block * 64:(block + 1) * 64]
        result = lane.run_slot_block(words, applied, settings, chunk, None, sin_table=sin_table)
        words = result.lane_words()
        sums += np.array(result.end_dump)
    return samples, sums[:, 0] + 1j * sums[:, 1]


def float_correlation(samples):
    chips = codes.ca_chips(PRN, codes.CA_LENGTH)
    index = np.arange(len(samples))
    values = np.array([lane.unpack_sample(byte) for byte in samples])
    received = values[:, 0] + 1j * values[:, 1]
    rate = signed(synthetic.carrier_rate_word(DOPPLER_HZ), 32) / 2 ** 32
    wipe = received * np.exp(-2j * np.pi * rate * index)
    result = []
    for lag in range(lane.DEFAULT_LAGS):
        code_index = np.floor((index - lag) / 4).astype(int) % codes.CA_LENGTH
        result.append(np.sum(wipe * (1 - 2 * chips[code_index].astype(float))))
    return np.array(result)


@pytest.mark.parametrize("phase_cycles,sign", [(0.0, 1), (0.25, 1j), (0.5, -1), (0.75, -1j)])
def test_correlation_peak_and_signs(phase_cycles, sign):
    samples, sums = correlate(phase_cycles)
    magnitude = np.abs(sums)
    assert int(np.argmax(magnitude)) == PROMPT
    prompt = sums[PROMPT]
    along = (prompt * np.conj(sign)).real
    across = (prompt * np.conj(sign)).imag
    assert along > 0.9 * magnitude[PROMPT]
    assert abs(across) < 0.25 * magnitude[PROMPT]
    assert magnitude[PROMPT - 1] == pytest.approx(0.75 * magnitude[PROMPT], rel=0.1)
    assert magnitude[PROMPT + 1] == pytest.approx(0.75 * magnitude[PROMPT], rel=0.1)
    assert magnitude[0] < 0.15 * magnitude[PROMPT]

    expected = TABLE_GAIN * float_correlation(samples)
    assert np.max(np.abs(sums - expected)) < 0.05 * abs(expected[PROMPT])


def test_correlation_with_code_offset_moves_peak():
    _samples, sums = correlate(0.0, delay_chips=2.75)
    assert int(np.argmax(np.abs(sums))) == PROMPT + 3


def test_correlation_with_conjugate_table_fails_float_comparison():
    samples, sums = correlate(0.0, sin_table=tuple(-value for value in lane.SIN_TABLE))
    expected = TABLE_GAIN * float_correlation(samples)
    assert np.max(np.abs(sums - expected)) > 0.5 * abs(expected[PROMPT])
