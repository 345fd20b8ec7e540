import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
from vsc_decode import StreamError, check_pass, decode_bin, expand
from vsc_model import (CLASS_END, RUN_CAP, PassConfig, PassModel, Primitive, RunEncoder,
                       bank_of, run_code)


def encode(bits, closes):
    # Feed one encoder and return it with the interval table that
    # decode_bin takes. closes maps a primitive number to "sync" or "end".
    encoder = RunEncoder()
    intervals = []
    start = 0
    for number, covered in enumerate(bits):
        encoder.update(covered)
        kind = closes.get(number)
        if kind:
            encoder.close(end_of_pass=kind == "end")
            intervals.append((number - start + 1, encoder.offset, kind == "end"))
            start = number + 1
    return encoder, intervals


def random_bits(generator, count):
    bits = []
    while len(bits) < count:
        bits += [generator.random() < 0.5] * int(generator.expovariate(1 / generator.choice((1, 3, 40))) + 1)
    return bits[:count]


class CodeTest(unittest.TestCase):

    def test_code_length(self):
        for length in range(1, RUN_CAP + 1):
            value, bits = run_code(length)
            self.assertEqual(bits, 4 + length.bit_length() - 1)
            self.assertLessEqual(bits, 4 * length)
            self.assertEqual(value >> bits, 0)
            size = value & 0xF
            self.assertEqual(1 << size | value >> 4, length)
        self.assertEqual(run_code(0), (13, 4))
        with self.assertRaises(ValueError):
            run_code(RUN_CAP + 1)

    def test_documented_example(self):
        encoder, _ = encode([1, 1, 1, 0, 0], {4: "sync"})
        self.assertEqual(encoder.words, [0x0000031D])

    def test_round_trip(self):
        generator = random.Random(7)
        for _ in range(300):
            count = generator.randint(1, 3000)
            bits = random_bits(generator, count)
            closes = {number: "sync" for number in range(count - 1) if generator.random() < 0.01}
            closes[count - 1] = "end"
            encoder, intervals = encode(bits, closes)
            decoded = decode_bin(encoder.words, intervals)
            self.assertEqual([bit for runs in decoded for bit in expand(runs)], bits)
            for runs in decoded:
                self.assertTrue(all(length <= RUN_CAP for length in runs))

    def test_run_cap(self):
        for tail in ([], [1], [0], [1, 1, 0], [0, 0, 1]):
            bits = [1] * RUN_CAP + tail
            encoder, intervals = encode(bits, {len(bits) - 1: "end"})
            runs = decode_bin(encoder.words, intervals)[0]
            self.assertEqual(expand(runs), [bool(bit) for bit in bits])
            self.assertEqual(runs[:2], [0, RUN_CAP])
            self.assertEqual(runs[2] == 0, tail[:1] == [1] or not tail)

    def test_cap_on_closing_primitive(self):
        for kind in ("sync", "end"):
            bits = [0] * (2 * RUN_CAP)
            encoder, intervals = encode(bits, {RUN_CAP - 1: "sync", 2 * RUN_CAP - 1: kind})
            decoded = decode_bin(encoder.words, intervals)
            self.assertEqual(decoded, [[RUN_CAP, 0], [RUN_CAP, 0]])

    def test_sync_padding(self):
        # eight 4-bit runs fill a word exactly, so the sync adds no pad word
        encoder, _ = encode([1, 0] * 4 + [1] * 3, {6: "sync", 10: "sync"})
        self.assertEqual(len(encoder.words), 2)
        self.assertEqual(encoder.words[1], run_code(1)[0] | run_code(3)[0] << 4)

        generator = random.Random(8)
        for _ in range(200):
            encoder = RunEncoder()
            for bit in random_bits(generator, 300):
                encoder.update(bit)
            code_bits = encoder.code_bits
            fill = encoder.fill
            words = encoder.offset
            encoder.close(end_of_pass=False)
            closing = encoder.code_bits - code_bits
            self.assertEqual(encoder.fill, 0)
            self.assertEqual(encoder.offset - words, -(-(fill + closing) // 32))
            if (fill + closing) % 32:
                self.assertEqual(encoder.words[-1] >> (fill + closing) % 32, 0)

    def test_two_words_at_sync(self):
        # 20 bits in the partial word and an uncovered run of 600 when the
        # sync primitive covers the bin
        opening = [1, 1, 0, 0, 1, 1, 1, 1] + [0] * 600
        encoder, _ = encode(opening + [1], {len(opening): "sync"})
        self.assertEqual(encoder.fill, 0)
        before = RunEncoder()
        for bit in opening:
            before.update(bit)
        self.assertEqual((before.fill, before.kind, before.length, len(before.words)), (20, 0, 600, 0))
        self.assertEqual(len(encoder.words), 2)
        code_600, bits_600 = run_code(600)
        stream = before.partial | code_600 << 20 | run_code(1)[0] << 20 + bits_600
        self.assertEqual(encoder.words, [stream & 0xFFFF_FFFF, stream >> 32])

    def test_end_mark(self):
        encoder, _ = encode([0, 1], {1: "end"})
        self.assertEqual(encoder.words, [run_code(1)[0] | run_code(1)[0] << 4 | CLASS_END << 8])


class DecoderTest(unittest.TestCase):

    def test_rejects(self):
        encoder, intervals = encode([1, 1, 0, 1], {3: "end"})
        good = list(encoder.words)
        decode_bin(good, intervals)
        for word in (good[0] ^ 1 << 3, good[0] | 0xF << 28, good[0] ^ 0xE << 14):
            with self.assertRaises(StreamError):
                decode_bin([word], intervals)
        with self.assertRaises(StreamError):
            decode_bin(good + [0], intervals)
        with self.assertRaises(StreamError):
            decode_bin(good, [(5, 1, True)])


class PassTest(unittest.TestCase):

    def test_bank_mapping(self):
        for bins in range(64, 129, 16):
            places = [bank_of(number) for number in range(bins)]
            self.assertEqual(len(set(places)), bins)
            for bank in range(16):
                slots = [slot for b, slot in places if b == bank]
                self.assertEqual(len(slots), bins // 16)
                self.assertLess(max(slots), 8)
            for row in range(bins // 16 - 3):
                for column in range(13):
                    window = {places[16 * (row + i) + column + j][0] for i in range(4) for j in range(4)}
                    self.assertEqual(len(window), 16)

    def test_pass_and_checkpoint(self):
        for bins in (64, 128):
            config = PassConfig(bins=bins, stream_base=0xFF_FFFF_0000, bin_stride=0x1040,
                                sync_base=0x10_0000_0000, ckpt_base=0x11_0000_0000,
                                window_x0=3, window_y0=5)
            primitives = make_cases.sequence(make_cases.scene(config, 2500, bins, 20, 12, mean_mesh=6))
            model = PassModel(config).run(primitives)
            memory = model.memory()
            check_pass(config, primitives, memory)
            self.assertEqual(len(memory), model.statistics()["stream_words"] + (2 + 1) * (16 + bins))

            for count in (0, 1, 1023, 1024, 1025, 2499):
                partial = PassModel(config).run(primitives[:count])
                resumed = PassModel.resume(config, partial.checkpoint()).run(primitives[count:])
                combined = partial.memory()
                combined.update(resumed.memory())
                self.assertEqual(combined, memory)

    def test_flush_checkpoints(self):
        for bins in (64, 128):
            config = PassConfig(bins=bins)
            primitives, found = make_cases.checkpoint_flush(config)
            counts = found["checkpoints"]
            self.assertEqual(len(counts), 20)
            memory = PassModel(config).run(primitives).memory()
            # Each checkpoint with new words follows the primitive that completes one.
            before = [0] * bins
            for count in counts:
                partial = PassModel(config).run(primitives[:count])
                offsets = [encoder.offset for encoder in partial.encoders]
                last = [encoder.offset for encoder in PassModel(config).run(primitives[:count - 1]).encoders]
                if offsets != before:
                    self.assertNotEqual(offsets, last)
                before = offsets
                combined = partial.memory()
                combined.update(PassModel.resume(config, partial.checkpoint()).run(primitives[count:]).memory())
                self.assertEqual(combined, memory)

    def test_primitive_packing(self):
        generator = random.Random(9)
        for _ in range(100):
            data = generator.getrandbits(64)
            self.assertEqual(Primitive.unpack(data).pack(), data)

    def test_case_files(self):
        config = PassConfig(bins=64)
        primitives = make_cases.sync_burst(config)
        with tempfile.TemporaryDirectory() as directory:
            make_cases.make_case(directory, "burst", config, primitives, (1024, 1025))
            with open(os.path.join(directory, "burst.exp.hex")) as handle:
                lines = handle.read().splitlines()
            self.assertEqual(lines[0], make_cases.GENERATED)
            image = {int(line[:10], 16): int(line[10:], 16) for line in lines[1:]}
        self.assertEqual(image, PassModel(config).run(primitives).memory())


if __name__ == "__main__":
    unittest.main()
