from dataclasses import dataclass

from .bits import MASK64, signed

PARTITIONS = 4
SLOTS = 24
WORDS_PER_SLOT = 5
CARRIER_RATE = 0
CARRIER_STEP = 1
CARRIER_STEP_CHANGE = 2
CODE_RATE = 3
CODE_STEP = 4


def global_slot(partition, slot):
    return SLOTS * partition + slot


@dataclass
class Delivery:
    partition: int
    slot: int
    carrier_rate: int
    code_rate: int


class ModelEngine:
    """Coefficient memory of 512 words, 5 per global slot, each signed 32.32."""

    def __init__(self):
        self.memory = [0] * 512

    def load(self, partition, slot, carrier_rate=0, carrier_step=0, carrier_step_change=0,
             code_rate=0, code_step=0):
        base = WORDS_PER_SLOT * global_slot(partition, slot)
        values = (carrier_rate, carrier_step, carrier_step_change, code_rate, code_step)
        for offset, value in enumerate(values):
            self.memory[base + offset] = value & MASK64

    def coefficients(self, partition, slot):
        base = WORDS_PER_SLOT * global_slot(partition, slot)
        return [signed(word, 64) for word in self.memory[base:base + WORDS_PER_SLOT]]

    def tick(self, active):
        """Update every slot whose trk_active bit is set, in delivery order.

        active[p] is partition p's 24-bit trk_active mask.
        """
        deliveries = []
        for slot in range(SLOTS):
            for partition in range(PARTITIONS):
                if not (active[partition] >> slot) & 1:
                    continue
                base = WORDS_PER_SLOT * global_slot(partition, slot)
                words = self.memory[base:base + WORDS_PER_SLOT]
                carrier_rate = (words[CARRIER_RATE] + words[CARRIER_STEP]) & MASK64
                carrier_step = (words[CARRIER_STEP] + words[CARRIER_STEP_CHANGE]) & MASK64
                code_rate = (words[CODE_RATE] + words[CODE_STEP]) & MASK64
                self.memory[base + CARRIER_RATE] = carrier_rate
                self.memory[base + CARRIER_STEP] = carrier_step
                self.memory[base + CODE_RATE] = code_rate
                deliveries.append(Delivery(partition, slot, carrier_rate >> 32, code_rate >> 32))
        return deliveries


def closed_form(carrier_rate, carrier_step, carrier_step_change, code_rate, code_step, updates):
    """Coefficients after a number of updates, as 64-bit words."""
    n = updates
    carrier = carrier_rate + n * carrier_step + n * (n - 1) // 2 * carrier_step_change
    step = carrier_step + n * carrier_step_change
    code = code_rate + n * code_step
    return carrier & MASK64, step & MASK64, code & MASK64
