import numpy as np
import pytest

from model import codes, gen_vectors, lane, synthetic
from model.bits import MASK32, MASK64, signed
from model.framer import observation_stream
from model.lag_update import lag_pair
from model.lane import CodeSettings
from model.partition import NotModeled, Partition
from model.words import (APPLIED_RATES, BLEND, CA_GENERATOR, CARRIER_LOOP, CLOSED, CODE_PHASE,
                         DELAY_BLEND, HANDOVER, IDLE, OPEN, RECORD_HEADER, SLOT_STATUS, slot_word)

PRN = 9
DOPPLER_HZ = 1700.0
CARRIER_RATE = synthetic.carrier_rate_word(DOPPLER_HZ)
CODE_RATE = synthetic.NOMINAL_CODE_RATE
PROMPT = lane.DEFAULT_LAGS // 2


def write_word(partition, word, value):
    assert not partition.write(2 * word, value & MASK32).error
    assert not partition.write(2 * word + 1, value >> 32).error


def load_slot(partition, slot, carrier_rate=CARRIER_RATE, handover=0, delay_blend=None):
    words = [
        0,
        CODE_PHASE.pack(),
        CA_GENERATOR.pack(g1=0x3FF, g2=codes.g2_state(PRN)),
        synthetic.ca_replica_history(PRN),
        APPLIED_RATES.pack(carrier=carrier_rate, code=CODE_RATE),
        CARRIER_LOOP.pack(frequency=carrier_rate),
        delay_blend if delay_blend is not None else DELAY_BLEND.pack(delay=CODE_RATE),
        APPLIED_RATES.pack(carrier=carrier_rate, code=CODE_RATE),
    ]
    for offset, value in enumerate(words):
        write_word(partition, slot_word(slot, offset), value)
    write_word(partition, 192 + slot, CodeSettings(code=0, spacing=1).word())
    write_word(partition, 216 + slot, handover)


def command(partition, slot, code):
    return not partition.write(0x800, slot | (code << 5)).error


def signal_blocks(count, phase_cycles=0.0):
    samples = synthetic.ca_signal(PRN, count * 64, doppler_hz=DOPPLER_HZ, phase_cycles=phase_cycles,
                                  delay_chips=2.0, amplitude=3.0, noise=1.0, seed=7)
    return samples, [samples[index * 64:(index + 1) * 64] for index in range(count)]


def direct_prompt(samples, first, last, lag=PROMPT):
    """Prompt sum over samples[first:last] for a replica started at sample 0, in closed form."""
    chips = codes.ca_chips(PRN, codes.CA_LENGTH)
    total_i = total_q = 0
    for n in range(first, last):
        phase = (n * signed(CARRIER_RATE, 32)) & MASK64
        index = (phase >> 29) & 7
        sample_i, sample_q = lane.unpack_sample(samples[n])
        baseband_i = sample_i * lane.COS_TABLE[index] + sample_q * lane.SIN_TABLE[index]
        baseband_q = sample_q * lane.COS_TABLE[index] - sample_i * lane.SIN_TABLE[index]
        chip = chips[((n - lag) * CODE_RATE >> 32) % codes.CA_LENGTH]
        sign = -1 if chip else 1
        total_i += sign * baseband_i
        total_q += sign * baseband_q
    return total_i, total_q


MARKS = {0: 5, 4: 0, 9: 40, 13: 63, 17: 1}


def run_marked(partition, blocks, marks=MARKS, before=None):
    sent = []
    for index, block in enumerate(blocks):
        if before:
            before(index)
        sent.extend((index, record) for record in partition.block(block, marks.get(index)))
    return sent


# START, CLOSE AND LAG SUMS

def test_start_waits_for_a_mark_and_first_record_follows_the_next_close():
    partition = Partition()
    load_slot(partition, 4)
    samples, blocks = signal_blocks(10)

    partition.block(blocks[0], None)
    assert command(partition, 4, 0)
    assert partition.status[4].start_pending
    assert partition.block(blocks[1], None) == []
    assert partition.status[4].mode == IDLE
    assert partition.state[slot_word(4, 0)] == 0

    assert partition.block(blocks[2], 20) == []
    assert partition.status[4].mode == CLOSED
    opening = [lag_pair(word) for word in partition.lag_memory[4 * 16:5 * 16]]

    for block in blocks[3:7]:
        assert partition.block(block, None) == []
    records = partition.block(blocks[7], 33)
    assert len(records) == 1
    record = records[0]
    assert (record.slot, record.first, record.history_index, record.epoch, record.mode) == (4, True, 0, 2, CLOSED)

    # the replica and carrier of the slot start at the first sample of block 2
    shifted = samples[2 * 64:]
    assert opening[PROMPT] == direct_prompt(shifted, 20, 64)
    assert record.prompt == direct_prompt(shifted, 20, 5 * 64 + 33)
    assert record.carrier_phase == ((5 * 64 + 33) * CARRIER_RATE) & MASK64
    assert CODE_PHASE.unpack(record.code_phase)["chip_count"] == (5 * 64 + 33) // 4


def test_records_over_several_epochs_match_direct_sums():
    partition = Partition()
    load_slot(partition, 0)
    load_slot(partition, 23)
    samples, blocks = signal_blocks(20)
    assert command(partition, 0, 0) and command(partition, 23, 1)
    sent = run_marked(partition, blocks)

    starts = sorted(MARKS)
    assert [index for index, _ in sent] == [index for index in starts[1:] for _ in range(2)]
    for (index, record), previous in zip(sent[::2], starts):
        assert record.slot == 0
        first = 64 * previous + MARKS[previous]
        last = 64 * index + MARKS[index]
        assert record.prompt == direct_prompt(samples, first, last)
        assert record.carrier_phase == (last * CARRIER_RATE) & MASK64
    assert [record.slot for _, record in sent] == [0, 23] * 4
    assert [record.mode for _, record in sent[1::2]] == [OPEN] * 4
    assert [record.history_index for _, record in sent[::2]] == [0, 1, 2, 3]
    assert sum(record.first for _, record in sent) == 2


def test_lag_memory_accumulates_between_marks():
    partition = Partition()
    load_slot(partition, 2)
    samples, blocks = signal_blocks(8)
    assert command(partition, 2, 0)
    partition.block(blocks[0], 10)
    for index in range(1, 4):
        partition.block(blocks[index], None)
        pair = lag_pair(partition.lag_memory[2 * 16 + PROMPT])
        assert pair == direct_prompt(samples, 10, 64 * (index + 1))
        low = partition.read(0x400 + 2 * (2 * 16 + PROMPT)).data
        high = partition.read(0x400 + 2 * (2 * 16 + PROMPT) + 1).data
        assert (signed(low, 32), signed(high, 32)) == pair


def test_wrong_lag_update_would_be_seen():
    partition = Partition()
    load_slot(partition, 2)
    samples, blocks = signal_blocks(3)
    assert command(partition, 2, 0)
    partition.block(blocks[0], 10)
    partition.block(blocks[1], None)
    pair = lag_pair(partition.lag_memory[2 * 16 + PROMPT])
    assert pair != direct_prompt(samples, 0, 128)
    assert pair != direct_prompt(samples, 64, 128)


# RATES

def test_new_rates_apply_from_the_next_block():
    partition = Partition()
    load_slot(partition, 1)
    assert not partition.write(0x810, 200).error
    assert not partition.write(0x817, 4).error
    samples, blocks = signal_blocks(10, phase_cycles=0.1)
    assert command(partition, 1, 0)
    run_marked(partition, blocks[:4], {0: 0})
    phases = []
    for index in range(4, 6):
        old_applied = partition.state[slot_word(1, 4)]
        before = partition.state[slot_word(1, 0)]
        records = partition.block(blocks[index], 0 if index == 4 else None)
        after = partition.state[slot_word(1, 0)]
        rate = signed(APPLIED_RATES.unpack(old_applied)["carrier"], 32)
        assert after == (before + 64 * rate) & MASK64
        phases.append(rate)
        if index == 4:
            assert len(records) == 1
    assert phases[0] == signed(CARRIER_RATE, 32)
    assert phases[1] != phases[0]


def test_model_rates_reach_an_open_slot():
    partition = Partition()
    load_slot(partition, 6)
    _samples, blocks = signal_blocks(9)
    partition.model_write(6, 0x1234, 0x40000010)
    assert command(partition, 6, 1)
    partition.block(blocks[0], 3)
    partition.model_write(6, 0x5678, 0x40000020)
    for block in blocks[1:4]:
        partition.block(block, None)
    partition.block(blocks[4], 3)
    assert APPLIED_RATES.unpack(partition.state[slot_word(6, 4)]) == dict(carrier=0x5678, code=0x40000020)


def test_model_write_to_idle_slot_is_taken():
    partition = Partition()
    partition.model_write(11, -5, 7)
    assert partition.state[slot_word(11, 7)] == ((-5) & MASK32) | (7 << 32)


# COMMANDS AND MODES

def test_hand_over_blend_and_stop():
    partition = Partition()
    handover = HANDOVER.pack(blend_step=0x8000)
    load_slot(partition, 5, handover=handover)
    _samples, blocks = signal_blocks(20)
    assert command(partition, 5, 0)
    assert not command(partition, 5, 2)

    def before(index):
        if index == 4:
            assert command(partition, 5, 2)
        if index == 14:
            assert command(partition, 5, 3)

    sent = run_marked(partition, blocks, before=before)
    modes = [(record.mode, record.blend, record.final) for _, record in sent]
    assert modes == [(BLEND, 0, False), (BLEND, 0x8000, False), (OPEN, 0xFFFF, False), (IDLE, 0xFFFF, True)]
    assert partition.status[5].mode == IDLE
    state = list(partition.state)
    partition.block(blocks[0], 0)
    assert partition.state == state


def test_scheduled_handover_uses_the_epoch_number():
    partition = Partition()
    load_slot(partition, 8, handover=HANDOVER.pack(epoch=3, enable=1, blend_step=1))
    _samples, blocks = signal_blocks(20)
    assert command(partition, 8, 0)
    sent = run_marked(partition, blocks)
    assert [(record.epoch, record.mode) for _, record in sent] == [
        (2, CLOSED), (3, BLEND), (4, BLEND), (5, BLEND)]


def test_command_acceptance():
    partition = Partition()
    load_slot(partition, 3)
    assert not command(partition, 3, 2)
    assert not command(partition, 3, 3)
    assert not command(partition, 24, 0)
    assert command(partition, 3, 0)
    assert not command(partition, 3, 1)
    assert partition.write(2 * slot_word(3, 0), 1).error
    assert not partition.write(2 * (192 + 3), 1).error
    assert partition.write(2 * 240, 1).error
    assert command(partition, 3, 3)
    assert not partition.status[3].start_pending
    assert partition.read(0x801).data == 0
    assert command(partition, 3, 1)
    assert partition.read(0x801).data == 1 << 3
    status = SLOT_STATUS.unpack(partition.read(0x840 + 3).data)
    assert (status["mode"], status["start_pending"]) == (IDLE, 1)
    with pytest.raises(NotModeled):
        partition.read(0x805)


def test_stop_replaces_hand_over_and_is_kept():
    partition = Partition()
    load_slot(partition, 0)
    _samples, blocks = signal_blocks(5)
    assert command(partition, 0, 0)
    partition.block(blocks[0], 0)
    assert command(partition, 0, 2) and command(partition, 0, 3) and command(partition, 0, 2)
    assert partition.status[0].command == 3
    records = partition.block(blocks[1], 0)
    assert records[0].final and records[0].mode == IDLE


# GAPS

def test_gap_flag_and_moved_mark():
    partition = Partition()
    load_slot(partition, 7)
    _samples, blocks = signal_blocks(12)
    assert command(partition, 7, 0)
    partition.block(blocks[0], 0)
    partition.block(blocks[1], None)
    partition.gap(dropped_mark=True)
    assert partition.epoch == 2
    records = partition.block(blocks[2], None)
    assert len(records) == 1
    assert (records[0].gap, records[0].epoch) == (True, 2)
    records = partition.block(blocks[3], 30)
    assert (records[0].gap, records[0].epoch) == (False, 3)
    with pytest.raises(ValueError):
        partition.gap(dropped_mark=True)
        partition.block(blocks[4], 2)


def test_gap_pending_on_an_idle_slot_is_kept_over_a_start():
    # A bank dropped in the cycle of a final close leaves the flag on the IDLE slot.
    partition = Partition()
    load_slot(partition, 2)
    _samples, blocks = signal_blocks(6)
    assert command(partition, 2, 0)
    partition.block(blocks[0], 0)
    assert command(partition, 2, 3)
    assert partition.block(blocks[1], 0)[0].final
    partition.status[2].gap = True
    assert SLOT_STATUS.unpack(partition.read(0x840 + 2).data)["gap"] == 1
    assert command(partition, 2, 0)
    assert partition.block(blocks[2], 0) == []
    assert SLOT_STATUS.unpack(partition.read(0x840 + 2).data)["gap"] == 1
    records = partition.block(blocks[3], 0)
    assert (records[0].first, records[0].gap) == (True, True)
    assert not partition.block(blocks[4], 0)[0].gap


# FRAMER

def test_history_block_after_twenty_records():
    partition = Partition()
    load_slot(partition, 12)
    _samples, blocks = signal_blocks(4)
    assert command(partition, 12, 1)
    partition.block(blocks[0], 0)
    records = []
    for index in range(41):
        records.extend(partition.block(blocks[index % 4], 9))
    epoch_records, history_blocks = observation_stream(1, records)
    assert len(epoch_records) == 41
    assert len(history_blocks) == 2
    block = history_blocks[0]
    header = RECORD_HEADER.unpack(block[0] & ((1 << 56) - 1))
    assert (header["slot"], header["history_index"], block[0] >> 60, (block[0] >> 58) & 3) == (12, 19, 2, 1)
    assert block[1:] == [record.words()[3] for record in records[:20]]
    assert epoch_records[0][0] >> 60 == 1


# VECTORS

def test_gen_vectors(tmp_path):
    gen_vectors.write_codes(tmp_path)
    gen_vectors.write_block(tmp_path)
    lines = (tmp_path / "ca_prn01.hex").read_text().splitlines()
    assert lines[0].startswith("//")
    assert len(lines) == 1 + 2046
    assert "".join(lines[1:11]) == format(0o1440, "010b")
    assert len((tmp_path / "l2c_prn01.hex").read_text().splitlines()) == 1 + 2000
    dump = [int(line, 16) for line in (tmp_path / "block0_end_dump.hex").read_text().splitlines()[1:]]
    prompt = lag_pair(dump[PROMPT])
    assert np.hypot(*prompt) == max(np.hypot(*lag_pair(word)) for word in dump)
