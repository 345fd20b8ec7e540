from dataclasses import dataclass

# CODE CONSTANTS
RUN_CAP = 8191
CLASS_ZERO = 13
CLASS_END = 14
CLASS_BITS = 4
WORD_BITS = 32

# MEMORY CONSTANTS
LINE_BYTES = 64
LINE_WORDS = 16
HEADER_WORDS = 16
CKPT_MAGIC = 0x5653_4B50
ADDRESS_MASK = (1 << 40) - 1


def bank_of(bin_number):
    column = bin_number % 16
    row = bin_number // 16
    bank = column % 4 + 4 * ((row + column // 4) % 4)
    slot = column // 4 + 4 * (row // 4)
    return bank, slot


def run_code(length):
    if length == 0:
        return CLASS_ZERO, CLASS_BITS
    size = length.bit_length() - 1
    if size > 12:
        raise ValueError(f"run of {length} is over the cap")
    payload = length - (1 << size)
    return size | payload << CLASS_BITS, CLASS_BITS + size


# PASS SETTINGS

@dataclass(frozen=True)
class PassConfig:
    bins: int = 128
    stream_base: int = 0x00_1000_0000
    bin_stride: int = 0x4000
    sync_base: int = 0x00_2000_0000
    ckpt_base: int = 0x00_3000_0000
    window_x0: int = 0
    window_y0: int = 0

    def __post_init__(self):
        if self.bins % 16 or not 16 <= self.bins <= 128:
            raise ValueError(f"BINS {self.bins} is not a multiple of 16 up to 128")
        for name in ("stream_base", "sync_base", "ckpt_base"):
            value = getattr(self, name)
            if value % LINE_BYTES or value >> 40:
                raise ValueError(f"{name} {value:#x} is not a 40-bit line address")
        if self.bin_stride % LINE_BYTES or self.bin_stride >> 28 or self.bin_stride == 0:
            raise ValueError(f"bin stride {self.bin_stride:#x} out of range")
        if not 0 <= self.window_x0 < 256 or not 0 <= self.window_y0 < 128:
            raise ValueError("window origin out of range")

    @property
    def rows(self):
        return self.bins // 16

    @property
    def record_bytes(self):
        return LINE_BYTES + 4 * self.bins

    @property
    def ckpt_bytes(self):
        return LINE_BYTES + 12 * self.bins

    @property
    def window(self):
        return self.window_x0 | self.window_y0 << 8

    def registers(self):
        return {
            "STREAM_BASE_LO": self.stream_base & 0xFFFF_FFFF,
            "STREAM_BASE_HI": self.stream_base >> 32,
            "BIN_STRIDE": self.bin_stride,
            "SYNC_BASE_LO": self.sync_base & 0xFFFF_FFFF,
            "SYNC_BASE_HI": self.sync_base >> 32,
            "CKPT_BASE_LO": self.ckpt_base & 0xFFFF_FFFF,
            "CKPT_BASE_HI": self.ckpt_base >> 32,
            "WINDOW": self.window,
        }

    def stream_address(self, bin_number, word):
        return (self.stream_base + bin_number * self.bin_stride + 4 * word) & ADDRESS_MASK

    def record_address(self, number):
        return (self.sync_base + number * self.record_bytes) & ADDRESS_MASK


# PRIMITIVE

@dataclass(frozen=True)
class Primitive:
    index: int
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    sync: bool = False
    end_of_pass: bool = False

    def pack(self):
        return (int(self.end_of_pass) << 63 | int(self.sync) << 62
                | (self.y_max & 0x7F) << 55 | (self.y_min & 0x7F) << 48
                | (self.x_max & 0xFF) << 40 | (self.x_min & 0xFF) << 32
                | (self.index & 0xFFFF_FFFF))

    @classmethod
    def unpack(cls, data):
        return cls(index=data & 0xFFFF_FFFF,
                   x_min=data >> 32 & 0xFF, x_max=data >> 40 & 0xFF,
                   y_min=data >> 48 & 0x7F, y_max=data >> 55 & 0x7F,
                   sync=bool(data >> 62 & 1), end_of_pass=bool(data >> 63 & 1))


def coverage(config, primitive):
    columns = [primitive.x_min <= config.window_x0 + c <= primitive.x_max for c in range(16)]
    rows = [primitive.y_min <= config.window_y0 + r <= primitive.y_max for r in range(config.rows)]
    return [rows[b // 16] and columns[b % 16] for b in range(config.bins)]


# RUN ENCODER AND PACKER

class RunEncoder:
    def __init__(self, first_word=0):
        self.kind = 0
        self.length = 0
        self.partial = 0
        self.fill = 0
        self.first_word = first_word
        self.words = []
        self.code_bits = 0

    @property
    def offset(self):
        return self.first_word + len(self.words)

    def emit(self, value, bits):
        self.partial |= value << self.fill
        self.fill += bits
        self.code_bits += bits
        while self.fill >= WORD_BITS:
            self.words.append(self.partial & 0xFFFF_FFFF)
            self.partial >>= WORD_BITS
            self.fill -= WORD_BITS

    def update(self, covered):
        if covered == self.kind:
            self.length += 1
        else:
            self.emit(*run_code(self.length))
            self.kind = int(covered)
            self.length = 1

        # The capped run is followed by an empty run of the other kind, which
        # costs a class 13 code only if the next primitive extends the old kind.
        if self.length == RUN_CAP:
            self.emit(*run_code(RUN_CAP))
            self.kind ^= 1
            self.length = 0

    def close(self, end_of_pass):
        self.emit(*run_code(self.length))
        if end_of_pass:
            self.emit(CLASS_END, CLASS_BITS)
        if self.fill:
            self.words.append(self.partial)
        self.kind = 0
        self.length = 0
        self.partial = 0
        self.fill = 0

    def state(self):
        return self.partial | self.fill << 32 | self.length << 37 | self.kind << 50

    @classmethod
    def restore(cls, state, offset):
        encoder = cls(first_word=offset)
        encoder.partial = state & 0xFFFF_FFFF
        encoder.fill = state >> 32 & 0x1F
        encoder.length = state >> 37 & 0x1FFF
        encoder.kind = state >> 50 & 1
        if state >> 51 or encoder.partial >> encoder.fill:
            raise ValueError(f"encoder state {state:#018x} has bits set above its fields")
        return encoder


# PASS

class PassModel:
    def __init__(self, config):
        self.config = config
        self.encoders = [RunEncoder() for _ in range(config.bins)]
        self.next_index = 0
        self.sync_count = 0
        self.accepted = 0
        self.discarded = 0
        self.closed = False
        self.records = {}
        self.peak_bin_words = 0
        self.peak_bank_words = 0
        self.bank_words = [0] * 16

    def step(self, primitive):
        if self.closed:
            raise ValueError(f"primitive {primitive.index} after end of pass")
        self.accepted += 1
        if primitive.index != self.next_index:
            self.discarded += 1
            return
        self.next_index = (primitive.index + 1) & 0xFFFF_FFFF

        before = [encoder.offset for encoder in self.encoders]
        for encoder, covered in zip(self.encoders, coverage(self.config, primitive)):
            encoder.update(covered)
        if primitive.end_of_pass:
            for encoder in self.encoders:
                encoder.close(end_of_pass=True)
            self.write_record(primitive.index, final=True)
            self.closed = True
        elif primitive.sync:
            for encoder in self.encoders:
                encoder.close(end_of_pass=False)
            self.write_record(primitive.index, final=False)
            self.sync_count += 1

        # words per cycle
        cycle_bank = [0] * 16
        for number, encoder in enumerate(self.encoders):
            added = encoder.offset - before[number]
            self.peak_bin_words = max(self.peak_bin_words, added)
            cycle_bank[bank_of(number)[0]] += added
        self.peak_bank_words = max(self.peak_bank_words, max(cycle_bank))
        for bank in range(16):
            self.bank_words[bank] += cycle_bank[bank]

    def run(self, primitives):
        for primitive in primitives:
            self.step(primitive)
        return self

    def write_record(self, index, final):
        address = self.config.record_address(self.sync_count)
        words = [self.sync_count, index, int(final)] + [0] * (HEADER_WORDS - 3)
        words += [encoder.offset for encoder in self.encoders]
        for number, word in enumerate(words):
            self.records[(address + 4 * number) & ADDRESS_MASK] = word

    def memory(self):
        image = {}
        for number, encoder in enumerate(self.encoders):
            for word_number, word in enumerate(encoder.words, start=encoder.first_word):
                image[self.config.stream_address(number, word_number)] = word
        for address, word in self.records.items():
            if address in image:
                raise ValueError(f"sync record overlaps a stream at {address:#012x}")
            image[address] = word
        return image

    # CHECKPOINT

    def checkpoint(self):
        if self.closed:
            raise ValueError("no checkpoint after end of pass")
        config = self.config
        registers = config.registers()
        header = [CKPT_MAGIC, self.next_index, self.sync_count, 0,
                  registers["STREAM_BASE_LO"], registers["STREAM_BASE_HI"],
                  registers["BIN_STRIDE"], registers["SYNC_BASE_LO"],
                  registers["SYNC_BASE_HI"], registers["WINDOW"]]
        header += [0] * (HEADER_WORDS - len(header))
        words = list(header)
        for encoder in self.encoders:
            state = encoder.state()
            words += [state & 0xFFFF_FFFF, state >> 32]
        words += [encoder.offset for encoder in self.encoders]
        return {(config.ckpt_base + 4 * number) & ADDRESS_MASK: word
                for number, word in enumerate(words)}

    @classmethod
    def resume(cls, config, record):
        words = [record[(config.ckpt_base + 4 * n) & ADDRESS_MASK]
                 for n in range(config.ckpt_bytes // 4)]
        if words[0] != CKPT_MAGIC:
            raise ValueError(f"checkpoint magic {words[0]:#010x}")
        saved = PassConfig(
            bins=config.bins,
            stream_base=words[4] | words[5] << 32,
            bin_stride=words[6],
            sync_base=words[7] | words[8] << 32,
            ckpt_base=config.ckpt_base,
            window_x0=words[9] & 0xFF,
            window_y0=words[9] >> 8 & 0x7F)
        model = cls(saved)
        model.next_index = words[1]
        model.sync_count = words[2]
        offsets = words[HEADER_WORDS + 2 * config.bins:]
        for number in range(config.bins):
            low = words[HEADER_WORDS + 2 * number]
            high = words[HEADER_WORDS + 2 * number + 1]
            model.encoders[number] = RunEncoder.restore(low | high << 32, offsets[number])
        return model

    # STATISTICS

    def statistics(self):
        config = self.config
        primitives = max(self.accepted, 1)
        stream_words = [encoder.offset for encoder in self.encoders]
        record_words = len(self.records)
        stream_lines = sum(-(-count // LINE_WORDS) for count in stream_words)
        record_lines = record_words // LINE_WORDS
        beats = 4 * (stream_lines + record_lines)
        bank_peak = max(self.bank_words)
        cycles = max(self.accepted, beats, bank_peak)
        code_bits = sum(encoder.code_bits for encoder in self.encoders)
        return {
            "primitives": self.accepted,
            "discarded": self.discarded,
            "syncs": self.sync_count,
            "code_bits_per_primitive": code_bits / primitives,
            "bits_per_primitive": 32 * (sum(stream_words) + record_words) / primitives,
            "words_per_bin_min": min(stream_words),
            "words_per_bin_mean": sum(stream_words) / config.bins,
            "words_per_bin_max": max(stream_words),
            "stream_words": sum(stream_words),
            "record_words": record_words,
            "lines": stream_lines + record_lines,
            "w_beats": beats,
            "w_beats_per_primitive": beats / primitives,
            "bank_words_max": bank_peak,
            "peak_words_bin_cycle": self.peak_bin_words,
            "peak_words_bank_cycle": self.peak_bank_words,
            "throughput_bound": self.accepted / cycles if cycles else 1.0,
        }
