import numpy as np

from . import codes
from .lane import pack_sample

SAMPLE_RATE = 4.092e6
CHIP_RATE = 1.023e6
SAMPLES_PER_CHIP = 4
NOMINAL_CODE_RATE = 1 << 30


def carrier_rate_word(doppler_hz):
    return int(round(doppler_hz / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


def quantize(values):
    return np.clip(np.round(values), -8, 7).astype(int)


def ca_signal(prn, count, doppler_hz=0.0, phase_cycles=0.0, delay_chips=0.0,
              amplitude=3.0, noise=0.0, seed=1):
    """Samples of one C/A signal: chip 0 maps to +1, the carrier turns at +doppler_hz."""
    chips = codes.ca_chips(prn, codes.CA_LENGTH).astype(float)
    index = np.arange(count)
    code_index = np.floor(index * CHIP_RATE / SAMPLE_RATE - delay_chips).astype(int)
    symbols = 1.0 - 2.0 * chips[code_index % codes.CA_LENGTH]
    carrier = np.exp(2j * np.pi * (doppler_hz * index / SAMPLE_RATE + phase_cycles))
    values = amplitude * symbols * carrier
    if noise:
        generator = np.random.default_rng(seed)
        values = values + noise * (generator.standard_normal(count) + 1j * generator.standard_normal(count))
    return [pack_sample(int(i), int(q)) for i, q in zip(quantize(values.real), quantize(values.imag))]


def replica_history(chip_at_sample):
    """Replica word whose bit m holds the chip of sample -(m+1)."""
    word = 0
    for bit in range(64):
        word |= (int(chip_at_sample(-(bit + 1))) & 1) << bit
    return word


def ca_replica_history(prn):
    """Replica word for a C/A replica at chip 0 on sample 0, four samples a chip."""
    chips = codes.ca_chips(prn, codes.CA_LENGTH)
    return replica_history(lambda sample: chips[(sample // SAMPLES_PER_CHIP) % codes.CA_LENGTH])
