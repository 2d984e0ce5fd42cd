#!/usr/bin/env python3
"""Reference model of the XPRESS Huffman decoder of one engine and the job rules of the top.

Bit and byte order, which the engine follows exactly:

* A chunk is one input frame. Bytes 0 to 255 hold the code lengths, symbol 2i in the low nibble
  of byte i and symbol 2i+1 in the high nibble.
* The bit buffer starts with the 16-bit little-endian words at bytes 256 and 258 (32 bits), and
  the read position starts at byte 260. Bits are taken from the most significant end. After
  each step that consumes bits (a Huffman code, or the offset bits of a match) the word at the
  read position is loaded if fewer than 16 unread bits remain, and the read position moves on
  by 2. A step consumes at most 15 bits, so one load is always enough.
* A match is decoded in this order: Huffman code and load; for length header 15 the extra
  length byte at the read position (read position + 1); for byte 255 the 16-bit little-endian
  length at the read position (read position + 2) and the LENGTH check; offset bits from the
  bit buffer and load; the DISTANCE check; the OVERRUN check.
* Before each symbol the job ends (OK) if its size is reached, and otherwise the chunk ends if
  it has produced 65,536 bytes or more. Symbol 256 is decoded as a match like any other, so
  the end symbol after a job's last byte is never read.
* A word with a byte beyond the end of the frame is loaded as zero. A code, offset bit, extra
  length byte or 16-bit length that would come from beyond the end gives TRUNCATED, and so
  does a frame shorter than its table.
"""

import argparse
import sys

OK = 0
TABLE = 1
LENGTH = 2
DISTANCE = 3
OVERRUN = 4
TRUNCATED = 5

STATUS_NAMES = ["OK", "TABLE", "LENGTH", "DISTANCE", "OVERRUN", "TRUNCATED"]

CHUNK_BYTES = 65536
TABLE_BYTES = 256
SYMBOLS = 512
MAX_CODE_LENGTH = 15
MAX_OFFSET = 65535
MAX_MATCH = 65538
MAX_JOB_SIZE = (1 << 24) - 1
MAX_FRAMES = 511
JOB_QUEUE_DEPTH = 16


def table_lengths(frame):
    lengths = []
    for i in range(TABLE_BYTES):
        byte = frame[i]
        lengths.append(byte & 15)
        lengths.append(byte >> 4)
    return lengths


def table_is_complete(lengths):
    total = 0
    for length in lengths:
        if length:
            total += 1 << (MAX_CODE_LENGTH - length)
    return total == 1 << MAX_CODE_LENGTH


def canonical_codes(lengths):
    """Return {symbol: (code, length)} for a complete or incomplete length list."""
    order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
    codes = {}
    code = 0
    previous = 0
    for length, symbol in order:
        code <<= length - previous
        codes[symbol] = (code, length)
        code += 1
        previous = length
    return codes


def decode_table(lengths):
    """15-bit look-up: entry = symbol << 4 | code length. The lengths must be complete."""
    lookup = [0] * (1 << MAX_CODE_LENGTH)
    for symbol, (code, length) in canonical_codes(lengths).items():
        first = code << (MAX_CODE_LENGTH - length)
        count = 1 << (MAX_CODE_LENGTH - length)
        lookup[first:first + count] = [symbol << 4 | length] * count
    return lookup


class Truncated(Exception):
    pass


class BitReader:
    def __init__(self, frame):
        self.frame = frame
        self.position = TABLE_BYTES
        self.bits = 0
        self.count = 0
        self.real = 0
        self.load()
        self.load()

    def load(self):
        position = self.position
        if position + 2 <= len(self.frame):
            word = self.frame[position] | self.frame[position + 1] << 8
            if self.real == self.count:
                self.real += 16
        else:
            word = 0
        self.bits |= word << (32 - 16 - self.count)
        self.count += 16
        self.position = position + 2

    def peek15(self):
        return self.bits >> (32 - MAX_CODE_LENGTH)

    def skip(self, count):
        if count > self.real:
            raise Truncated()
        self.real -= count
        self.bits = (self.bits << count) & 0xFFFFFFFF
        self.count -= count
        if self.count < 16:
            self.load()

    def take(self, count):
        value = self.bits >> (32 - count) if count else 0
        self.skip(count)
        return value

    def byte(self):
        if self.position >= len(self.frame):
            raise Truncated()
        value = self.frame[self.position]
        self.position += 1
        return value


class Result:
    def __init__(self):
        self.status = OK
        self.output = bytearray()
        self.tokens = []
        self.frames_used = 0
        self.chunks = []

    @property
    def count(self):
        return len(self.output)


def decode_job(frames, size, keep_tokens=False):
    """Decode one job. frames is a list of bytes-like frames, size the output size."""
    result = Result()
    output = result.output
    tokens = result.tokens if keep_tokens else None
    status = OK
    frame_index = 0

    try:
        while len(output) < size:
            if frame_index >= len(frames):
                status = TRUNCATED
                break
            frame = frames[frame_index]
            frame_index += 1
            result.frames_used = frame_index

            # table
            if len(frame) < TABLE_BYTES:
                status = TRUNCATED
                break
            lengths = table_lengths(frame)
            if not table_is_complete(lengths):
                status = TABLE
                break
            lookup = decode_table(lengths)

            # symbols
            reader = BitReader(frame)
            chunk_start = len(output)
            result.chunks.append(chunk_start)
            while len(output) < size and len(output) - chunk_start < CHUNK_BYTES:
                entry = lookup[reader.peek15()]
                symbol = entry >> 4
                reader.skip(entry & 15)
                if symbol < 256:
                    output.append(symbol)
                    if tokens is not None:
                        tokens.append(("L", symbol))
                    continue

                header = symbol & 15
                offset_bits = (symbol - 256) >> 4
                if header == 15:
                    extra = reader.byte()
                    if extra == 255:
                        low = reader.byte()
                        high = reader.byte()
                        value = low | high << 8
                        if value < 15:
                            status = LENGTH
                            break
                        length = value + 3
                    else:
                        length = extra + 18
                else:
                    length = header + 3
                distance = (1 << offset_bits) + reader.take(offset_bits)

                if distance > len(output):
                    status = DISTANCE
                    break
                if len(output) + length > size:
                    status = OVERRUN
                    break
                if tokens is not None:
                    tokens.append(("M", length, distance))
                start = len(output) - distance
                if distance >= length:
                    output += output[start:start + length]
                else:
                    pattern = output[start:]
                    output += (pattern * (length // distance + 1))[:length]
            if status != OK:
                break
    except Truncated:
        status = TRUNCATED

    result.status = status
    if tokens is not None:
        tokens.append(("E", status))
    return result


# job, tag and merge rules of the top

def completion_record(tag, status, count):
    return 1 << 31 | (status & 7) << 28 | (tag & 15) << 24 | (count & 0xFFFFFF)


def submit_gets_error(core_in_reset, job_level, tag_busy, job_size, frames):
    """A JOB_SUBMIT write that is answered ERROR and queues nothing."""
    return (core_in_reset
            or job_level >= JOB_QUEUE_DEPTH
            or tag_busy
            or job_size == 0
            or frames == 0)


def access_gets_error(hsize, address):
    """Any transfer other than a word access at a word address."""
    return hsize != 2 or address % 4 != 0


def beat_counts(count, beat_bytes):
    """Byte counts of a job's beats when the last beat carries what is left (0 if nothing)."""
    counts = [beat_bytes] * (count // beat_bytes)
    if count % beat_bytes or not counts:
        counts.append(count % beat_bytes)
    return counts


def beats_are_valid(counts, count, status, beat_bytes, top=False):
    """Full beats, then a last beat of 0 to beat_bytes, adding up to the delivered count.

    An engine (beat_bytes 16) may end any job on a beat of count 0. The top (beat_bytes 32)
    sends a last beat of count 0 only for an error job with nothing pending.
    """
    if not counts or sum(counts) != count:
        return False
    if any(c != beat_bytes for c in counts[:-1]):
        return False
    if not 0 <= counts[-1] <= beat_bytes:
        return False
    if top and counts[-1] == 0 and status == OK:
        return False
    return True


class TopJobs:
    """Job queue, tags in use and completion queue as seen from the registers, without timing.

    The job queue level counts descriptors not yet taken by an engine, so a testbench calls
    dispatch() when it sees a job start.
    """

    def __init__(self):
        self.queue = []
        self.busy = set()
        self.done = []

    def submit(self, tag, size, frames, core_in_reset=False):
        if submit_gets_error(core_in_reset, len(self.queue), tag in self.busy, size, frames):
            return "ERROR"
        self.queue.append((tag, size, frames))
        self.busy.add(tag)
        return "OKAY"

    def dispatch(self):
        return self.queue.pop(0)

    def complete(self, tag, status, count):
        self.done.append(completion_record(tag, status, count))

    def read_completion(self):
        if not self.done:
            return 0
        record = self.done.pop(0)
        self.busy.discard(record >> 24 & 15)
        return record

    def tags_busy(self):
        return sum(1 << tag for tag in self.busy)

    def status_word(self, core_in_reset=False, engines_busy=0):
        return (int(core_in_reset) | len(self.queue) << 4 | len(self.done) << 12
                | (engines_busy & 0x3F) << 24)

    def reset(self):
        self.queue = []
        self.busy = set()
        self.done = []


# file helpers

def read_hex_bytes(path):
    data = bytearray()
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                data.append(int(line, 16))
    return bytes(data)


def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def read_frame_file(path):
    if path.endswith(".hex"):
        return read_hex_bytes(path)
    with open(path, "rb") as handle:
        return handle.read()


def load_case(directory, name):
    """Return a list of jobs (dicts) of case set NAME in directory."""
    prefix = "%s/%s" % (directory, name)
    words = read_hex_words(prefix + ".jobs.hex")
    frame_lengths = read_hex_words(prefix + ".frames.hex")
    stream = read_hex_bytes(prefix + ".in.hex")
    expected = read_hex_bytes(prefix + ".out.hex")
    jobs = []
    for j in range(words[0]):
        tag, size, count, first, offset, status, out_count, out_offset = words[1 + 8 * j:9 + 8 * j]
        frames = []
        position = offset
        for k in range(first, first + count):
            frames.append(stream[position:position + frame_lengths[k]])
            position += frame_lengths[k]
        jobs.append({
            "tag": tag,
            "size": size,
            "frames": frames,
            "status": status,
            "count": out_count,
            "output": expected[out_offset:out_offset + out_count],
        })
    return jobs


def format_token(token):
    if token[0] == "L":
        return "L %02x" % token[1]
    if token[0] == "M":
        return "M %d %d" % (token[1], token[2])
    return "E %d %s" % (token[1], STATUS_NAMES[token[1]])


def print_result(result, show_tokens, out_path, stream):
    if show_tokens:
        for token in result.tokens:
            stream.write(format_token(token) + "\n")
    stream.write("status %d %s count %d frames_used %d chunks %s\n" % (
        result.status, STATUS_NAMES[result.status], result.count, result.frames_used,
        " ".join(str(c) for c in result.chunks)))
    if out_path:
        with open(out_path, "wb") as handle:
            handle.write(result.output)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="XPRESS Huffman reference decoder. Tokens print as 'L xx' (literal, hex), "
                    "'M length distance' (decimal) and 'E status name'.")
    commands = parser.add_subparsers(dest="command", required=True)

    decode = commands.add_parser("decode", help="decode one job from frame files (.hex or binary)")
    decode.add_argument("frames", nargs="+")
    decode.add_argument("--size", type=int, required=True)
    decode.add_argument("--tokens", action="store_true")
    decode.add_argument("--out", help="write the delivered bytes to this binary file")

    case = commands.add_parser("case", help="decode jobs of a case set in tests/cases")
    case.add_argument("name")
    case.add_argument("--dir", default="tests/cases")
    case.add_argument("--job", type=int, action="append", help="job index (default all)")
    case.add_argument("--tokens", action="store_true")

    args = parser.parse_args(argv)
    if args.command == "decode":
        frames = [read_frame_file(path) for path in args.frames]
        result = decode_job(frames, args.size, keep_tokens=args.tokens)
        print_result(result, args.tokens, args.out, sys.stdout)
        return 0

    jobs = load_case(args.dir, args.name)
    indices = args.job if args.job else range(len(jobs))
    failures = 0
    for j in indices:
        job = jobs[j]
        result = decode_job(job["frames"], job["size"], keep_tokens=args.tokens)
        match = (result.status == job["status"] and result.count == job["count"]
                 and bytes(result.output) == job["output"])
        sys.stdout.write("job %d tag %d size %d frames %d expected %s %d: %s\n" % (
            j, job["tag"], job["size"], len(job["frames"]), STATUS_NAMES[job["status"]],
            job["count"], "agrees" if match else "DIFFERS"))
        print_result(result, args.tokens, None, sys.stdout)
        failures += not match
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
