from dataclasses import dataclass

from .bits import MASK32, saturate, signed
from .lag_update import lag_word
from .words import (APPLIED_RATES, BLEND, CARRIER_LOOP, CLOSED, COMMAND_HAND_OVER,
                    COMMAND_NONE, COMMAND_STOP, DELAY_BLEND, HANDOVER, IDLE,
                    MODEL_RATES, OPEN, RECORD_HEADER, SLOT_STATUS)

HISTORY_LENGTH = 20
LOCK_COUNT_MAX = 15
LOCK_COUNT_PENALTY = 3
BLEND_FULL = 0xFFFF


@dataclass
class LoopSettings:
    k1: int = 0
    k2: int = 0
    k3: int = 0
    kf1: int = 0
    kf2: int = 0
    kd1: int = 0
    kd2: int = 0
    disc_shift: int = 8
    lock_min: int = 64


@dataclass
class SlotStatus:
    mode: int = IDLE
    start_pending: bool = False
    start_mode: int = CLOSED
    command: int = COMMAND_NONE
    lock_count: int = 0
    locked: bool = False
    history_index: int = 0
    gap: bool = False
    first: bool = False

    def word(self):
        return SLOT_STATUS.pack(mode=self.mode, start_pending=int(self.start_pending),
                                command=self.command, lock_count=self.lock_count,
                                locked=int(self.locked), history_index=self.history_index,
                                gap=int(self.gap))


@dataclass
class Discriminators:
    ips: int
    qps: int
    phase_error: int
    frequency_error: int
    delay_error: int
    lock_pass: bool


def envelope(pair):
    return abs(pair[0]) + abs(pair[1])


def discriminators(closing, previous_i, previous_q, settings):
    shift = settings.disc_shift
    ips = saturate(closing.prompt[0] >> shift, 16)
    qps = saturate(closing.prompt[1] >> shift, 16)

    phase_error = saturate(qps if ips >= 0 else -qps, 16)

    cross = previous_i * qps - previous_q * ips
    dot = previous_i * ips + previous_q * qps
    frequency_error = saturate((cross if dot >= 0 else -cross) >> 7, 16)

    delay_error = saturate((envelope(closing.early) - envelope(closing.late)) >> shift, 16)

    lock_pass = (abs(ips) >= 2 * abs(qps)
                 and envelope(closing.prompt) >= 2 * envelope(closing.noise)
                 and abs(ips) >= settings.lock_min)
    return Discriminators(ips, qps, phase_error, frequency_error, delay_error, lock_pass)


def lock_monitor(count, locked, lock_pass):
    """New lock count and locked flag, and whether lock was lost at this close."""
    if lock_pass:
        count = min(count + 1, LOCK_COUNT_MAX)
    else:
        count = max(count - LOCK_COUNT_PENALTY, 0)
    lost = locked and count == 0
    if count == LOCK_COUNT_MAX:
        locked = True
    if lost:
        locked = False
    return count, locked, lost


def blend_rate(loop, model, fraction, is_signed):
    """loop + (((model - loop) * a) >>> 16), the difference saturated to 32 bits."""
    if is_signed:
        loop_value, model_value = signed(loop, 32), signed(model, 32)
    else:
        loop_value, model_value = loop & MASK32, model & MASK32
    difference = saturate(model_value - loop_value, 32)
    return (loop_value + ((difference * fraction) >> 16)) & MASK32


@dataclass
class Record:
    slot: int
    mode: int
    final: bool
    gap: bool
    locked: bool
    first: bool
    history_index: int
    epoch: int
    blend: int
    carrier_phase: int
    code_phase: int
    prompt: tuple

    def header(self):
        return RECORD_HEADER.pack(slot=self.slot, mode=self.mode, final=int(self.final),
                                  gap=int(self.gap), locked=int(self.locked),
                                  first=int(self.first), history_index=self.history_index,
                                  epoch=self.epoch, blend=self.blend)

    def words(self):
        return [self.header(), self.carrier_phase, self.code_phase, lag_word(self.prompt)]


@dataclass
class LoopResult:
    applied: int
    carrier_loop: int
    delay_blend: int
    status: SlotStatus
    record: Record
    errors: Discriminators


def close_slot(slot, closing, carrier_loop_word, delay_blend_word, model_word,
               handover_word, status, settings, epoch):
    """Words 8s+4 to 8s+6, the new status and the record of one epoch close."""
    carrier_loop = CARRIER_LOOP.unpack(carrier_loop_word)
    delay_blend = DELAY_BLEND.unpack(delay_blend_word)
    model = MODEL_RATES.unpack(model_word)
    handover = HANDOVER.unpack(handover_word)

    errors = discriminators(closing, delay_blend["previous_i"], delay_blend["previous_q"], settings)
    lock_count, locked, lost = lock_monitor(status.lock_count, status.locked, errors.lock_pass)

    # LOOPS
    frequency = carrier_loop["frequency"]
    frequency_rate = carrier_loop["frequency_rate"]
    delay = delay_blend["delay"]
    blend = delay_blend["blend"]
    previous_i = delay_blend["previous_i"]
    previous_q = delay_blend["previous_q"]
    loop_carrier = loop_code = None
    mode = status.mode
    if mode in (CLOSED, BLEND):
        phase_error = errors.phase_error
        frequency_error = errors.frequency_error
        delay_error = errors.delay_error
        frequency_rate = (frequency_rate + settings.k3 * phase_error + settings.kf2 * frequency_error) & MASK32
        frequency = (frequency + frequency_rate + settings.k2 * phase_error + settings.kf1 * frequency_error) & MASK32
        loop_carrier = (frequency + settings.k1 * phase_error) & MASK32
        delay = (delay + settings.kd2 * delay_error) & MASK32
        loop_code = (delay + settings.kd1 * delay_error) & MASK32
        previous_i = signed(errors.ips >> 8, 8)
        previous_q = signed(errors.qps >> 8, 8)

    # MODE CHANGE
    handover_due = bool(handover["enable"]) and handover["epoch"] == epoch
    final = False
    new_mode = mode
    rate_mode = mode
    if status.command == COMMAND_STOP:
        final = True
        new_mode = IDLE
    elif mode == CLOSED and (status.command == COMMAND_HAND_OVER or handover_due or lost):
        new_mode = BLEND
        rate_mode = BLEND
        blend = 0
    elif mode == BLEND:
        total = blend + handover["blend_step"]
        if total >= 1 << 16:
            blend = BLEND_FULL
            new_mode = OPEN
            rate_mode = OPEN
        else:
            blend = total

    # APPLIED RATES
    if rate_mode == CLOSED:
        applied_carrier, applied_code = loop_carrier, loop_code
    elif rate_mode == BLEND:
        applied_carrier = blend_rate(loop_carrier, model["carrier"], blend, True)
        applied_code = blend_rate(loop_code, model["code"], blend, False)
    else:
        applied_carrier, applied_code = model["carrier"], model["code"]

    applied = APPLIED_RATES.pack(carrier=applied_carrier, code=applied_code)
    carrier_loop_out = CARRIER_LOOP.pack(frequency=frequency, frequency_rate=frequency_rate)
    delay_blend_out = DELAY_BLEND.pack(delay=delay, blend=blend,
                                       previous_i=previous_i, previous_q=previous_q)

    record = Record(slot=slot, mode=new_mode, final=final, gap=status.gap, locked=locked,
                    first=status.first, history_index=status.history_index, epoch=epoch,
                    blend=blend, carrier_phase=closing.carrier_phase,
                    code_phase=closing.code_phase, prompt=closing.prompt)

    new_status = SlotStatus(mode=new_mode, start_pending=status.start_pending,
                            start_mode=status.start_mode, command=COMMAND_NONE,
                            lock_count=lock_count, locked=locked,
                            history_index=(status.history_index + 1) % HISTORY_LENGTH,
                            gap=False, first=False)
    return LoopResult(applied, carrier_loop_out, delay_blend_out, new_status, record, errors)
