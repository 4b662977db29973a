from dataclasses import dataclass

from . import lag_update, lane, loop_engine
from .bits import MASK32, mask, signed
from .lane import CodeSettings
from .loop_engine import LoopSettings, SlotStatus
from .words import (APPLIED_RATES_WORD, CARRIER_LOOP_WORD, CLOSED, CODE_SETTINGS_BASE,
                    COMMAND_HAND_OVER, COMMAND_START_OPEN, COMMAND_STOP,
                    DELAY_BLEND_WORD, HANDOVER_BASE, IDLE, MODEL_RATES, MODEL_RATES_WORD,
                    OPEN, SLOT_CMD, SLOT_COUNT, UNUSED_BASE, slot_word)

EPOCH_BITS = 24

ADDRESS_SLOT_CMD = 0x800
ADDRESS_ACTIVE = 0x801
ADDRESS_EPOCH = 0x802
ADDRESS_BLOCK = 0x803
ADDRESS_GAINS = 0x810
ADDRESS_DISC_SHIFT = 0x817
ADDRESS_LOCK_MIN = 0x818
ADDRESS_SLOT_STATUS = 0x840
GAIN_NAMES = ("k1", "k2", "k3", "kf1", "kf2", "kd1", "kd2")


class NotModeled(Exception):
    pass


@dataclass
class Access:
    error: bool
    data: int = 0


@dataclass
class BlockRecord:
    block: int
    record: loop_engine.Record


class Partition:
    """State and lag memories, slot status and the settings registers."""

    def __init__(self, lags=lane.DEFAULT_LAGS, l2c_form=None):
        self.lags = lags
        self.l2c_form = l2c_form
        self.state = [0] * 256
        self.lag_memory = [0] * 512
        self.status = [SlotStatus() for _ in range(SLOT_COUNT)]
        self.settings = LoopSettings()
        self.epoch = 0
        self.blocks = 0
        self.moved_mark = False
        self.records = []
        self.refused = []

    # REGISTER PORT

    def slot_busy(self, slot):
        return self.status[slot].mode != IDLE or self.status[slot].start_pending

    def active_mask(self):
        return sum(1 << slot for slot in range(SLOT_COUNT) if self.slot_busy(slot))

    def write(self, address, data):
        data &= MASK32
        if address < 0x200:
            word = address >> 1
            if word >= UNUSED_BASE:
                return Access(True)
            if word < CODE_SETTINGS_BASE and self.slot_busy(word // 8):
                return Access(True)
            shift = 32 * (address & 1)
            self.state[word] = (self.state[word] & ~(MASK32 << shift)) | (data << shift)
            return Access(False)
        if address == ADDRESS_SLOT_CMD:
            command = SLOT_CMD.unpack(data)
            return Access(not self.command(command["slot"], command["command"]))
        if ADDRESS_GAINS <= address < ADDRESS_GAINS + len(GAIN_NAMES):
            setattr(self.settings, GAIN_NAMES[address - ADDRESS_GAINS], signed(data, 16))
            return Access(False)
        if address == ADDRESS_DISC_SHIFT:
            self.settings.disc_shift = data & mask(5)
            return Access(False)
        if address == ADDRESS_LOCK_MIN:
            self.settings.lock_min = data & mask(16)
            return Access(False)
        if address == 0x804:
            raise NotModeled("MBIST is not part of the transaction model")
        return Access(True)

    def read(self, address):
        if address < 0x200:
            word = address >> 1
            if word >= UNUSED_BASE:
                return Access(False, 0)
            return Access(False, (self.state[word] >> (32 * (address & 1))) & MASK32)
        if 0x400 <= address < 0x800:
            word = (address >> 1) & 0x1FF
            return Access(False, (self.lag_memory[word] >> (32 * (address & 1))) & MASK32)
        if address == ADDRESS_ACTIVE:
            return Access(False, self.active_mask())
        if address == ADDRESS_EPOCH:
            return Access(False, self.epoch)
        if address == ADDRESS_BLOCK:
            return Access(False, self.blocks & MASK32)
        if ADDRESS_GAINS <= address < ADDRESS_GAINS + len(GAIN_NAMES):
            return Access(False, getattr(self.settings, GAIN_NAMES[address - ADDRESS_GAINS]) & 0xFFFF)
        if address == ADDRESS_DISC_SHIFT:
            return Access(False, self.settings.disc_shift)
        if address == ADDRESS_LOCK_MIN:
            return Access(False, self.settings.lock_min)
        if ADDRESS_SLOT_STATUS <= address < ADDRESS_SLOT_STATUS + SLOT_COUNT:
            return Access(False, self.status[address - ADDRESS_SLOT_STATUS].word())
        if address in (0x804, 0x805, 0x806):
            raise NotModeled("MBIST and cycle counters are not part of the transaction model")
        return Access(True)

    def command(self, slot, code):
        """Act on a SLOT_CMD write and return whether it was accepted."""
        if slot >= SLOT_COUNT:
            return False
        status = self.status[slot]
        if code in (0, COMMAND_START_OPEN):
            if status.mode != IDLE or status.start_pending:
                return False
            status.start_pending = True
            status.start_mode = OPEN if code == COMMAND_START_OPEN else CLOSED
            return True
        if code == COMMAND_HAND_OVER:
            if status.mode != CLOSED:
                return False
            if status.command != COMMAND_STOP:
                status.command = COMMAND_HAND_OVER
            return True
        if status.start_pending:
            status.start_pending = False
            return True
        if status.mode == IDLE:
            return False
        status.command = COMMAND_STOP
        return True

    # MODEL PORT

    def model_write(self, slot, carrier_rate, code_rate):
        self.state[slot_word(slot, MODEL_RATES_WORD)] = MODEL_RATES.pack(
            carrier=carrier_rate & MASK32, code=code_rate & MASK32)

    # SAMPLE PORT

    def gap(self, dropped_mark=False):
        """smp_gap: the bank being filled is dropped. Its mark, if any, was already counted."""
        if dropped_mark:
            self.epoch = (self.epoch + 1) & mask(EPOCH_BITS)
            self.moved_mark = True
        for status in self.status:
            if status.mode != IDLE:
                status.gap = True

    def block(self, samples, mark=None):
        """Process one complete bank and return the records sent during it."""
        if self.moved_mark:
            if mark is not None:
                raise ValueError("a bank holds at most one epoch mark")
            mark = 0
            self.moved_mark = False
        elif mark is not None:
            self.epoch = (self.epoch + 1) & mask(EPOCH_BITS)
        self.blocks += 1

        starting = set()
        if mark is not None:
            for slot, status in enumerate(self.status):
                if status.start_pending:
                    starting.add(slot)
                    status.start_pending = False
                    status.mode = status.start_mode
                    status.lock_count = 0
                    status.locked = False
                    status.history_index = 0
                    status.first = True

        records = []
        for slot, status in enumerate(self.status):
            if status.mode == IDLE:
                continue
            record = self.slot_block(slot, samples, mark, slot in starting)
            if record is not None:
                records.append(record)
                self.records.append(BlockRecord(self.blocks - 1, record))
        return records

    def slot_block(self, slot, samples, mark, starting):
        base = slot_word(slot, 0)
        settings = CodeSettings.from_word(self.state[CODE_SETTINGS_BASE + slot])
        result = lane.run_slot_block(self.state[base:base + 4],
                                     self.state[slot_word(slot, APPLIED_RATES_WORD)],
                                     settings, samples, mark, self.lags,
                                     l2c_form=self.l2c_form)
        self.state[base:base + 4] = result.lane_words()

        lag_base = slot * self.lags
        running = self.lag_memory[lag_base:lag_base + self.lags]
        record = None
        if mark is not None and not starting:
            closing = lag_update.close_epoch(running, result.epoch_dump,
                                             result.mark_carrier_phase, result.mark_code_phase)
            record = self.close(slot, closing)
        self.lag_memory[lag_base:lag_base + self.lags] = lag_update.end_of_block(
            running, result.end_dump, mark is not None)
        return record

    def close(self, slot, closing):
        outcome = loop_engine.close_slot(
            slot, closing,
            self.state[slot_word(slot, CARRIER_LOOP_WORD)],
            self.state[slot_word(slot, DELAY_BLEND_WORD)],
            self.state[slot_word(slot, MODEL_RATES_WORD)],
            self.state[HANDOVER_BASE + slot],
            self.status[slot], self.settings, self.epoch)
        self.state[slot_word(slot, APPLIED_RATES_WORD)] = outcome.applied
        self.state[slot_word(slot, CARRIER_LOOP_WORD)] = outcome.carrier_loop
        self.state[slot_word(slot, DELAY_BLEND_WORD)] = outcome.delay_blend
        self.status[slot] = outcome.status
        return outcome.record

    # EVENT LIST

    def run(self, events):
        """Apply events in order and return every record sent.

        Events: ("block", samples, mark), ("gap", dropped_mark),
        ("write", address, data), ("model", slot, carrier_rate, code_rate).
        Refused writes are kept in refused as (blocks completed, address, data).
        """
        sent = []
        for event in events:
            kind = event[0]
            if kind == "block":
                sent.extend(self.block(event[1], event[2]))
            elif kind == "gap":
                self.gap(event[1])
            elif kind == "write":
                if self.write(event[1], event[2]).error:
                    self.refused.append((self.blocks, event[1], event[2]))
            elif kind == "model":
                self.model_write(event[1], event[2], event[3])
            else:
                raise ValueError(f"unknown event {kind}")
        return sent
