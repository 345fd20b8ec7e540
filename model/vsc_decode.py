from vsc_model import (CLASS_BITS, CLASS_END, CLASS_ZERO, HEADER_WORDS, RUN_CAP,
                       WORD_BITS, coverage)


class StreamError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def take(self, bits):
        if bits == 0:
            return 0
        word, bit = divmod(self.position, WORD_BITS)
        if self.position + bits > WORD_BITS * len(self.words):
            raise StreamError(f"stream ends inside a code at bit {self.position}")
        window = self.words[word] | (self.words[word + 1] << WORD_BITS if bit + bits > WORD_BITS else 0)
        self.position += bits
        return window >> bit & ((1 << bits) - 1)


def read_run(reader):
    size = reader.take(CLASS_BITS)
    if size == CLASS_ZERO:
        return 0
    if size > 12:
        raise StreamError(f"class {size} at bit {reader.position - CLASS_BITS} where a run is due")
    return 1 << size | reader.take(size)


def decode_interval(reader, primitives, end_word, final):
    runs = []
    total = 0
    while total < primitives:
        start = reader.position
        length = read_run(reader)
        if length == 0 and runs and runs[-1] != RUN_CAP:
            raise StreamError(f"empty run at bit {start} follows a run of {runs[-1]}")
        runs.append(length)
        total += length
    if total != primitives:
        raise StreamError(f"runs add up to {total}, interval has {primitives} primitives")

    # a run capped on the closing primitive leaves an empty run to close
    if runs[-1] == RUN_CAP:
        start = reader.position
        if read_run(reader) != 0:
            raise StreamError(f"capped run at the interval end lacks its empty run at bit {start}")
        runs.append(0)
    if final:
        start = reader.position
        mark = reader.take(CLASS_BITS)
        if mark != CLASS_END:
            raise StreamError(f"class {mark} at bit {start} where the end mark is due")

    # padding
    pad = -reader.position % WORD_BITS
    if reader.take(pad):
        raise StreamError(f"padding before bit {reader.position} is not zero")
    if reader.position != WORD_BITS * end_word:
        raise StreamError(f"interval ends at word {reader.position // WORD_BITS}, record says {end_word}")
    return runs


def expand(runs):
    coverage_bits = []
    for number, length in enumerate(runs):
        coverage_bits += [number % 2 == 1] * length
    return coverage_bits


def decode_bin(words, intervals):
    reader = BitReader(words)
    decoded = []
    for primitives, end_word, final in intervals:
        decoded.append(decode_interval(reader, primitives, end_word, final))
    if reader.position != WORD_BITS * len(words):
        raise StreamError(f"{len(words) - reader.position // WORD_BITS} words follow the last interval")
    return decoded


def read_records(config, memory):
    records = []
    number = 0
    while True:
        base = config.record_address(number)
        if base not in memory:
            raise StreamError(f"record {number} missing at {base:#012x}")
        header = [memory[base + 4 * n] for n in range(HEADER_WORDS)]
        if header[0] != number or header[2] & ~1 or any(header[3:]):
            raise StreamError(f"record {number} header {header[:4]}")
        offsets = [memory[base + 4 * (HEADER_WORDS + b)] for b in range(config.bins)]
        records.append((header[1], bool(header[2] & 1), offsets))
        if header[2] & 1:
            return records
        number += 1


def decode_pass(config, memory):
    records = read_records(config, memory)
    streams = []
    for number in range(config.bins):
        intervals = []
        start_index = 0
        for index, final, offsets in records:
            intervals.append((index - start_index + 1, offsets[number], final))
            start_index = index + 1
        words = [memory[config.stream_address(number, w)] for w in range(records[-1][2][number])]
        streams.append(decode_bin(words, intervals))
    return records, streams


def check_pass(config, primitives, memory):
    records, streams = decode_pass(config, memory)
    expected_index = 0
    accepted = []
    for primitive in primitives:
        if primitive.index == expected_index:
            accepted.append(coverage(config, primitive))
            expected_index += 1
    for number, intervals in enumerate(streams):
        decoded = [bit for runs in intervals for bit in expand(runs)]
        wanted = [row[number] for row in accepted]
        if decoded != wanted:
            first = next(i for i, (a, b) in enumerate(zip(decoded + [None], wanted)) if a != b)
            raise StreamError(f"bin {number} decodes differently from primitive {first}")
    return records, streams
