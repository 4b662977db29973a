import random

import pytest

from model import words
from model.framer import EPOCH_RECORD, HISTORY_BLOCK, epoch_record_words, history_block_words
from model.lag_update import lag_pair, lag_word

FORMATS = [words.CODE_PHASE, words.CA_GENERATOR, words.L2C_GENERATOR, words.APPLIED_RATES,
           words.CARRIER_LOOP, words.DELAY_BLEND, words.MODEL_RATES, words.CODE_SETTINGS,
           words.HANDOVER, words.LAG_SUM, words.RECORD_HEADER, words.OBSERVATION_HEADER,
           words.SLOT_STATUS, words.SLOT_CMD]


def random_values(word_format, rng):
    values = {}
    for name, high, low, is_signed in word_format.fields:
        width = high - low + 1
        if is_signed:
            values[name] = rng.randint(-(1 << (width - 1)), (1 << (width - 1)) - 1)
        else:
            values[name] = rng.getrandbits(width)
    return values


@pytest.mark.parametrize("word_format", FORMATS, ids=lambda item: item.name)
def test_round_trip(word_format):
    rng = random.Random(word_format.name)
    for _ in range(200):
        values = random_values(word_format, rng)
        word = word_format.pack(**values)
        assert word_format.unpack(word) == values
        assert word_format.pack(**word_format.unpack(word)) == word


@pytest.mark.parametrize("word_format", FORMATS, ids=lambda item: item.name)
def test_fields_do_not_overlap(word_format):
    used = 0
    for _name, high, low, _signed in word_format.fields:
        bits = ((1 << (high - low + 1)) - 1) << low
        assert used & bits == 0
        used |= bits
    assert used < 1 << 64


def test_out_of_range_field_is_refused():
    with pytest.raises(ValueError):
        words.HANDOVER.pack(blend_step=1 << 16)
    with pytest.raises(ValueError):
        words.DELAY_BLEND.pack(previous_i=128)


def test_shifted_field_breaks_round_trip():
    shifted = words.WordFormat("shifted", [("fraction", 31, 0, False), ("chip_count", 46, 33, False)])
    word = words.CODE_PHASE.pack(fraction=5, chip_count=1000, period=3, half=1)
    assert shifted.unpack(word)["chip_count"] != 1000


def test_interface_positions():
    assert words.CODE_PHASE.pack(chip_count=1) == 1 << 32
    assert words.CODE_PHASE.pack(period=1) == 1 << 46
    assert words.CODE_PHASE.pack(half=1) == 1 << 53
    assert words.CA_GENERATOR.pack(g2=1) == 1 << 10
    assert words.L2C_GENERATOR.pack(cl=1) == 1 << 27
    assert words.DELAY_BLEND.pack(blend=1) == 1 << 32
    assert words.DELAY_BLEND.pack(previous_i=-1) == 0xFF << 48
    assert words.DELAY_BLEND.pack(previous_q=1) == 1 << 56
    assert words.CODE_SETTINGS.pack(code=1) == 1 << 54
    assert words.CODE_SETTINGS.pack(spacing_less_one=3) == 3 << 55
    assert words.HANDOVER.pack(enable=1) == 1 << 24
    assert words.HANDOVER.pack(blend_step=1) == 1 << 25
    assert words.RECORD_HEADER.pack(history_index=19, epoch=1, blend=1) == (19 << 11) | (1 << 16) | (1 << 40)
    assert words.SLOT_STATUS.pack(gap=1, history_index=1, locked=1) == (1 << 15) | (1 << 10) | (1 << 9)


def test_lag_word_round_trip():
    for pair in [(0, 0), (-1, 1), (-0x80000000, 0x7FFFFFFF), (123456, -654321)]:
        assert lag_pair(lag_word(pair)) == pair
    assert lag_word((-1, 0)) == 0xFFFFFFFF


def test_observation_words():
    header = words.RECORD_HEADER.pack(slot=7, mode=2, history_index=19, epoch=0x123456, blend=0x8000)
    record = [header, 0x1111, 0x2222, 0x3333]
    first = epoch_record_words(2, record)
    assert first == [header | (EPOCH_RECORD << 60) | (2 << 58), 0x1111, 0x2222]
    prompts = list(range(20))
    block = history_block_words(3, header, prompts)
    assert block[0] == header | (HISTORY_BLOCK << 60) | (3 << 58)
    assert block[1:] == prompts
    fields = words.OBSERVATION_HEADER.unpack(block[0])
    assert (fields["kind"], fields["partition"], fields["slot"]) == (2, 3, 7)
