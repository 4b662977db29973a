import pytest

from model.bits import MASK32
from model.lag_update import ClosingSums
from model.loop_engine import LoopSettings, SlotStatus, blend_rate, close_slot, discriminators, lock_monitor
from model.words import (APPLIED_RATES, BLEND, CARRIER_LOOP, CLOSED, COMMAND_HAND_OVER, COMMAND_STOP,
                         DELAY_BLEND, HANDOVER, IDLE, MODEL_RATES, OPEN)


def closing(prompt=(0, 0), early=(0, 0), late=(0, 0), noise=(0, 0)):
    return ClosingSums(early, prompt, late, noise, 0x123456789, 0x42)


def run_close(status, sums=None, settings=None, carrier_loop=0, delay_blend=0, model=0, handover=0, epoch=10):
    return close_slot(3, sums or closing(), carrier_loop, delay_blend, model, handover,
                      status, settings or LoopSettings(), epoch)


# DISCRIMINATORS

def test_prompt_scaling_saturates():
    sums = closing(prompt=(0x7FFFFFFF, -0x80000000))
    errors = discriminators(sums, 0, 0, LoopSettings(disc_shift=8))
    assert (errors.ips, errors.qps) == (32767, -32768)


def test_phase_error_negation_saturates():
    sums = closing(prompt=(-256, -0x80000000))
    errors = discriminators(sums, 0, 0, LoopSettings(disc_shift=8))
    assert errors.ips == -1
    assert errors.phase_error == 32767


def test_phase_error_follows_prompt_sign():
    errors = discriminators(closing(prompt=(2560, 512)), 0, 0, LoopSettings(disc_shift=8))
    assert errors.phase_error == 2
    errors = discriminators(closing(prompt=(-2560, 512)), 0, 0, LoopSettings(disc_shift=8))
    assert errors.phase_error == -2


def test_frequency_error_saturates():
    sums = closing(prompt=(0x7FFFFFFF, 0x7FFFFFFF))
    errors = discriminators(sums, 127, -128, LoopSettings(disc_shift=8))
    assert errors.frequency_error == -32768
    sums = closing(prompt=(-0x80000000, -0x80000000))
    errors = discriminators(sums, -128, 127, LoopSettings(disc_shift=8))
    assert errors.frequency_error == 32767
    errors = discriminators(sums, -128, 0, LoopSettings(disc_shift=8))
    assert errors.frequency_error == 32767


def test_frequency_error_sign_of_dot():
    # previous prompt along -I, present prompt along -I rotated forward
    sums = closing(prompt=(-100 << 8, -10 << 8))
    errors = discriminators(sums, -100, 0, LoopSettings(disc_shift=8))
    cross = -100 * -10 - 0
    assert errors.frequency_error == cross >> 7


def test_delay_error_from_envelopes():
    sums = closing(early=(1000, -3000), late=(-200, 100))
    errors = discriminators(sums, 0, 0, LoopSettings(disc_shift=4))
    assert errors.delay_error == (4000 - 300) >> 4
    sums = closing(early=(0, 0), late=(-0x80000000, -0x80000000))
    errors = discriminators(sums, 0, 0, LoopSettings(disc_shift=0))
    assert errors.delay_error == -32768


@pytest.mark.parametrize("prompt,noise,lock_min,passed", [
    ((100 << 8, 50 << 8), (0, 0), 64, True),
    ((100 << 8, 51 << 8), (0, 0), 64, False),
    ((100 << 8, 0), (75 << 8, 0), 64, False),
    ((100 << 8, 0), (25 << 8, 25 << 8), 64, True),
    ((63 << 8, 0), (0, 0), 64, False),
    ((-64 << 8, 0), (0, 0), 64, True),
])
def test_lock_test(prompt, noise, lock_min, passed):
    errors = discriminators(closing(prompt=prompt, noise=noise), 0, 0, LoopSettings(lock_min=lock_min))
    assert errors.lock_pass is passed


def test_lock_monitor_counts():
    count, locked = 0, False
    for _ in range(14):
        count, locked, lost = lock_monitor(count, locked, True)
        assert not locked and not lost
    count, locked, lost = lock_monitor(count, locked, True)
    assert (count, locked, lost) == (15, True, False)
    assert lock_monitor(15, True, True) == (15, True, False)
    assert lock_monitor(15, True, False) == (12, True, False)
    assert lock_monitor(3, True, False) == (0, False, True)
    assert lock_monitor(2, True, False) == (0, False, True)
    assert lock_monitor(2, False, False) == (0, False, False)


# LOOPS

def test_carrier_and_delay_loops_wrap():
    settings = LoopSettings(k1=1000, k2=-3, k3=7, kf1=5, kf2=-11, kd1=13, kd2=17, disc_shift=0)
    sums = closing(prompt=(5, 9), early=(40, 0), late=(10, 0))
    carrier_loop = CARRIER_LOOP.pack(frequency=0xFFFFFFF0, frequency_rate=0x7FFFFFFF)
    delay_blend = DELAY_BLEND.pack(delay=0xFFFFFFFF, blend=0, previous_i=3, previous_q=-2)
    outcome = run_close(SlotStatus(mode=CLOSED), sums, settings, carrier_loop, delay_blend)

    ep, ed = 9, 30
    cross, dot = 3 * 9 - (-2) * 5, 3 * 5 + (-2) * 9
    assert dot < 0
    ef = -cross >> 7
    rate = (0x7FFFFFFF + 7 * ep - 11 * ef) & MASK32
    frequency = (0xFFFFFFF0 + rate - 3 * ep + 5 * ef) & MASK32
    delay = (0xFFFFFFFF + 17 * ed) & MASK32
    assert CARRIER_LOOP.unpack(outcome.carrier_loop) == dict(frequency=frequency, frequency_rate=rate)
    assert DELAY_BLEND.unpack(outcome.delay_blend)["delay"] == delay
    applied = APPLIED_RATES.unpack(outcome.applied)
    assert applied["carrier"] == (frequency + 1000 * ep) & MASK32
    assert applied["code"] == (delay + 13 * ed) & MASK32


def test_previous_prompt_takes_upper_byte():
    sums = closing(prompt=(-0x1234 << 8, 0x7F00 << 8))
    outcome = run_close(SlotStatus(mode=CLOSED), sums)
    fields = DELAY_BLEND.unpack(outcome.delay_blend)
    assert (fields["previous_i"], fields["previous_q"]) == (-0x13, 0x7F)


def test_open_keeps_loop_words():
    settings = LoopSettings(k1=100, k2=100, k3=100, kd1=100, kd2=100, disc_shift=0)
    carrier_loop = CARRIER_LOOP.pack(frequency=11, frequency_rate=22)
    delay_blend = DELAY_BLEND.pack(delay=33, blend=0xFFFF, previous_i=4, previous_q=5)
    model = MODEL_RATES.pack(carrier=0x80000001, code=0x40001234)
    outcome = run_close(SlotStatus(mode=OPEN), closing(prompt=(300, 700), early=(9, 0)), settings,
                        carrier_loop, delay_blend, model)
    assert outcome.carrier_loop == carrier_loop
    assert outcome.delay_blend == delay_blend
    assert APPLIED_RATES.unpack(outcome.applied) == dict(carrier=0x80000001, code=0x40001234)
    assert outcome.status.mode == OPEN


# BLEND

def test_blend_formula():
    assert blend_rate(1000, 3000, 0x8000, True) == 2000
    assert blend_rate(1000, 3000, 0, True) == 1000
    assert blend_rate((-1000) & MASK32, 1000, 0x4000, True) == (-500) & MASK32
    assert blend_rate(0x40000000, 0x40010000, 0xFFFF, False) == 0x40000000 + ((0x10000 * 0xFFFF) >> 16)


def test_blend_difference_saturates():
    loop, model = 0x80000000, 0x7FFFFFFF
    expected = (-0x80000000 + ((0x7FFFFFFF * 0x8000) >> 16)) & MASK32
    assert blend_rate(loop, model, 0x8000, True) == expected
    assert blend_rate(loop, model, 0x8000, True) != (-0x80000000 + (((0x7FFFFFFF + 0x80000000) * 0x8000) >> 16)) & MASK32
    assert blend_rate(0, 0xFFFFFFFF, 0x10000 - 1, False) == (0x7FFFFFFF * 0xFFFF) >> 16


def test_blend_steps_and_reaches_open():
    settings = LoopSettings(disc_shift=0)
    handover = HANDOVER.pack(blend_step=0x6000)
    model = MODEL_RATES.pack(carrier=5000, code=0x40000000)
    delay_blend = DELAY_BLEND.pack(delay=0x3FFFF000, blend=0x9000)
    carrier_loop = CARRIER_LOOP.pack(frequency=1000)
    outcome = run_close(SlotStatus(mode=BLEND), closing(), settings, carrier_loop, delay_blend, model, handover)
    assert outcome.status.mode == BLEND
    assert DELAY_BLEND.unpack(outcome.delay_blend)["blend"] == 0xF000
    assert APPLIED_RATES.unpack(outcome.applied)["carrier"] == 1000 + ((4000 * 0xF000) >> 16)

    outcome = run_close(outcome.status, closing(), settings, outcome.carrier_loop, outcome.delay_blend,
                        model, handover)
    assert outcome.status.mode == OPEN
    assert outcome.record.mode == OPEN
    assert DELAY_BLEND.unpack(outcome.delay_blend)["blend"] == 0xFFFF
    assert outcome.record.blend == 0xFFFF
    assert APPLIED_RATES.unpack(outcome.applied) == dict(carrier=5000, code=0x40000000)


def test_blend_exactly_one_moves_to_open():
    handover = HANDOVER.pack(blend_step=0x1000)
    delay_blend = DELAY_BLEND.pack(blend=0xF000)
    outcome = run_close(SlotStatus(mode=BLEND), delay_blend=delay_blend, handover=handover)
    assert outcome.status.mode == OPEN
    delay_blend = DELAY_BLEND.pack(blend=0xEFFF)
    outcome = run_close(SlotStatus(mode=BLEND), delay_blend=delay_blend, handover=handover)
    assert outcome.status.mode == BLEND
    assert DELAY_BLEND.unpack(outcome.delay_blend)["blend"] == 0xFFFF


# MODE PRIORITY

def lost_lock_status(command):
    return SlotStatus(mode=CLOSED, command=command, lock_count=2, locked=True)


def test_stop_wins_over_hand_over_and_loss():
    handover = HANDOVER.pack(epoch=10, enable=1, blend_step=100)
    outcome = run_close(lost_lock_status(COMMAND_STOP), handover=handover)
    assert outcome.status.mode == IDLE
    assert outcome.record.final and outcome.record.mode == IDLE
    assert not outcome.status.locked


def test_hand_over_moves_to_blend_with_loop_rate():
    settings = LoopSettings(k1=10, disc_shift=0)
    model = MODEL_RATES.pack(carrier=99999, code=12345)
    outcome = run_close(SlotStatus(mode=CLOSED, command=COMMAND_HAND_OVER, lock_count=9),
                        closing(prompt=(100, 3)), settings, CARRIER_LOOP.pack(frequency=50),
                        DELAY_BLEND.pack(blend=0x1234, delay=77), model)
    assert outcome.status.mode == BLEND
    assert not outcome.record.final
    assert DELAY_BLEND.unpack(outcome.delay_blend)["blend"] == 0
    assert APPLIED_RATES.unpack(outcome.applied) == dict(carrier=50 + 10 * 3, code=77)


@pytest.mark.parametrize("epoch,enable,mode", [(10, 1, BLEND), (11, 1, CLOSED), (10, 0, CLOSED)])
def test_scheduled_handover(epoch, enable, mode):
    handover = HANDOVER.pack(epoch=epoch, enable=enable)
    outcome = run_close(SlotStatus(mode=CLOSED, lock_count=5), handover=handover, epoch=10)
    assert outcome.status.mode == mode


def test_loss_of_lock_moves_closed_to_blend_only():
    outcome = run_close(lost_lock_status(0))
    assert outcome.status.mode == BLEND
    status = SlotStatus(mode=BLEND, lock_count=2, locked=True)
    outcome = run_close(status, handover=HANDOVER.pack(blend_step=1))
    assert outcome.status.mode == BLEND
    assert DELAY_BLEND.unpack(outcome.delay_blend)["blend"] == 1


def test_no_change_without_cause():
    outcome = run_close(SlotStatus(mode=CLOSED, lock_count=5))
    assert outcome.status.mode == CLOSED


def test_record_fields_and_status_advance():
    status = SlotStatus(mode=CLOSED, history_index=19, gap=True, first=True)
    outcome = run_close(status, closing(prompt=(-5, 6)), epoch=0xABCDEF)
    record = outcome.record
    assert (record.slot, record.history_index, record.gap, record.first, record.epoch) == (3, 19, True, True, 0xABCDEF)
    assert record.words()[1:] == [0x123456789, 0x42, ((-5) & MASK32) | (6 << 32)]
    assert (outcome.status.history_index, outcome.status.gap, outcome.status.first) == (0, False, False)


@pytest.mark.parametrize("gain", ["k1", "k2", "k3", "kf1", "kf2", "kd1", "kd2"])
def test_every_gain_reaches_the_loop_words(gain):
    settings = LoopSettings(k1=1000, k2=-3, k3=7, kf1=5, kf2=-11, kd1=13, kd2=17, disc_shift=0)
    sums = closing(prompt=(5, 9), early=(40, 0), late=(10, 0))
    delay_blend = DELAY_BLEND.pack(previous_i=3, previous_q=-2)
    reference = run_close(SlotStatus(mode=CLOSED), sums, settings, 0, delay_blend)
    setattr(settings, gain, getattr(settings, gain) + 1)
    changed = run_close(SlotStatus(mode=CLOSED), sums, settings, 0, delay_blend)
    assert (changed.applied, changed.carrier_loop, changed.delay_blend) != (
        reference.applied, reference.carrier_loop, reference.delay_blend)
