#!/usr/bin/env python3
"""XPRESS Huffman encoder that writes one frame per chunk, in the order xhd_model reads."""

import argparse
import heapq
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from xhd_model import (CHUNK_BYTES, MAX_CODE_LENGTH, MAX_MATCH, MAX_OFFSET, SYMBOLS,
                       TABLE_BYTES, canonical_codes, table_is_complete, table_lengths)

END_SYMBOL = 256
MIN_MATCH = 3


# tokens

def literal(byte):
    return ("L", byte)


def match(length, distance, form=None):
    """A match token. form forces the length encoding: 'short' (length 3 to 17), 'byte'
    (18 to 272) or 'word' (16-bit value length - 3, any length, so 'word' with a length below
    18 writes an invalid 16-bit length)."""
    if form is None:
        return ("M", length, distance)
    return ("M", length, distance, form)


def token_bytes(token):
    return 1 if token[0] == "L" else token[1]


def length_form(token):
    length = token[1]
    if len(token) > 3:
        return token[3]
    if length - 3 < 15:
        return "short"
    if length - 18 < 255:
        return "byte"
    return "word"


def match_symbol(token):
    length, distance = token[1], token[2]
    offset_bits = distance.bit_length() - 1
    form = length_form(token)
    header = length - 3 if form == "short" else 15
    return 256 + 16 * offset_bits + header


def token_symbol(token):
    return token[1] if token[0] == "L" else match_symbol(token)


# lz77

def _common_length(data, a, b, limit):
    length = 0
    while length + 32 <= limit and data[a + length:a + length + 32] == data[b + length:b + length + 32]:
        length += 32
    while length < limit and data[a + length] == data[b + length]:
        length += 1
    return length


def find_tokens(data, max_chain=24, nice_length=128, far_distance=2048, lazy=True):
    """Greedy hash-chain matcher with one step of lazy evaluation. Deterministic."""
    data = bytes(data)
    size = len(data)
    head = {}
    previous = [-1] * size
    tokens = []
    inserted = 0

    def insert_up_to(end):
        nonlocal inserted
        stop = min(end, size - 2)
        while inserted < stop:
            key = data[inserted:inserted + 3]
            previous[inserted] = head.get(key, -1)
            head[key] = inserted
            inserted += 1
        if inserted < end:
            inserted = end

    def longest(position):
        if position + MIN_MATCH > size:
            return 0, 0
        limit = min(MAX_MATCH, size - position)
        candidate = head.get(data[position:position + 3], -1)
        best_length = 0
        best_distance = 0
        chain = max_chain
        while candidate >= 0 and chain:
            distance = position - candidate
            if distance > MAX_OFFSET:
                break
            if best_length < limit and data[candidate + best_length] == data[position + best_length]:
                length = _common_length(data, candidate, position, limit)
                if length > best_length:
                    best_length = length
                    best_distance = distance
                    if length >= nice_length or length == limit:
                        break
            candidate = previous[candidate]
            chain -= 1
        if best_length == MIN_MATCH and best_distance > far_distance:
            return 0, 0
        return best_length, best_distance

    position = 0
    while position < size:
        insert_up_to(position)
        length, distance = longest(position)
        if length >= MIN_MATCH and lazy and length < nice_length and position + 1 < size:
            insert_up_to(position + 1)
            next_length, next_distance = longest(position + 1)
            if next_length > length + 1:
                tokens.append(literal(data[position]))
                position += 1
                length, distance = next_length, next_distance
        if length >= MIN_MATCH:
            tokens.append(match(length, distance))
            # long matches insert only their head, to keep the matcher fast
            insert_up_to(min(position + length, position + 64))
            inserted = max(inserted, position + length)
            position += length
        else:
            tokens.append(literal(data[position]))
            position += 1
    return tokens


def split_chunks(tokens):
    """A chunk ends at the first token boundary at or after 65,536 bytes of its output."""
    chunks = []
    current = []
    produced = 0
    for token in tokens:
        current.append(token)
        produced += token_bytes(token)
        if produced >= CHUNK_BYTES:
            chunks.append(current)
            current = []
            produced = 0
    if current or not chunks:
        chunks.append(current)
    return chunks


# huffman code lengths

def huffman_lengths(frequencies, limit=MAX_CODE_LENGTH):
    """Length-limited Huffman code lengths for 512 symbols, filling the code exactly."""
    used = [(count, symbol) for symbol, count in enumerate(frequencies) if count > 0]
    lengths = [0] * SYMBOLS
    if not used:
        used = [(1, 0)]
    if len(used) == 1:
        other = 1 if used[0][1] == 0 else 0
        lengths[used[0][1]] = 1
        lengths[other] = 1
        return lengths

    # plain huffman
    heap = [(count, symbol) for count, symbol in used]
    heapq.heapify(heap)
    parent = {}
    serial = SYMBOLS
    while len(heap) > 1:
        a = heapq.heappop(heap)
        b = heapq.heappop(heap)
        node = serial
        serial += 1
        parent[a[1]] = node
        parent[b[1]] = node
        heapq.heappush(heap, (a[0] + b[0], node))
    depth = {}
    for _, symbol in used:
        d = 0
        node = symbol
        while node in parent:
            node = parent[node]
            d += 1
        depth[symbol] = d

    # limit lengths, then hand the lengths back out by frequency
    longest = max(depth.values())
    counts = [0] * (max(longest, limit) + 1)
    for d in depth.values():
        counts[d] += 1
    for i in range(longest, limit, -1):
        while counts[i] > 0:
            j = i - 2
            while counts[j] == 0:
                j -= 1
            counts[i] -= 2
            counts[i - 1] += 1
            counts[j + 1] += 2
            counts[j] -= 1
    order = sorted(used, key=lambda item: (-item[0], item[1]))
    k = 0
    for length in range(1, limit + 1):
        for _ in range(counts[length]):
            lengths[order[k][1]] = length
            k += 1
    assert table_is_complete(lengths)
    return lengths


def table_bytes(lengths):
    table = bytearray(TABLE_BYTES)
    for i in range(TABLE_BYTES):
        table[i] = (lengths[2 * i] & 15) | (lengths[2 * i + 1] & 15) << 4
    return table


# bad tables

def with_table(frame, lengths):
    return table_bytes(lengths) + frame[TABLE_BYTES:]


def incomplete_table(frame):
    lengths = table_lengths(frame)
    used = [s for s in range(SYMBOLS) if 0 < lengths[s] < 15]
    lengths[used[-1]] += 1
    assert not table_is_complete(lengths)
    return with_table(frame, lengths)


def oversubscribed_table(frame):
    lengths = table_lengths(frame)
    unused = [s for s in range(SYMBOLS) if lengths[s] == 0]
    lengths[unused[0]] = 15
    assert not table_is_complete(lengths)
    return with_table(frame, lengths)


def zero_table(frame):
    return bytes(TABLE_BYTES) + frame[TABLE_BYTES:]


# bit writer

class ChunkWriter:
    """Places 16-bit words and extra length bytes where the decoder will read them.

    Extra length bytes go after every word the decoder has loaded at that point, which is
    max(2, ceil(bits / 16) + 1) words, so words that hold no bits yet are reserved first.
    """

    def __init__(self, table):
        self.out = bytearray(table)
        self.words = []
        self.accumulator = 0
        self.filled = 0
        self.total = 0
        self.done = 0

    def reserve(self, count):
        while len(self.words) < count:
            self.words.append(len(self.out))
            self.out += b"\0\0"

    def put(self, value, count):
        if count == 0:
            return
        self.accumulator = (self.accumulator << count) | value
        self.filled += count
        self.total += count
        while self.filled >= 16:
            self.filled -= 16
            word = self.accumulator >> self.filled
            self.accumulator &= (1 << self.filled) - 1
            self.reserve(self.done + 1)
            position = self.words[self.done]
            self.out[position] = word & 0xFF
            self.out[position + 1] = word >> 8
            self.done += 1

    def loaded_words(self):
        return max(2, -(-self.total // 16) + 1)

    def put_byte(self, value):
        self.reserve(self.loaded_words())
        self.out.append(value & 0xFF)

    def flush(self):
        if self.filled:
            self.put(0, 16 - self.filled)
        return bytes(self.out)


def encode_chunk(tokens, final=True, lengths=None, padding=0, trace=None):
    """Write one frame: table, codes, and after the last token the end symbol if final.

    If trace is a list, one entry per token is appended: (code start bit, code end bit, extra
    byte positions, offset start bit, offset end bit). Bit k of the stream sits in word k // 16,
    whose byte position is in the word list appended as the last entry.
    """
    frequencies = [0] * SYMBOLS
    for token in tokens:
        frequencies[token_symbol(token)] += 1
    if final:
        frequencies[END_SYMBOL] += 1
    if lengths is None:
        lengths = huffman_lengths(frequencies)
    codes = canonical_codes(lengths)

    writer = ChunkWriter(table_bytes(lengths))
    for token in tokens:
        code_start = writer.total
        if token[0] == "L":
            code, size = codes[token[1]]
            writer.put(code, size)
            if trace is not None:
                trace.append((code_start, writer.total, [], writer.total, writer.total))
            continue
        symbol = match_symbol(token)
        code, size = codes[symbol]
        writer.put(code, size)
        code_end = writer.total
        length, distance = token[1], token[2]
        form = length_form(token)
        extra = []
        if form == "byte":
            extra = [length - 18]
        elif form == "word":
            extra = [255, (length - 3) & 0xFF, (length - 3) >> 8]
        positions = []
        for value in extra:
            writer.put_byte(value)
            positions.append(len(writer.out) - 1)
        offset_bits = distance.bit_length() - 1
        writer.put(distance - (1 << offset_bits), offset_bits)
        if trace is not None:
            trace.append((code_start, code_end, positions, code_end, writer.total))
    if final:
        code, size = codes[END_SYMBOL]
        writer.put(code, size)
    frame = writer.flush() + bytes(padding)
    if trace is not None:
        trace.append(list(writer.words))
    return frame


class EncodedJob:
    def __init__(self, frames, tokens, chunks):
        self.frames = frames
        self.tokens = tokens
        self.chunks = chunks

    @property
    def input_bytes(self):
        return sum(len(f) for f in self.frames)

    @property
    def output_bytes(self):
        return sum(token_bytes(t) for t in self.tokens)


def encode_job(data=None, tokens=None, chunk_lengths=None, padding=0, **matcher):
    """Encode a job from data (matched here) or from a forced token list.

    chunk_lengths maps a chunk index to a forced list of 512 code lengths. padding adds zero
    bytes after the last frame's flush.
    """
    if tokens is None:
        tokens = find_tokens(data, **matcher)
    chunks = split_chunks(tokens)
    frames = []
    for index, chunk in enumerate(chunks):
        lengths = chunk_lengths.get(index) if chunk_lengths else None
        final = index == len(chunks) - 1
        frames.append(encode_chunk(chunk, final=final, lengths=lengths,
                                   padding=padding if final else 0))
    return EncodedJob(frames, tokens, chunks)


def main(argv=None):
    parser = argparse.ArgumentParser(description="XPRESS Huffman encoder, one frame per chunk")
    parser.add_argument("input", help="binary file to compress")
    parser.add_argument("--prefix", required=True,
                        help="frames are written as PREFIX.N.hex, one byte a line")
    args = parser.parse_args(argv)
    with open(args.input, "rb") as handle:
        data = handle.read()
    job = encode_job(data)
    for index, frame in enumerate(job.frames):
        with open("%s.%d.hex" % (args.prefix, index), "w") as handle:
            handle.write("".join("%02x\n" % b for b in frame))
    sys.stdout.write("size %d frames %d input %d ratio %.3f\n" % (
        len(data), len(job.frames), job.input_bytes, len(data) / max(1, job.input_bytes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
