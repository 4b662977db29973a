from dataclasses import dataclass

import numpy as np

# C/A

CA_LENGTH = 1023
CA_PERIODS = 20
CA_G1_FEEDBACK = (2, 9)
CA_G2_FEEDBACK = (1, 2, 5, 7, 8, 9)

# G2 phase selector taps (stage numbers) and code delay in chips, PRN 1 to 32,
# from the Navstar GPS interface specification IS-GPS-200, table 3-Ia.
CA_G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10),
    7: (1, 8), 8: (2, 9), 9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6),
    13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10), 17: (1, 4), 18: (2, 5),
    19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7),
    31: (3, 8), 32: (4, 9),
}
CA_G2_DELAY = {
    1: 5, 2: 6, 3: 7, 4: 8, 5: 17, 6: 18, 7: 139, 8: 140, 9: 141, 10: 251,
    11: 252, 12: 254, 13: 255, 14: 256, 15: 257, 16: 258, 17: 469, 18: 470,
    19: 471, 20: 472, 21: 473, 22: 474, 23: 509, 24: 512, 25: 513, 26: 514,
    27: 515, 28: 516, 29: 859, 30: 860, 31: 861, 32: 862,
}


def lfsr10_step(register, feedback):
    new_bit = 0
    for bit in feedback:
        new_bit ^= (register >> bit) & 1
    return ((register << 1) | new_bit) & 0x3FF


def ca_chip(g1, g2):
    return ((g1 >> 9) ^ (g2 >> 9)) & 1


def ca_step(g1, g2, g1_feedback=CA_G1_FEEDBACK, g2_feedback=CA_G2_FEEDBACK):
    return lfsr10_step(g1, g1_feedback), lfsr10_step(g2, g2_feedback)


def g2_state_from_delay(delay, g2_feedback=CA_G2_FEEDBACK):
    """G2 load value whose bit 9 output is the all-ones G2 sequence delayed by delay chips."""
    register = 0x3FF
    output = []
    for _ in range(CA_LENGTH):
        output.append((register >> 9) & 1)
        register = lfsr10_step(register, g2_feedback)
    state = 0
    for bit in range(10):
        state |= output[(9 - bit - delay) % CA_LENGTH] << bit
    return state


def g2_state_from_taps(taps, g2_feedback=CA_G2_FEEDBACK):
    """G2 load value whose bit 9 output equals the phase selector sum of two stages."""
    register = 0x3FF
    output = []
    for _ in range(10):
        output.append(((register >> (taps[0] - 1)) ^ (register >> (taps[1] - 1))) & 1)
        register = lfsr10_step(register, g2_feedback)
    state = 0
    for bit in range(10):
        state |= output[9 - bit] << bit
    return state


def g2_state(prn):
    return g2_state_from_taps(CA_G2_TAPS[prn])


def ca_chips(prn, count, g2=None, g1_feedback=CA_G1_FEEDBACK, g2_feedback=CA_G2_FEEDBACK):
    g1 = 0x3FF
    if g2 is None:
        g2 = g2_state(prn)
    chips = np.zeros(count, dtype=np.uint8)
    for index in range(count):
        chips[index] = ca_chip(g1, g2)
        g1, g2 = ca_step(g1, g2, g1_feedback, g2_feedback)
    return chips


def chips_to_octal(chips):
    value = 0
    for chip in chips:
        value = (value << 1) | int(chip)
    return format(value, "o")


# L2C

L2C_CM_LENGTH = 10230
L2C_CL_PERIODS = 75
L2C_MASK = (1 << 27) - 1
CHIP_COUNT_BITS = 14


@dataclass(frozen=True)
class L2cStep:
    """One step of the 27-bit modular register and the bit it outputs."""

    direction: str
    taps: int

    def output(self, register):
        if self.direction == "left":
            return (register >> 26) & 1
        return register & 1

    def step(self, register):
        if self.direction == "left":
            feedback = self.taps if (register >> 26) & 1 else 0
            return ((register << 1) & L2C_MASK) ^ feedback
        feedback = self.taps if register & 1 else 0
        return (register >> 1) ^ feedback


# Left shift with output bit 26 and the polynomial's own taps. It does not
# reproduce the table, and the tests keep it as a form that must not match.
L2C_LEFT_FORM = L2cStep("left", 0x1292A79)

# Right shift with output bit 0 and tap i-1 set for each term x^i. This form
# reproduces the initial and end states of IS-GPS-200 table 3-IIa.
L2C_TABLE_FORM = L2cStep("right", 0x494953C)

L2C_STEP = L2C_TABLE_FORM


def l2c_advance(register, count, form=None):
    form = form or L2C_STEP
    for _ in range(count):
        register = form.step(register)
    return register


def l2c_chips(cm_initial, cl_initial, count, form=None):
    """Interleaved CM and CL chips from half 0, with the CM reload of the lane."""
    form = form or L2C_STEP
    cm = cm_initial
    cl = cl_initial
    chip_count = 0
    period = 0
    chips = np.zeros(count, dtype=np.uint8)
    for index in range(count):
        half = index & 1
        chips[index] = form.output(cl if half else cm)
        if half:
            cm = form.step(cm)
            cl = form.step(cl)
            chip_count += 1
            if chip_count == L2C_CM_LENGTH:
                cm = cm_initial
                chip_count = 0
                period += 1
                if period == L2C_CL_PERIODS:
                    cl = cl_initial
                    period = 0
    return chips
