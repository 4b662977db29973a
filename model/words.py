from .bits import mask, signed

IDLE = 0
CLOSED = 1
BLEND = 2
OPEN = 3

COMMAND_NONE = 0
COMMAND_START_CLOSED = 0
COMMAND_START_OPEN = 1
COMMAND_HAND_OVER = 2
COMMAND_STOP = 3


class WordFormat:
    """Named bit fields of one 64-bit word, each (name, high, low, is_signed)."""

    def __init__(self, name, fields):
        self.name = name
        self.fields = tuple(fields)

    def pack(self, **values):
        unknown = set(values) - {entry[0] for entry in self.fields}
        if unknown:
            raise KeyError(f"{self.name}: no field {sorted(unknown)}")
        word = 0
        for field_name, high, low, is_signed in self.fields:
            value = values.get(field_name, 0)
            width = high - low + 1
            if is_signed:
                low_limit, high_limit = -(1 << (width - 1)), (1 << (width - 1)) - 1
            else:
                low_limit, high_limit = 0, mask(width)
            if not low_limit <= value <= high_limit:
                raise ValueError(f"{self.name}.{field_name} = {value} does not fit {width} bits")
            word |= (value & mask(width)) << low
        return word

    def unpack(self, word):
        values = {}
        for field_name, high, low, is_signed in self.fields:
            width = high - low + 1
            value = (word >> low) & mask(width)
            values[field_name] = signed(value, width) if is_signed else value
        return values


CODE_PHASE = WordFormat("code_phase", [
    ("fraction", 31, 0, False),
    ("chip_count", 45, 32, False),
    ("period", 52, 46, False),
    ("half", 53, 53, False),
])

CA_GENERATOR = WordFormat("ca_generator", [
    ("g1", 9, 0, False),
    ("g2", 19, 10, False),
])

L2C_GENERATOR = WordFormat("l2c_generator", [
    ("cm", 26, 0, False),
    ("cl", 53, 27, False),
])

APPLIED_RATES = WordFormat("applied_rates", [
    ("carrier", 31, 0, False),
    ("code", 63, 32, False),
])

CARRIER_LOOP = WordFormat("carrier_loop", [
    ("frequency", 31, 0, False),
    ("frequency_rate", 63, 32, False),
])

DELAY_BLEND = WordFormat("delay_blend", [
    ("delay", 31, 0, False),
    ("blend", 47, 32, False),
    ("previous_i", 55, 48, True),
    ("previous_q", 63, 56, True),
])

MODEL_RATES = WordFormat("model_rates", [
    ("carrier", 31, 0, False),
    ("code", 63, 32, False),
])

CODE_SETTINGS = WordFormat("code_settings", [
    ("cm_initial", 26, 0, False),
    ("cl_initial", 53, 27, False),
    ("code", 54, 54, False),
    ("spacing_less_one", 56, 55, False),
])

HANDOVER = WordFormat("handover", [
    ("epoch", 23, 0, False),
    ("enable", 24, 24, False),
    ("blend_step", 40, 25, False),
])

LAG_SUM = WordFormat("lag_sum", [
    ("i", 31, 0, True),
    ("q", 63, 32, True),
])

RECORD_HEADER = WordFormat("record_header", [
    ("slot", 4, 0, False),
    ("mode", 6, 5, False),
    ("final", 7, 7, False),
    ("gap", 8, 8, False),
    ("locked", 9, 9, False),
    ("first", 10, 10, False),
    ("history_index", 15, 11, False),
    ("epoch", 39, 16, False),
    ("blend", 55, 40, False),
])

OBSERVATION_HEADER = WordFormat("observation_header", list(RECORD_HEADER.fields) + [
    ("partition", 59, 58, False),
    ("kind", 63, 60, False),
])

SLOT_STATUS = WordFormat("slot_status", [
    ("mode", 1, 0, False),
    ("start_pending", 2, 2, False),
    ("command", 4, 3, False),
    ("lock_count", 8, 5, False),
    ("locked", 9, 9, False),
    ("history_index", 14, 10, False),
    ("gap", 15, 15, False),
])

SLOT_CMD = WordFormat("slot_cmd", [
    ("slot", 4, 0, False),
    ("command", 6, 5, False),
])

# STATE MEMORY MAP

SLOT_COUNT = 24
WORDS_PER_SLOT = 8
CARRIER_PHASE_WORD = 0
CODE_PHASE_WORD = 1
GENERATOR_WORD = 2
REPLICA_WORD = 3
APPLIED_RATES_WORD = 4
CARRIER_LOOP_WORD = 5
DELAY_BLEND_WORD = 6
MODEL_RATES_WORD = 7
CODE_SETTINGS_BASE = 192
HANDOVER_BASE = 216
UNUSED_BASE = 240


def slot_word(slot, offset):
    return WORDS_PER_SLOT * slot + offset
