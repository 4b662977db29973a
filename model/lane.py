from dataclasses import dataclass

from . import codes
from .bits import MASK32, MASK64, signed, wrap
from .words import (APPLIED_RATES, CA_GENERATOR, CODE_PHASE, CODE_SETTINGS,
                    L2C_GENERATOR)

BLOCK_SAMPLES = 64
ACCUMULATOR_BITS = 13
DEFAULT_LAGS = 16

COS_TABLE = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_TABLE = (1, 2, 2, 1, -1, -2, -2, -1)


def pack_sample(i, q):
    return ((i & 0xF) << 4) | (q & 0xF)


def unpack_sample(byte):
    return signed(byte >> 4, 4), signed(byte & 0xF, 4)


@dataclass
class CodeSettings:
    code: int = 0
    spacing: int = 1
    cm_initial: int = 0
    cl_initial: int = 0

    @classmethod
    def from_word(cls, word):
        values = CODE_SETTINGS.unpack(word)
        return cls(values["code"], values["spacing_less_one"] + 1,
                   values["cm_initial"], values["cl_initial"])

    def word(self):
        return CODE_SETTINGS.pack(cm_initial=self.cm_initial, cl_initial=self.cl_initial,
                                  code=self.code, spacing_less_one=self.spacing - 1)


class CodeNco:
    """Code fraction, chip and period counts, and the selected generator."""

    def __init__(self, phase_word, generator_word, settings, l2c_form=None):
        phase = CODE_PHASE.unpack(phase_word)
        self.fraction = phase["fraction"]
        self.chip_count = phase["chip_count"]
        self.period = phase["period"]
        self.half = phase["half"]
        self.settings = settings
        self.l2c_form = l2c_form or codes.L2C_STEP
        if settings.code == 0:
            generator = CA_GENERATOR.unpack(generator_word)
            self.first, self.second = generator["g1"], generator["g2"]
        else:
            generator = L2C_GENERATOR.unpack(generator_word)
            self.first, self.second = generator["cm"], generator["cl"]

    def chip(self):
        if self.settings.code == 0:
            return codes.ca_chip(self.first, self.second)
        return self.l2c_form.output(self.second if self.half else self.first)

    def advance_chip(self):
        if self.settings.code == 0:
            self.first, self.second = codes.ca_step(self.first, self.second)
            self.chip_count += 1
            if self.chip_count == codes.CA_LENGTH:
                self.chip_count = 0
                self.period = (self.period + 1) % codes.CA_PERIODS
            return

        if self.half == 0:
            self.half = 1
            return

        # A loaded count of 10,230 or more runs on to the 14-bit wrap and
        # reloads only when it next passes 10,229.
        self.half = 0
        self.first = self.l2c_form.step(self.first)
        self.second = self.l2c_form.step(self.second)
        self.chip_count = wrap(self.chip_count + 1, codes.CHIP_COUNT_BITS)
        if self.chip_count == codes.L2C_CM_LENGTH:
            self.first = self.settings.cm_initial
            self.chip_count = 0
            self.period += 1
            if self.period == codes.L2C_CL_PERIODS:
                self.second = self.settings.cl_initial
                self.period = 0

    def step(self, rate):
        total = self.fraction + rate
        self.fraction = total & MASK32
        if total >> 32:
            self.advance_chip()

    def phase_word(self):
        return CODE_PHASE.pack(fraction=self.fraction, chip_count=self.chip_count,
                               period=self.period, half=self.half)

    def generator_word(self):
        if self.settings.code == 0:
            return CA_GENERATOR.pack(g1=self.first, g2=self.second)
        return L2C_GENERATOR.pack(cm=self.first, cl=self.second)


@dataclass
class SlotBlock:
    carrier_phase: int
    code_phase: int
    generator: int
    replica: int
    end_dump: list
    epoch_dump: list = None
    mark_carrier_phase: int = None
    mark_code_phase: int = None

    def lane_words(self):
        return [self.carrier_phase, self.code_phase, self.generator, self.replica]


def run_slot_block(lane_words, applied_word, settings, samples, mark=None,
                   lags=DEFAULT_LAGS, cos_table=COS_TABLE, sin_table=SIN_TABLE,
                   l2c_form=None):
    """Process one slot's 64 samples starting from state words 8s+0 to 8s+3."""
    if (lags - 1) * settings.spacing > 63:
        raise ValueError(f"{lags} lags at spacing {settings.spacing} exceed the replica register")
    if len(samples) != BLOCK_SAMPLES:
        raise ValueError("a block holds 64 samples")
    if mark is not None and not 0 <= mark < BLOCK_SAMPLES:
        raise ValueError(f"epoch mark {mark} outside the block")

    carrier_phase, phase_word, generator_word, replica = lane_words
    rates = APPLIED_RATES.unpack(applied_word)
    carrier_step = signed(rates["carrier"], 32) & MASK64
    code_rate = rates["code"]
    nco = CodeNco(phase_word, generator_word, settings, l2c_form)

    limit = 1 << (ACCUMULATOR_BITS - 1)
    accumulators = [[0, 0] for _ in range(lags)]
    result = SlotBlock(0, 0, 0, 0, [])

    for index, byte in enumerate(samples):
        if index == mark:
            result.epoch_dump = [tuple(pair) for pair in accumulators]
            result.mark_carrier_phase = carrier_phase
            result.mark_code_phase = nco.phase_word()
            accumulators = [[0, 0] for _ in range(lags)]

        # carrier wipe-off
        table_index = (carrier_phase >> 29) & 7
        cosine = cos_table[table_index]
        sine = sin_table[table_index]
        sample_i, sample_q = unpack_sample(byte)
        baseband_i = sample_i * cosine + sample_q * sine
        baseband_q = sample_q * cosine - sample_i * sine

        # replica and lags
        chip = nco.chip()
        replica = ((replica << 1) | chip) & MASK64
        for lag in range(lags):
            if (replica >> (lag * settings.spacing)) & 1:
                accumulators[lag][0] -= baseband_i
                accumulators[lag][1] -= baseband_q
            else:
                accumulators[lag][0] += baseband_i
                accumulators[lag][1] += baseband_q

        # NCO advance
        carrier_phase = (carrier_phase + carrier_step) & MASK64
        nco.step(code_rate)

    for pair in accumulators:
        for value in pair:
            if not -limit <= value < limit:
                raise OverflowError(f"lag sum {value} exceeds {ACCUMULATOR_BITS} bits")

    result.end_dump = [tuple(pair) for pair in accumulators]
    result.carrier_phase = carrier_phase
    result.code_phase = nco.phase_word()
    result.generator = nco.generator_word()
    result.replica = replica
    return result
