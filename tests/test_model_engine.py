import random

from model.bits import MASK64, signed
from model.model_engine import ModelEngine, closed_form

def test_polynomial_matches_closed_form():
    rng = random.Random(4)
    engine = ModelEngine()
    start = {}
    for partition in range(4):
        for slot in range(24):
            values = [rng.getrandbits(64) for _ in range(5)]
            start[partition, slot] = values
            engine.load(partition, slot, *[signed(value, 64) for value in values])

    updates = {key: 0 for key in start}
    for epoch in range(50):
        active = [rng.getrandbits(24) for _ in range(4)]
        for delivery in engine.tick(active):
            key = (delivery.partition, delivery.slot)
            updates[key] += 1
            carrier, step, code = closed_form(*start[key], updates[key])
            assert delivery.carrier_rate == carrier >> 32
            assert delivery.code_rate == code >> 32

    for key, values in start.items():
        carrier, step, code = closed_form(*values, updates[key])
        words = [value & MASK64 for value in engine.coefficients(*key)]
        assert words == [carrier, step, values[2], code, values[4]]


def test_delivery_order_and_idle_slots():
    engine = ModelEngine()
    deliveries = engine.tick([0b101, 0, 0b100, 0b1])
    assert [(item.partition, item.slot) for item in deliveries] == [(0, 0), (3, 0), (0, 2), (2, 2)]
    assert engine.tick([0, 0, 0, 0]) == []


def test_new_step_on_the_right_breaks_closed_form():
    carrier_rate, carrier_step, change = 1 << 40, 3 << 36, 5 << 30
    rate, step = carrier_rate, carrier_step
    for _ in range(10):
        step = step + change
        rate = rate + step
    assert rate & MASK64 != closed_form(carrier_rate, carrier_step, change, 0, 0, 10)[0]


def test_wrapping_rates():
    engine = ModelEngine()
    engine.load(1, 5, carrier_rate=0x7FFFFFFFFFFFFFFF, carrier_step=1, code_rate=-1, code_step=1)
    delivery = engine.tick([0, 1 << 5, 0, 0])[0]
    assert delivery.carrier_rate == 0x80000000
    assert delivery.code_rate == 0
