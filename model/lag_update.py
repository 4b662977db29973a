from dataclasses import dataclass

from .bits import MASK32, signed
from .words import LAG_SUM


def lag_word(pair):
    return (pair[0] & MASK32) | ((pair[1] & MASK32) << 32)


def lag_pair(word):
    values = LAG_SUM.unpack(word)
    return values["i"], values["q"]


def add_dump(word, dump_pair):
    running_i, running_q = lag_pair(word)
    return lag_word((signed(running_i + dump_pair[0], 32), signed(running_q + dump_pair[1], 32)))


def lag_roles(lags):
    return {"early": lags // 2 - 1, "prompt": lags // 2, "late": lags // 2 + 1, "noise": 0}


@dataclass
class ClosingSums:
    early: tuple
    prompt: tuple
    late: tuple
    noise: tuple
    carrier_phase: int
    code_phase: int


def close_epoch(running_words, epoch_dump, carrier_phase, code_phase):
    """Closing sums of an epoch dump job. The running sums are read, not written."""
    lags = len(running_words)
    closing = [lag_pair(add_dump(running_words[lag], epoch_dump[lag])) for lag in range(lags)]
    roles = lag_roles(lags)
    return ClosingSums(closing[roles["early"]], closing[roles["prompt"]],
                       closing[roles["late"]], closing[roles["noise"]],
                       carrier_phase, code_phase)


def end_of_block(running_words, end_dump, marked):
    """New running sums of an end-of-block job. A marked block writes the opening sums."""
    if marked:
        return [lag_word(pair) for pair in end_dump]
    return [add_dump(word, pair) for word, pair in zip(running_words, end_dump)]
