from .loop_engine import HISTORY_LENGTH
from .words import OBSERVATION_HEADER, RECORD_HEADER

EPOCH_RECORD = 1
HISTORY_BLOCK = 2


def observation_header(partition, kind, header):
    return OBSERVATION_HEADER.pack(partition=partition, kind=kind, **RECORD_HEADER.unpack(header))


def epoch_record_words(partition, record_words):
    header, carrier_phase, code_phase, _prompt = record_words
    return [observation_header(partition, EPOCH_RECORD, header), carrier_phase, code_phase]


def history_block_words(partition, header, prompts):
    return [observation_header(partition, HISTORY_BLOCK, header)] + list(prompts)


class History:
    """One partition's prompt history: 20 entries per slot and the block header."""

    def __init__(self, partition, slots=24):
        self.partition = partition
        self.prompts = [[0] * HISTORY_LENGTH for _ in range(slots)]

    def record(self, record_words):
        """Store a record's prompt, and return the history block that it completes, if any."""
        header, _carrier, _code, prompt = record_words
        fields = RECORD_HEADER.unpack(header)
        slot = fields["slot"]
        index = fields["history_index"]
        self.prompts[slot][index] = prompt
        if index != HISTORY_LENGTH - 1:
            return None
        return history_block_words(self.partition, header, self.prompts[slot])


def observation_stream(partition, records):
    """Every word that one partition's records put on obs_, per record in arrival order.

    The framer interleaves the four partitions and the history blocks by timing, so
    a testbench compares the words per partition and kind, not one merged stream.
    """
    history = History(partition)
    epoch_records = []
    blocks = []
    for record in records:
        words = record.words()
        epoch_records.append(epoch_record_words(partition, words))
        block = history.record(words)
        if block is not None:
            blocks.append(block)
    return epoch_records, blocks
