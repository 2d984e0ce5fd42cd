import os
import random
import sys
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from xhd_encoder import (encode_chunk, encode_job, find_tokens, huffman_lengths, literal, match,
                         split_chunks, table_bytes, token_bytes)
from xhd_model import (CHUNK_BYTES, DISTANCE, LENGTH, OK, OVERRUN, SYMBOLS, TABLE, TRUNCATED,
                       TopJobs, access_gets_error, beat_counts, beats_are_valid, completion_record,
                       decode_job, load_case, submit_gets_error, table_is_complete)
from textgen import TextGenerator


def hand_table():
    # A = 1 bit (0), B = 2 bits (10), 256 = 3 bits (110), 271 and 272 = 4 bits (1110, 1111)
    table = bytearray(256)
    table[0x20] = 0x10
    table[0x21] = 0x02
    table[128] = 0x03
    table[135] = 0x40
    table[136] = 0x04
    return bytes(table)


# A 0, B 10, 272 1111 with offset bit 0 (distance 2), A 0, 271 1110 (extra byte 5, length 23,
# distance 1), B 10, end 110. The first 13 bits are in word 0 when 271 is read, so its extra
# byte sits after the two words the decoder has loaded, at byte 260.
HAND_STREAM = bytes([0x75, 0x5E, 0x00, 0x80, 0x05])
HAND_OUTPUT = b"ABABAA" + b"A" * 23 + b"B"


def tokens_size(tokens):
    return sum(token_bytes(t) for t in tokens)


class HandStream(unittest.TestCase):
    def test_decode(self):
        result = decode_job([hand_table() + HAND_STREAM], 30, keep_tokens=True)
        self.assertEqual(result.status, OK)
        self.assertEqual(bytes(result.output), HAND_OUTPUT)
        self.assertEqual(result.tokens, [("L", 0x41), ("L", 0x42), ("M", 3, 2), ("L", 0x41),
                                         ("M", 23, 1), ("L", 0x42), ("E", OK)])

    def test_encoder_writes_same_bytes(self):
        lengths = [0] * SYMBOLS
        lengths[0x41] = 1
        lengths[0x42] = 2
        lengths[256] = 3
        lengths[271] = 4
        lengths[272] = 4
        self.assertEqual(table_bytes(lengths), hand_table())
        tokens = [literal(0x41), literal(0x42), match(3, 2), literal(0x41), match(23, 1),
                  literal(0x42)]
        self.assertEqual(encode_chunk(tokens, lengths=lengths), hand_table() + HAND_STREAM)

    def test_look_ahead_past_frame_end(self):
        # the first four symbols use 9 bits of word 0, so word 1 may be missing
        result = decode_job([hand_table() + HAND_STREAM[:2]], 6)
        self.assertEqual((result.status, bytes(result.output)), (OK, b"ABABAA"))

    def test_truncated_extra_byte(self):
        result = decode_job([hand_table() + HAND_STREAM[:4]], 30)
        self.assertEqual((result.status, result.count), (TRUNCATED, 6))

    def test_truncated_half_word(self):
        result = decode_job([hand_table() + HAND_STREAM[:3]], 30)
        self.assertEqual((result.status, result.count), (TRUNCATED, 6))

    def test_size_reached_before_frame_end(self):
        result = decode_job([hand_table() + HAND_STREAM], 29)
        self.assertEqual((result.status, bytes(result.output)), (OK, HAND_OUTPUT[:29]))

    def test_overrun_inside_extended_match(self):
        result = decode_job([hand_table() + HAND_STREAM], 7)
        self.assertEqual((result.status, bytes(result.output)), (OVERRUN, b"ABABAA"))


class RoundTrip(unittest.TestCase):
    def check(self, data):
        job = encode_job(data)
        result = decode_job(job.frames, len(data))
        self.assertEqual(result.status, OK)
        self.assertEqual(bytes(result.output), data)
        return job

    def test_text_sizes(self):
        for size in (1, 2, 3, 17, 1000, 4096, 65535, 65536, 65537, 150000):
            with self.subTest(size=size):
                self.check(TextGenerator(size).generate(size))

    def test_random_and_runs(self):
        rng = random.Random(5)
        self.check(bytes(rng.randrange(256) for _ in range(20000)))
        self.check(b"\x00" * 200000)
        self.check(bytes(rng.randrange(4) for _ in range(70000)))

    def test_forced_tokens(self):
        rng = random.Random(6)
        tokens = [literal(rng.randrange(256)) for _ in range(70000)]
        for _ in range(2000):
            form = rng.choice([None, "short", "byte", "word"])
            if form == "short":
                length = rng.randint(3, 17)
            elif form == "byte":
                length = rng.randint(18, 272)
            else:
                length = rng.randint(18, 3000)
            tokens.append(match(length, rng.randint(1, 65535), form))
        tokens.append(match(65538, 65535))
        tokens.append(literal(1))
        job = encode_job(tokens=tokens)
        result = decode_job(job.frames, tokens_size(tokens), keep_tokens=True)
        self.assertEqual(result.status, OK)
        self.assertEqual(result.tokens[:-1], [t[:3] for t in tokens])

    def test_chunk_rule(self):
        tokens = [literal(i & 255) for i in range(65530)] + [match(40, 1000), literal(7)]
        chunks = split_chunks(tokens)
        self.assertEqual([tokens_size(c) for c in chunks], [65570, 1])
        job = encode_job(tokens=tokens)
        result = decode_job(job.frames, 65571)
        self.assertEqual((result.status, result.chunks), (OK, [0, 65570]))

    def test_deterministic(self):
        data = TextGenerator(9).generate(30000)
        self.assertEqual(encode_job(data).frames, encode_job(data).frames)
        self.assertEqual(TextGenerator(9).generate(500), data[:500])

    def test_text_ratio(self):
        data = TextGenerator(3).generate(200000)
        job = self.check(data)
        self.assertGreater(len(data) / job.input_bytes, 2.7)
        self.assertLess(len(data) / job.input_bytes, 3.4)

    def test_matcher_speed(self):
        data = TextGenerator(4).generate(100000)
        tokens = find_tokens(data)
        self.assertEqual(tokens_size(tokens), 100000)


def expand(tokens):
    """Job output written byte by byte from the tokens, without the model."""
    output = bytearray()
    for token in tokens:
        if token[0] == "L":
            output.append(token[1])
        else:
            for _ in range(token[1]):
                output.append(output[-token[2]])
    return bytes(output)


class LongMatch(unittest.TestCase):
    # A match that reaches back past the start of a 65,537- or 65,538-byte match is legal once
    # the job holds that many bytes; a position kept in 17 bits wraps there.
    def job(self, before, length, distance, seed):
        rng = random.Random(seed)
        tokens = [literal(rng.randrange(256)) for _ in range(300)]
        produced = 300
        while produced < before:
            step = min(rng.randint(3, 3000), before - produced)
            tokens.append(match(step, rng.randint(1, 300)) if step >= 3 else literal(1))
            produced += step if step >= 3 else 1
        tokens += [match(length, rng.randint(1, 300)), literal(9), match(100, distance),
                   literal(10)]
        return tokens

    def test_history_and_length_past_131072(self):
        for before, length, distance in ((65533, 65538, 300), (65534, 65538, 300),
                                         (65535, 65537, 300), (65535, 65538, 65535),
                                         (70000, 65537, 300)):
            with self.subTest(before=before, length=length):
                tokens = self.job(before, length, distance, before + length)
                size = tokens_size(tokens)
                result = decode_job(encode_job(tokens=tokens).frames, size)
                self.assertEqual((result.status, result.count), (OK, size))
                self.assertEqual(bytes(result.output), expand(tokens))


class Lengths(unittest.TestCase):
    def test_limited_to_15(self):
        fibonacci = [1, 1]
        while len(fibonacci) < 30:
            fibonacci.append(fibonacci[-1] + fibonacci[-2])
        frequencies = [0] * SYMBOLS
        for i, f in enumerate(fibonacci):
            frequencies[i * 7] = f
        lengths = huffman_lengths(frequencies)
        self.assertEqual(max(lengths), 15)
        self.assertTrue(table_is_complete(lengths))
        self.assertTrue(all(lengths[i * 7] for i in range(30)))

    def test_single_symbol_gets_partner(self):
        frequencies = [0] * SYMBOLS
        frequencies[300] = 9
        lengths = huffman_lengths(frequencies)
        self.assertTrue(table_is_complete(lengths))
        self.assertEqual(lengths[300], 1)


class Errors(unittest.TestCase):
    def frame(self, seed=1, size=3000):
        return encode_job(TextGenerator(seed).generate(size)).frames[0]

    def test_table_zero(self):
        frame = bytes(256) + self.frame()[256:]
        self.assertEqual(decode_job([frame], 3000).status, TABLE)

    def test_table_oversubscribed_and_incomplete(self):
        frame = bytearray(self.frame())
        lengths = [(frame[i // 2] >> (4 * (i & 1))) & 15 for i in range(SYMBOLS)]
        unused = lengths.index(0)
        over = bytearray(frame)
        over[unused // 2] |= 1 << (4 * (unused & 1))
        self.assertEqual(decode_job([bytes(over)], 3000).status, TABLE)
        used = max(i for i in range(SYMBOLS) if 0 < lengths[i] < 15)
        lengths[used] += 1
        under = table_bytes(lengths) + bytes(frame[256:])
        self.assertEqual(decode_job([under], 3000).status, TABLE)

    def test_table_error_in_later_chunk(self):
        data = TextGenerator(2).generate(80000)
        frames = list(encode_job(data).frames)
        frames[1] = bytes(256) + frames[1][256:]
        result = decode_job(frames, 80000)
        self.assertEqual((result.status, bytes(result.output)),
                         (TABLE, data[:result.count]))
        self.assertGreaterEqual(result.count, CHUNK_BYTES)
        self.assertEqual(decode_job(frames, result.count).status, OK)

    def test_length(self):
        for value, status in ((10, LENGTH), (14, LENGTH), (0, LENGTH), (15, OK)):
            tokens = [literal(1), literal(2), match(value + 3, 2, "word")]
            job = encode_job(tokens=tokens)
            result = decode_job(job.frames, tokens_size(tokens))
            self.assertEqual((value, result.status), (value, status))

    def test_distance(self):
        tokens = [literal(1), literal(2), match(4, 3)]
        result = decode_job(encode_job(tokens=tokens).frames, 6)
        self.assertEqual((result.status, result.count), (DISTANCE, 2))
        tokens = [literal(1), literal(2), match(4, 2)]
        self.assertEqual(decode_job(encode_job(tokens=tokens).frames, 6).status, OK)

    def test_overrun(self):
        tokens = [literal(1), literal(2), match(4, 2)]
        result = decode_job(encode_job(tokens=tokens).frames, 5)
        self.assertEqual((result.status, result.count), (OVERRUN, 2))

    def test_truncated(self):
        frame = self.frame(3, 5000)
        self.assertEqual(decode_job([frame[:100]], 5000).status, TRUNCATED)
        self.assertEqual(decode_job([frame[:256]], 5000).status, TRUNCATED)
        result = decode_job([frame[:len(frame) // 2]], 5000)
        self.assertEqual(result.status, TRUNCATED)
        self.assertGreater(result.count, 0)

    def test_frames_used_up(self):
        data = TextGenerator(4).generate(CHUNK_BYTES)
        frames = encode_job(data).frames
        result = decode_job(frames, 100000)
        self.assertEqual((result.status, result.count), (TRUNCATED, CHUNK_BYTES))


class TopRules(unittest.TestCase):
    def test_completion_record(self):
        self.assertEqual(completion_record(5, TRUNCATED, 65536), 0xD5010000)
        self.assertEqual(completion_record(15, OK, 0xFFFFFF), 0x8FFFFFFF)

    def test_submit_errors(self):
        self.assertFalse(submit_gets_error(False, 15, False, 1, 1))
        self.assertTrue(submit_gets_error(True, 0, False, 1, 1))
        self.assertTrue(submit_gets_error(False, 16, False, 1, 1))
        self.assertTrue(submit_gets_error(False, 0, True, 1, 1))
        self.assertTrue(submit_gets_error(False, 0, False, 0, 1))
        self.assertTrue(submit_gets_error(False, 0, False, 1, 0))
        self.assertTrue(access_gets_error(1, 0x10))
        self.assertTrue(access_gets_error(2, 0x12))
        self.assertFalse(access_gets_error(2, 0x14))

    def test_tags_and_queues(self):
        top = TopJobs()
        self.assertEqual(top.submit(3, 100, 1), "OKAY")
        self.assertEqual(top.submit(3, 100, 1), "ERROR")
        self.assertEqual(top.submit(4, 0, 1), "ERROR")
        self.assertEqual(top.tags_busy(), 1 << 3)
        self.assertEqual(top.status_word() >> 4 & 31, 1)
        top.dispatch()
        top.complete(3, TABLE, 0)
        self.assertEqual(top.submit(3, 100, 1), "ERROR")
        self.assertEqual(top.read_completion(), 0x93000000)
        self.assertEqual(top.read_completion(), 0)
        self.assertEqual(top.tags_busy(), 0)
        for tag in range(16):
            self.assertEqual(top.submit(tag, 1, 1), "OKAY")
        top.reset()
        self.assertEqual(top.submit(0, 1, 1), "OKAY")

    def test_beats(self):
        self.assertEqual(beat_counts(40, 16), [16, 16, 8])
        self.assertEqual(beat_counts(32, 32), [32])
        self.assertEqual(beat_counts(0, 32), [0])
        self.assertTrue(beats_are_valid([16, 16, 0], 32, OK, 16))
        self.assertFalse(beats_are_valid([32, 0], 32, OK, 32, top=True))
        self.assertTrue(beats_are_valid([32, 0], 32, TABLE, 32, top=True))
        self.assertFalse(beats_are_valid([16, 8, 8], 32, OK, 16))


class CaseFiles(unittest.TestCase):
    def test_cases_agree_with_model(self):
        directory = os.path.join(ROOT, "tests", "cases")
        for name in ("formats", "errors", "drops", "workload", "workload_engine",
                     "long_match"):
            with self.subTest(case=name):
                self.assertTrue(os.path.exists(os.path.join(directory, name + ".jobs.hex")))
                jobs = load_case(directory, name)
                self.assertGreater(len(jobs), 0)
                for job in jobs:
                    result = decode_job(job["frames"], job["size"])
                    self.assertEqual(result.status, job["status"])
                    self.assertEqual(bytes(result.output), job["output"])


if __name__ == "__main__":
    unittest.main()
