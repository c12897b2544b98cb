#!/usr/bin/env python3
import argparse
import bisect
import random
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.casefile import Suite  # noqa: E402
from model.encoder import (BitWriter, code, code_length_code, dist_code, dynamic_lengths,  # noqa: E402
                           expand_symbols, from_symbols, length_symbol, limited_lengths, literal, match,
                           raw_bits, run_length_code, write_dynamic_block, write_fixed_block,
                           write_header_fields, write_symbols)
from model.inflate import (DIST_BASE, DIST_EXTRA, DIST_SYMBOLS, EOB, ERROR, INVALID_CODE,  # noqa: E402
                           JOB_MAX_BYTES, LENGTH_BASE, LENGTH_EXTRA, LITERAL, LITLEN_SYMBOLS, MATCH, decode_job,
                           decode_symbol, fixed_lengths, inflate_stream, start_job)
from model.speculative import (CHUNK_BITS, LANES, WINDOW_DEPTHS, SpeculativeJob,  # noqa: E402
                               crosses_next_end, restarts_for_every_depth)
from model.tables import DIST_ROOT_BITS, LL_ROOT_BITS, worst_case_entries  # noqa: E402
from model.textgen import english_like  # noqa: E402

HERE = Path(__file__).resolve().parent


class CaseSuite(Suite):
    """A suite whose jobs may fill the last word past their length."""

    def add(self, data, start_bit=0, header=True, new_stream=False, note="", restarts=None, tail=b""):
        job = super().add(data, start_bit, header, new_stream, note, restarts)
        if len(data) % 16 + len(tail) > 16 or (tail and len(data) % 16 == 0):
            raise ValueError("%s: %d bytes past the length do not fit its last word" % (note, len(tail)))
        job.tail = bytes(tail)
        return job

    def write(self, directory):
        super().write(directory)
        path = Path(directory) / ("%s.in.hex" % self.name)
        lines = path.read_text().split()
        first = 0
        for job in self.jobs:
            words = (len(job.data) + 15) // 16
            if job.tail:
                last = job.data[16 * (words - 1):] + job.tail
                lines[first + words - 1] = last.ljust(16, b"\0")[::-1].hex()
            first += words
        path.write_text("".join(line + "\n" for line in lines))


# Stream helpers

def deflate_raw(data, level=6, strategy=zlib.Z_DEFAULT_STRATEGY, memory_level=9):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, memory_level, strategy)
    return compressor.compress(data) + compressor.flush()


def text_symbols(seed, size, level=9):
    """Symbols of zlib's parse of generated text, as one list."""
    _, blocks = inflate_stream(deflate_raw(english_like(seed, size), level))
    symbols = []
    for block in blocks:
        symbols += from_symbols(block["symbols"])
    return symbols


def block_bytes(write, start_bit=0, fill_seed=0, **options):
    """One block written after start_bit bits of filler."""
    writer = BitWriter()
    if start_bit:
        writer.write(random.Random(fill_seed).getrandbits(start_bit), start_bit)
    write(writer, **options)
    return writer.getvalue()


def fixed_job(symbols, start_bit=0, final=True, fill_seed=0):
    return block_bytes(lambda writer: write_fixed_block(writer, symbols, final), start_bit, fill_seed)


def dynamic_job(symbols, start_bit=0, final=True, fill_seed=0, **options):
    return block_bytes(lambda writer: write_dynamic_block(writer, symbols, final, **options),
                       start_bit, fill_seed)


def random_literals(rng, count, alphabet=None):
    if alphabet is None:
        return [literal(rng.randrange(256)) for _ in range(count)]
    return [literal(rng.choice(alphabet)) for _ in range(count)]


def symbols_of_size(rng, size):
    """Literals and matches that expand to exactly size bytes."""
    symbols = []
    produced = 0
    while produced < size:
        left = size - produced
        if produced >= 4 and left >= 3 and rng.random() < 0.4:
            length = rng.randint(3, min(left, 40))
            symbols.append(match(length, rng.randint(1, min(produced, 64))))
            produced += length
        else:
            symbols.append(literal(rng.randrange(32, 127)))
            produced += 1
    return symbols


def wide_matches(rng, literal_count, match_count, max_distance=32768):
    """Random literals, then matches over every length and distance code."""
    symbols = random_literals(rng, literal_count)
    produced = literal_count
    lengths = list(range(3, 259))
    for index in range(match_count):
        length = lengths[index % len(lengths)] if index < len(lengths) else rng.randint(3, 258)
        distance = rng.randint(1, min(produced, max_distance))
        if rng.random() < 0.3:
            distance = min(produced, max_distance, 1 << rng.randint(0, 15))
        symbols.append(match(length, distance))
        produced += length
        if rng.random() < 0.5:
            count = rng.randint(1, 6)
            symbols += random_literals(rng, count)
            produced += count
    return symbols


# Sustained

def sustained_block(seed):
    """One dynamic block from zlib, as close under 16 KiB as the text allows."""
    text = english_like(seed, 60000)
    low, high = 1000, len(text)
    while low < high:
        middle = (low + high + 1) // 2
        if len(deflate_raw(text[:middle])) <= JOB_MAX_BYTES:
            low = middle
        else:
            high = middle - 1
    stream = deflate_raw(text[:low])
    _, blocks = inflate_stream(stream)
    if len(blocks) != 1 or blocks[0]["type"] != 2:
        raise RuntimeError("sustained seed %d did not give one dynamic block" % seed)
    return stream


def sustained(suite):
    for seed in (101, 102, 103):
        stream = sustained_block(seed)
        suite.add(stream, header=True, new_stream=True,
                  note="dynamic block of %d bytes from text" % len(stream))


# Fixed

def fixed(suite):
    rng = random.Random(201)
    suite.add(fixed_job([]), header=True, new_stream=True, note="empty fixed block")
    suite.add(fixed_job([], start_bit=5, final=False, fill_seed=1), start_bit=5, header=True,
              note="empty fixed block at bit 5, not final")

    for size in (1, 2, 3, 4, 5, 6, 7, 9, 18, 27, 36, 45, 54, 63, 8, 16):
        start_bit = size % 8
        suite.add(fixed_job(symbols_of_size(rng, size), start_bit, final=size % 2 == 1, fill_seed=size),
                  start_bit=start_bit, header=True, note="%d output bytes" % size)

    symbols = text_symbols(202, 30000)
    writer = BitWriter()
    write_fixed_block(writer, symbols, True)
    stream = writer.getvalue()
    cut = len(stream) if len(stream) <= JOB_MAX_BYTES else JOB_MAX_BYTES
    suite.add(stream[:cut], header=True, new_stream=True, note="long fixed block of text")

    suite.add(fixed_job(wide_matches(rng, 300, 300, 340)), header=True, new_stream=True,
              note="every length code")
    suite.add(fixed_job(wide_matches(rng, 2000, 700)), header=True, new_stream=True,
              note="lengths and distances to 32768")

    stream = deflate_raw(english_like(203, 12000), 6, zlib.Z_FIXED, memory_level=2)
    _, blocks = inflate_stream(stream)
    for index, block in enumerate(blocks[:4]):
        byte = block["start"] // 8
        length = min(JOB_MAX_BYTES, (block["end"] + 7) // 8 - byte)
        suite.add(stream[byte:byte + length], start_bit=block["start"] % 8, header=True,
                  new_stream=index == 0, note="zlib fixed block %d of a stream" % index)


# Errors

def stored_block(payload, final=True):
    writer = BitWriter()
    writer.write(int(final), 1)
    writer.write(0, 2)
    writer.align()
    writer.write(len(payload), 16)
    writer.write(len(payload) ^ 0xFFFF, 16)
    return writer.getvalue() + payload


def raw_dynamic_header(final, litlen, dist, hlit=None, hdist=None, cl_symbols=None,
                       cl_lengths=None, tail=b""):
    hlit = len(litlen) if hlit is None else hlit
    hdist = len(dist) if hdist is None else hdist
    if cl_symbols is None:
        cl_symbols = run_length_code(list(litlen) + list(dist))
    if cl_lengths is None:
        cl_lengths = code_length_code(cl_symbols)
    writer = BitWriter()
    write_header_fields(writer, final, hlit, hdist, cl_lengths, cl_symbols)
    return writer.getvalue() + tail


def good_job(suite, rng, note="recovery"):
    return suite.add(fixed_job(symbols_of_size(rng, rng.randint(20, 60))), header=True,
                     new_stream=True, note=note)


def errors(suite):
    rng = random.Random(301)
    base = fixed_job(symbols_of_size(rng, 40))

    suite.add(base, start_bit=3, header=False, new_stream=True, note="NO_TABLES after reset")
    good_job(suite, rng)

    filler = bytes(rng.randrange(256) for _ in range(64))
    suite.add(stored_block(b"stored bytes"), header=True, new_stream=True, note="stored block")
    good_job(suite, rng)
    suite.add(bytes([0b111 | (rng.randrange(32) << 3)]) + filler, header=True, new_stream=True,
              note="reserved block type 3")
    good_job(suite, rng)

    litlen, dist = dynamic_lengths(text_symbols(302, 3000))
    tail = filler * 4
    over = list(litlen)
    over[ord("Q")] = 1
    suite.add(raw_dynamic_header(True, over, dist, tail=tail), note="over-subscribed literal/length code")
    good_job(suite, rng)
    under = [length if symbol != 256 else 0 for symbol, length in enumerate(litlen)]
    under[256] = 0
    suite.add(raw_dynamic_header(True, under, dist, tail=tail), note="incomplete literal/length code")
    good_job(suite, rng)
    suite.add(raw_dynamic_header(True, litlen, [2, 2, 2] + [0] * 27, tail=tail),
              note="incomplete distance code")
    good_job(suite, rng)
    suite.add(raw_dynamic_header(True, [1] * 2 + [0] * 254 + [2] + [0] * 29, [1, 1], tail=tail),
              note="over-subscribed with a length-2 end-of-block")
    good_job(suite, rng)
    suite.add(raw_dynamic_header(True, litlen + [8], dist, tail=tail), note="HLIT 287")
    good_job(suite, rng)
    suite.add(raw_dynamic_header(True, litlen, [5] * 31 + [0], hdist=31, tail=tail), note="HDIST 31")
    good_job(suite, rng)
    symbols = run_length_code(litlen + dist)
    suite.add(raw_dynamic_header(True, litlen, dist, cl_symbols=[(16, 1)] + symbols, tail=tail),
              note="repeat with no previous length")
    good_job(suite, rng)
    symbols = run_length_code(litlen + dist[:-3]) + [(17, 7)]
    suite.add(raw_dynamic_header(True, litlen, dist, cl_symbols=symbols, tail=tail),
              note="repeat past the last symbol")
    good_job(suite, rng)
    crowded = [0] * 19
    crowded[0] = crowded[8] = crowded[18] = 1
    suite.add(raw_dynamic_header(True, litlen, dist, cl_symbols=[], cl_lengths=crowded, tail=tail),
              note="over-subscribed code-length code")
    good_job(suite, rng)
    lone = [0] * 19
    lone[8] = 1
    suite.add(raw_dynamic_header(True, litlen, dist, cl_symbols=[(8, 0)] * 8, cl_lengths=lone, tail=tail),
              note="incomplete code-length code")
    good_job(suite, rng)

    long_header = long_dynamic_header(rng)
    suite.add(long_header[:40], header=True, new_stream=True, note="40 bytes of a %d-byte header" % len(long_header))
    good_job(suite, rng)
    suite.add(bytes([0xC0 | rng.randrange(64)]), start_bit=6, header=True, new_stream=True,
              note="fixed header cut after two bits")
    good_job(suite, rng)

    prefix = symbols_of_size(rng, 11)
    suite.add(fixed_job(prefix + [code(286)] + symbols_of_size(rng, 20)), header=True, new_stream=True,
              note="length symbol 286")
    good_job(suite, rng)
    suite.add(fixed_job(prefix + [code(287)]), start_bit=0, header=True, new_stream=True,
              note="length symbol 287")
    suite.add(fixed_job(prefix + [code(257), dist_code(30)] + prefix), header=True, new_stream=True,
              note="distance symbol 30")
    good_job(suite, rng)
    suite.add(fixed_job(prefix + [code(260), dist_code(31)]), header=True, new_stream=True,
              note="distance symbol 31")
    good_job(suite, rng)
    symbols = random_literals(rng, 30, b"abcdef") + [match(4, 3)] + random_literals(rng, 5, b"xyz")
    litlen, _ = dynamic_lengths(symbols)
    suite.add(dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=[0], hdist=1), header=True,
              new_stream=True, note="match in a block with no distance codes")
    good_job(suite, rng)
    single = [0] * 256 + [1]
    suite.add(dynamic_job([raw_bits(1, 1)], litlen_lengths=single, dist_lengths=[0], hdist=1, eob=False),
              header=True, new_stream=True, note="unused half of a one-code table")
    good_job(suite, rng)

    symbols = symbols_of_size(rng, 5)
    produced = len(expand_symbols(symbols))
    suite.add(fixed_job(symbols + [match(3, produced + 1)] + symbols), header=True, new_stream=True,
              note="distance one past the stream start")
    good_job(suite, rng)
    first = good_job(suite, rng, "history for the next job")
    written = len(first.output)
    suite.add(fixed_job(symbols + [match(3, written + produced + 1)]), header=True, new_stream=False,
              note="distance past the history of the previous job")
    suite.add(fixed_job([match(3, 1)]), header=True, new_stream=True, note="copy with no history")
    good_job(suite, rng)

    # Headers cut in the counts and in the code-length code
    litlen, dist = dynamic_lengths(text_symbols(302, 3000))
    header = raw_dynamic_header(True, litlen, dist)
    suite.add(header[:2], header=True, new_stream=True, note="dynamic header cut in HLIT, HDIST and HCLEN")
    good_job(suite, rng)
    suite.add(header[:3], header=True, new_stream=True, note="dynamic header cut in the code-length code")
    good_job(suite, rng)

    cut_codes(suite)
    cut_matches(suite)
    crossing_unused_slot(suite)


def cut_code_job(suite, literals, symbol, cut, note, fill_seed):
    """A fixed block of literals, then a symbol whose last code the data end cuts after cut bits.

    The symbol is a list of items that ends in that code, and the rest of the
    code follows the data in the job's last word. An invalid code cut there is
    no error, so the job must end without one where the symbol starts.
    """
    trial = BitWriter()
    write_fixed_block(trial, literals + symbol[:-1], False, eob=False)
    start_bit = -(trial.count + cut) % 8

    writer = BitWriter()
    if start_bit:
        writer.write(random.Random(fill_seed).getrandbits(start_bit), start_bit)
    write_fixed_block(writer, literals, False, eob=False)
    symbol_start = writer.count
    write_symbols(writer, symbol, *fixed_lengths(), eob=False)
    end = start_bit + trial.count + cut
    stream = writer.getvalue()

    job = suite.add(stream[:end // 8], start_bit=start_bit, header=True, new_stream=True,
                    note=note, tail=stream[end // 8:])
    if job.error or job.output != expand_symbols(literals) or job.end_position != symbol_start:
        raise RuntimeError("%s: the model gives error %d, %d bytes, end %d"
                           % (note, job.error, len(job.output), job.end_position))
    return job


def cut_codes(suite):
    rng = random.Random(311)

    # The first bit of 286 is the job's last, its other seven lie in byte 5
    job = cut_code_job(suite, [literal(0xF0)] * 4, [code(286)], 1, "length symbol 286 with 1 of its 8 bits in the data", 0)
    if job.data + job.tail != bytes.fromhex("faf0e1c38731") or job.end_position != 39:
        raise RuntimeError("the first 286 case has moved")

    for symbol in (286, 287):
        for cut in range(1, 8):
            if symbol == 286 and cut == 1:
                continue
            cut_code_job(suite, random_literals(rng, rng.randint(2, 6)), [code(symbol)], cut,
                         "length symbol %d with %d of its 8 bits in the data" % (symbol, cut), 310 + cut)

    for symbol in (30, 31):
        for cut in range(1, 5):
            length = rng.choice([257, 265, 269, 277, 284, 285])
            extra = LENGTH_EXTRA[length - 257]
            match_items = [code(length), raw_bits(rng.getrandbits(extra), extra), dist_code(symbol)]
            cut_code_job(suite, random_literals(rng, rng.randint(2, 6)), match_items, cut,
                         "distance symbol %d after length symbol %d, %d of its 5 bits in the data"
                         % (symbol, length, cut), 320 + cut)


def cut_match_jobs(suite, rng, dist_lengths, table, fill_seed):
    """A dynamic block of literals and a length code whose extra bits end on a byte boundary.

    The first job ends there, the second one byte later. Ones follow the length
    code in the data and in the job's last word, so the first distance bit
    reads 1, which no code reaches in either distance table here. The first job
    must end without error where the length code starts, the second with
    INVALID_CODE.
    """
    literals = random_literals(rng, rng.randint(3, 6), b"ghijk")
    symbol = rng.choice([265, 269, 273])
    extra_bits = LENGTH_EXTRA[symbol - 257]
    extra = rng.getrandbits(extra_bits)
    litlen, _ = dynamic_lengths(literals + [match(LENGTH_BASE[symbol - 257] + extra, 1)])
    items = [code(symbol), raw_bits(extra, extra_bits)]
    options = dict(litlen_lengths=litlen, dist_lengths=dist_lengths, hdist=1, eob=False)
    trial = BitWriter()
    write_dynamic_block(trial, literals + items, False, **options)
    start_bit = -trial.count % 8

    writer = BitWriter()
    if start_bit:
        writer.write(random.Random(fill_seed).getrandbits(start_bit), start_bit)
    write_dynamic_block(writer, literals, False, **options)
    symbol_start = writer.count
    write_symbols(writer, items, litlen, dist_lengths, eob=False)
    cut = writer.count // 8
    writer.write(-1, 16)
    stream = writer.getvalue()

    for more in (0, 1):
        note = "%s, length symbol %d, data end %s its end" % (table, symbol, "one byte past" if more else "at")
        job = suite.add(stream[:cut + more], start_bit=start_bit, header=True, new_stream=True, note=note,
                        tail=stream[cut + more:cut + more + 1])
        expected = (INVALID_CODE, start_bit) if more else (0, symbol_start)
        if (job.error, job.end_position) != expected or job.output != expand_symbols(literals):
            raise RuntimeError("%s: the model gives error %d, %d bytes, end %d"
                               % (note, job.error, len(job.output), job.end_position))
        try:
            zlib_output = zlib.decompressobj(-15).decompress(zlib_view(job.data, start_bit))[1:]
            zlib_error = False
        except zlib.error:
            zlib_output, zlib_error = b"", True
        if zlib_error != bool(more) or (not more and zlib_output != job.output):
            raise RuntimeError("%s: zlib does not agree" % note)
    good_job(suite, rng)


def zlib_view(data, start_bit):
    """The job's bits from START_BIT on, behind fixed blocks that end on bit START_BIT mod 8.

    zlib starts at bit 0 and can only be given whole bytes, so the data cannot
    simply be shifted down. The lead is a block of one literal, 0xFF (19 bits)
    for an odd START_BIT and 0x00 (18 bits) for an even one, then empty blocks
    of 10 bits. It adds one byte to zlib's output.
    """
    writer = BitWriter()
    write_fixed_block(writer, [literal(255 if start_bit % 2 else 0)], False)
    while writer.count % 8 != start_bit:
        write_fixed_block(writer, [], False)
    writer.write(int.from_bytes(data, "little") >> start_bit, 8 * len(data) - start_bit)
    return writer.getvalue()


def cut_matches(suite):
    rng = random.Random(331)
    cut_match_jobs(suite, rng, [0], "no distance codes", 331)
    cut_match_jobs(suite, rng, [1], "one distance code of length 1", 332)


# Fixed lengths with 284 and 285 moved to 7 bits, so the code is complete
# without 286 and 287 and literal 255 is still nine ones
NINE_ONES_LITLEN = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 4 + [7] * 2
UNUSED_SLOT_AT = 2040


def crossing_unused_slot(suite):
    """Chunk 0's overrun meets a match whose length code ends at chunk 1's end, bit 2048.

    The distance table has one code of length 1, the true distance bit is 0,
    and chunk 1's last word, which the lane reads again past the end, has a 1
    there. The lane then sees a slot that no code reaches, whose first bit lies
    past chunk 1, so the match crosses the end and chunk 1 restarts at it.
    Literals 255 keep chunk 1's guess out of step with the true path, and an
    end-of-block just after the match ends the job in chunk 2.
    """
    header = BitWriter()
    write_dynamic_block(header, [], False, NINE_ONES_LITLEN, [1], hdist=1, eob=False)
    first = header.count
    shift = next(count for count in range(9) if (UNUSED_SLOT_AT - first - 8 * count) % 9 == 0)
    fill = (UNUSED_SLOT_AT - first - 8 * shift) // 9
    symbols = [literal(0x41)] * shift + [literal(255)] * fill + [match(11, 1)]
    data = dynamic_job(symbols, final=False, litlen_lengths=NINE_ONES_LITLEN, dist_lengths=[1], hdist=1)
    note = "match from bit %d, one distance code, unused slot read at chunk 1's end" % UNUSED_SLOT_AT

    job = SpeculativeJob(data, 0, True, True)
    counts = set()
    for order in (True, False):
        report = job.run(max(WINDOW_DEPTHS), order, finish=False)[2]
        verdict = report.chunks[0].verdict
        counts.add(report.restarts)
        if verdict is None or verdict.kind != "miss" or verdict.reason != "chunk end" \
                or verdict.at != UNUSED_SLOT_AT \
                or not repeated_word_reads_invalid(data, UNUSED_SLOT_AT, 2 * CHUNK_BITS):
            raise RuntimeError("%s: chunk 0's overrun does not stop at the match" % note)
    restarts = counts.pop() if len(counts) == 1 else None

    added = suite.add(data, header=True, new_stream=True, note=note, restarts=restarts)
    if added.error or added.output != zlib.decompressobj(-15).decompress(data):
        raise RuntimeError("%s: the model and zlib disagree" % note)


def long_dynamic_header(rng):
    counts = [rng.randint(1, 1000) if symbol % 3 else rng.randint(1, 5) for symbol in range(286)]
    litlen = limited_lengths(counts, 15)
    dist = limited_lengths([rng.randint(1, 300) for _ in range(30)], 15)
    header = raw_dynamic_header(True, litlen, dist)
    if len(header) < 80:
        raise RuntimeError("header only %d bytes" % len(header))
    return header


# Dynamic

def worst_case_lengths(counts, symbols, rng):
    """Lengths with the given counts dealt to symbols in a shuffled order."""
    lengths = [0] * symbols
    order = list(range(symbols))
    rng.shuffle(order)
    at = 0
    for length, count in enumerate(counts):
        for _ in range(count):
            lengths[order[at]] = length
            at += 1
    return lengths


def uniform_symbols(rng, count, litlen_lengths, dist_lengths):
    """Symbols drawn evenly over every coded literal, length and distance."""
    literals = [symbol for symbol in range(256) if litlen_lengths[symbol]]
    lengths = [symbol for symbol in range(257, 286) if litlen_lengths[symbol]]
    distances = [symbol for symbol in range(30) if dist_lengths[symbol]]
    symbols = random_literals(rng, 8, literals)
    produced = 8
    for _ in range(count):
        pick = rng.randrange(len(literals) + len(lengths))
        if pick < len(literals):
            symbols.append(literal(literals[pick]))
            produced += 1
            continue
        index = lengths[pick - len(literals)] - 257
        length = LENGTH_BASE[index] + rng.getrandbits(LENGTH_EXTRA[index]) if LENGTH_EXTRA[index] else LENGTH_BASE[index]
        usable = [symbol for symbol in distances if DIST_BASE[symbol] <= produced] or [distances[0]]
        code = rng.choice(usable)
        distance = min(produced, DIST_BASE[code] + rng.getrandbits(DIST_EXTRA[code]) if DIST_EXTRA[code] else DIST_BASE[code])
        if distance < DIST_BASE[code]:
            symbols.append(literal(literals[0]))
            produced += 1
            continue
        symbols.append(match(length, distance))
        produced += length
    return symbols


def dynamic(suite):
    rng = random.Random(401)
    _, litlen_counts = worst_case_entries(LITLEN_SYMBOLS, LL_ROOT_BITS, 15)
    _, dist_counts = worst_case_entries(DIST_SYMBOLS, DIST_ROOT_BITS, 15)
    litlen = worst_case_lengths(litlen_counts, LITLEN_SYMBOLS, rng)
    dist = worst_case_lengths(dist_counts, DIST_SYMBOLS, rng)
    symbols = uniform_symbols(rng, 6000, litlen, dist)
    suite.add(dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=dist), header=True, new_stream=True,
              note="largest tables: 852 literal/length and 400 distance entries, codes to 15 bits")

    litlen = worst_case_lengths(litlen_counts, LITLEN_SYMBOLS, rng)
    dist = worst_case_lengths(dist_counts, DIST_SYMBOLS, rng)
    symbols = uniform_symbols(rng, 3000, litlen, dist)
    suite.add(dynamic_job(symbols, start_bit=3, fill_seed=3, litlen_lengths=litlen, dist_lengths=dist),
              start_bit=3, header=True, note="largest tables again, other symbols, at bit 3")

    for seed in (402, 403):
        stream = deflate_raw(english_like(seed, 9000, vocabulary=3000), 9)
        suite.add(stream, header=True, new_stream=True, note="zlib dynamic block of text")

    suite.add(dynamic_job([], litlen_lengths=[0] * 256 + [1], dist_lengths=[0], hdist=1),
              header=True, new_stream=True, note="end-of-block as the only code, length 1")
    suite.add(dynamic_job([], start_bit=6, fill_seed=6, litlen_lengths=[0] * 256 + [1], dist_lengths=[1]),
              start_bit=6, header=True, note="end-of-block only, one distance code of length 1")
    symbols = random_literals(rng, 700)
    litlen, _ = dynamic_lengths(symbols)
    suite.add(dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=[0], hdist=1), header=True,
              new_stream=True, note="literals only, HDIST 1 with length 0")
    symbols = random_literals(rng, 300, b"ACGT")
    litlen, _ = dynamic_lengths(symbols)
    suite.add(dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=[0] * 30), header=True,
              note="literals only, HDIST 30 all zero")
    symbols = random_literals(rng, 40, b"ab") + [match(rng.randint(3, 258), 5) for _ in range(60)]
    litlen, _ = dynamic_lengths(symbols)
    dist = [0, 0, 0, 0, 1]
    suite.add(dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=dist), header=True,
              new_stream=True, note="one distance code of length 1")

    stream = deflate_raw(english_like(404, 14000, vocabulary=3000), 6, memory_level=1)
    _, blocks = inflate_stream(stream)
    for index, block in enumerate(blocks[:5]):
        byte = block["start"] // 8
        length = min(JOB_MAX_BYTES, (block["end"] + 7) // 8 - byte)
        suite.add(stream[byte:byte + length], start_bit=block["start"] % 8, header=True,
                  new_stream=index == 0, note="zlib block %d of a stream" % index)

    # Headers whose first symbol lies past chunk 0, so the job's first chunk is 1 or 2
    # and another lane than lane 0 starts it.
    counts = [rng.randint(1, 1000) if symbol % 3 else rng.randint(1, 5) for symbol in range(LITLEN_SYMBOLS)]
    litlen = limited_lengths(counts, 15)
    dist = limited_lengths([rng.randint(1, 300) for _ in range(DIST_SYMBOLS)], 15)
    for cl_lengths, start_bit, count, note in (
            (LONGEST_CL_LENGTHS, 0, 2500, "longest header, first symbol at bit 2,286 in chunk 2"),
            (FOUR_BIT_CL_LENGTHS, 5, 2500, "header of 1,338 bits from bit 5, first symbol in chunk 1"),
            (LONGEST_CL_LENGTHS, 2, None, "longest header alone from bit 2, ending at the data end in chunk 2")):
        symbols = [] if count is None else uniform_symbols(rng, count, litlen, dist)
        data = block_bytes(lambda writer: long_header_block(writer, litlen, dist, cl_lengths, symbols,
                                                            count is not None), start_bit, fill_seed=start_bit)
        suite.add(data, start_bit=start_bit, header=True, new_stream=True, note=note)


# Code-length codes that give every length a code of its own: 7 bits each for lengths 0 to 15
# (with 16, 17 and 18 on 1, 2 and 3 bits, never used), or 4 bits each with 16 to 18 left out.
LONGEST_CL_LENGTHS = [7] * 16 + [1, 2, 3]
FOUR_BIT_CL_LENGTHS = [4] * 16 + [0, 0, 0]


def long_header_block(writer, litlen, dist, cl_lengths, symbols, eob):
    """A dynamic block whose header codes each of its 316 lengths alone, with no repeat."""
    cl_symbols = [(length, 0) for length in list(litlen) + list(dist)]
    write_header_fields(writer, True, len(litlen), len(dist), cl_lengths, cl_symbols)
    write_symbols(writer, symbols, litlen, dist, eob)


# Copies

def crossing_matches(symbols):
    """Matches whose bits straddle a chunk boundary."""
    return sum(1 for symbol in symbols
               if symbol.kind == MATCH and symbol.pos // CHUNK_BITS != (symbol.next - 1) // CHUNK_BITS)


def copies(suite):
    rng = random.Random(501)
    symbols = random_literals(rng, 200)
    produced = 200
    while produced < 33000:
        symbols.append(match(258, rng.randint(8, produced)))
        produced += 258
        symbols += random_literals(rng, 3)
        produced += 3
    for distance in (1, 2, 3, 4, 5, 6, 7):
        symbols.append(match(rng.randint(3, 258), distance))
        symbols += random_literals(rng, distance)
    symbols += [match(258, 32768), match(3, 32768), match(100, 32767)]
    for _ in range(300):
        symbols.append(match(rng.randint(3, 258), rng.choice([rng.randint(1, 7), rng.randint(8, 300), 32768])))
        symbols.append(literal(rng.randrange(256)))
    job = suite.add(dynamic_job(symbols), header=True, new_stream=True,
                    note="long copies, distances 1 to 7, overlaps, distance 32768")

    symbols = [match(258, 32768), match(258, rng.randint(1, 32768))]
    symbols += [match(rng.randint(3, 258), rng.randint(1, 32768)) for _ in range(200)]
    symbols += [match(5, 32768), literal(65)]
    suite.add(dynamic_job(symbols), header=True, note="copies from the previous job's output")

    head = random_literals(rng, 10)
    suite.add(fixed_job(head + [match(20, 10), match(30, 1)]), header=True, new_stream=True,
              note="distance equal to the bytes written")
    suite.add(fixed_job([match(12, 60), match(258, 72), match(3, 330)]), header=True,
              note="distance equal to the history of the previous job")

    symbols = text_symbols(502, 40000)
    litlen, dist = dynamic_lengths(symbols)
    stream = dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=dist)[:JOB_MAX_BYTES]
    suite.add(stream, header=True, new_stream=True, note="text with matches across chunk boundaries")
    crossing = crossing_matches(decode_job(stream, 0, True, True)[0].symbols)
    if crossing < 50:
        raise RuntimeError("only %d matches cross a chunk boundary" % crossing)

    for distance in range(1, 8):
        symbols = random_literals(rng, distance) + [match(258, distance), match(rng.randint(3, 20), distance)]
        suite.add(fixed_job(symbols, start_bit=distance, fill_seed=distance), start_bit=distance,
                  header=True, new_stream=True, note="distance %d, overlapping" % distance)


# Continuation

CUT_PARTS = ("length extra", "distance code", "distance extra", "literal/length code")


def match_part(symbol, bit):
    """Part of a match that holds bit, or None outside it."""
    if symbol.kind != MATCH or not symbol.pos < bit < symbol.next:
        return None
    index = length_symbol(symbol.value)[0] - 257
    at = symbol.pos + symbol.litlen_bits
    if bit < at:
        return "literal/length code"
    at += LENGTH_EXTRA[index]
    if bit < at:
        return "length extra"
    at += symbol.dist_bits
    if bit < at:
        return "distance code"
    return "distance extra"


def cut_inside(symbols, starts, byte, part):
    """First byte at or after byte whose boundary falls in that part of a match."""
    while 8 * byte < symbols[-1].pos:
        index = bisect.bisect_right(starts, 8 * byte) - 1
        if match_part(symbols[index], 8 * byte) == part:
            return byte
        byte += 1
    return None


def split_block(suite, stream, sizes, note, header_new_stream=True):
    """Run stream as a header job and continuation jobs cut inside matches."""
    whole, _ = decode_job(stream, 0, True, True)
    starts = [symbol.pos for symbol in whole.symbols]
    byte, start_bit = 0, 0
    outputs = []
    for index, size in enumerate(sizes):
        part = CUT_PARTS[index % len(CUT_PARTS)]
        end = cut_inside(whole.symbols, starts, byte + size, part)
        if end is None or end - byte > JOB_MAX_BYTES:
            break
        job = suite.add(stream[byte:end], start_bit=start_bit, header=index == 0,
                        new_stream=index == 0 and header_new_stream,
                        note="%s, cut in a match's %s" % (note, part))
        outputs.append(job.output)
        byte, start_bit = job.end_position // 8 + byte, job.end_position % 8
    job = suite.add(stream[byte:byte + JOB_MAX_BYTES], start_bit=start_bit, header=False,
                    note="%s, the rest" % note)
    outputs.append(job.output)
    if b"".join(outputs) != whole.output:
        raise RuntimeError("continuation of %s lost bytes" % note)


def continuation(suite):
    symbols = text_symbols(601, 70000)
    litlen, dist = dynamic_lengths(symbols)
    stream = dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=dist)
    split_block(suite, stream, [5000, 3001, 7000, 2, 1, 4000, 6000, 900], "dynamic block")

    rng = random.Random(602)
    symbols = wide_matches(rng, 400, 1500, 30000)
    stream = fixed_job(symbols, start_bit=5, fill_seed=602)
    whole, _ = decode_job(stream, 5, True, True)
    split_block_at(suite, stream, 5, [1500, 1, 2500, 3], "fixed block", whole)

    data, start_bit = header_only()
    suite.add(data, start_bit=start_bit, header=True,
              note="dynamic header with nothing after it, other tables than the blocks above")


def header_only():
    """A 16-byte job that holds one dynamic header and ends with it.

    HLIT 286 and HDIST 30, nearly all zero, keep the header one word long but
    give the header unit 316 code lengths to read before it writes a table.
    """
    litlen = grouped_lengths([(range(65, 72), 3), ([256], 3)], LITLEN_SYMBOLS)
    dist = grouped_lengths([([0, 1], 1)], DIST_SYMBOLS)

    def write(writer):
        write_dynamic_block(writer, [], True, litlen, dist, LITLEN_SYMBOLS, DIST_SYMBOLS, eob=False)

    header = BitWriter()
    write(header)
    start_bit = -header.count % 8
    data = block_bytes(write, start_bit, fill_seed=603)
    if len(data) != 16:
        raise RuntimeError("header-only job is %d bytes" % len(data))
    return data, start_bit


def split_block_at(suite, stream, first_bit, sizes, note, whole):
    starts = [symbol.pos for symbol in whole.symbols]
    byte, start_bit = 0, first_bit
    outputs = []
    for index, size in enumerate(sizes):
        part = CUT_PARTS[(index + 1) % len(CUT_PARTS)]
        end = cut_inside(whole.symbols, starts, byte + size, part)
        job = suite.add(stream[byte:end], start_bit=start_bit, header=index == 0, new_stream=index == 0,
                        note="%s, cut in a match's %s" % (note, part))
        outputs.append(job.output)
        byte, start_bit = job.end_position // 8 + byte, job.end_position % 8
    job = suite.add(stream[byte:byte + JOB_MAX_BYTES], start_bit=start_bit, header=False,
                    note="%s, the rest" % note)
    outputs.append(job.output)
    if b"".join(outputs) != whole.output:
        raise RuntimeError("continuation of %s lost bytes" % note)


# Design review cases

ALIGNED_LITLEN = [8] * 254 + [9] * 4
ALIGNED_DIST = [1, 1]


def aligned_symbols(seed, count, shift_rate):
    """Literals with 8-bit codes, so a guess off by a few bits stays off."""
    rng = random.Random(seed)
    return [literal(254 + rng.randrange(2)) if rng.random() < shift_rate else literal(rng.randrange(254))
            for _ in range(count)]


def aligned_job(symbols, start_bit, seed):
    return dynamic_job(symbols, start_bit=start_bit, fill_seed=seed,
                       litlen_lengths=ALIGNED_LITLEN, dist_lengths=ALIGNED_DIST)


def every_report(data, start_bit, depths=WINDOW_DEPTHS):
    job = SpeculativeJob(data, start_bit, True, True)
    return job, [job.run(depth, order)[2] for depth in depths for order in (True, False)]


def consecutive_restarts(report, rejoins, false_link):
    records = report.chunks
    for first, second in zip(records, records[1:]):
        if first.how == second.how == "restarted" and second.chunk == first.chunk + 1 \
                and first.rejoins == rejoins \
                and (not false_link or (first.guessed_verdict is not None and first.guessed_verdict.kind == "link")):
            return True
    return False


def short_window_miss(job, report, reason):
    for record in report.chunks:
        verdict = record.verdict
        if verdict is not None and verdict.kind == "miss" and verdict.reason == reason:
            following = job.guessed(record.chunk + 1)
            if len(following.entries) < 128 and not following.own_stop:
                return True
    return False


def late_restart(report, chunks):
    return any(record.how == "restarted" and record.chunk >= chunks - 2 for record in report.chunks)


def search(predicate, build, tries=200, depths=WINDOW_DEPTHS):
    """First job from build(seed), in seed order, whose reports all pass."""
    for seed in range(tries):
        start_bit = seed % 8
        data = build(seed, start_bit)
        job, reports = every_report(data, start_bit, depths)
        if all(predicate(job, report) for report in reports):
            return data, start_bit, seed
    raise RuntimeError("no case found")


def aligned_builder(count, shift_rate):
    return lambda seed, start_bit: aligned_job(aligned_symbols(seed, count, shift_rate), start_bit, seed)


# Four 8-bit length codes among the literals, so a guess that is off by a
# few bits meets a long match now and then while the true path has none.
TRAP_LITLEN = [8] * 251 + [9] + [0] * 4 + [9] + [8] * 4
TRAP_DIST = [4, 4] + [5] * 28


def trap_builder(count):
    def build(seed, start_bit):
        rng = random.Random(seed)
        symbols = [literal(rng.randrange(251)) for _ in range(count)]
        return dynamic_job(symbols, start_bit=start_bit, fill_seed=seed,
                           litlen_lengths=TRAP_LITLEN, dist_lengths=TRAP_DIST)
    return build


def grouped_lengths(groups, size):
    lengths = [0] * size
    for symbols, length in groups:
        for symbol in symbols:
            lengths[symbol] = length
    return lengths


# Every symbol here, extra bits included, fills whole bytes, so a guess that
# starts a few bits off the true path never meets it. Most of the code space
# goes to matches with long distance extras, so a wrong guess makes about 50
# entries a chunk and its window spans the whole chunk even at depth 64.
WIDE_LITERALS = range(97, 104)
WIDE_LITLEN = grouped_lengths([(WIDE_LITERALS, 8), ([256], 8), (range(257, 265), 8), (range(269, 273), 6),
                               (range(273, 277), 5), (range(277, 281), 4), (range(281, 285), 3)],
                              LITLEN_SYMBOLS)
WIDE_DIST = grouped_lengths([([0], 8), ([14, 15], 2), ([16, 17], 9), ([18, 19], 8), ([20, 21], 7),
                             ([22, 23], 6), ([24, 25], 5), ([26, 27], 4), ([28, 29], 3)], DIST_SYMBOLS)


def wide_builder(count):
    def build(seed, start_bit):
        rng = random.Random(seed)
        symbols = [literal(rng.choice(WIDE_LITERALS)) for _ in range(4)]

        # Two long copies first, so distances 129 to 256 always have history.
        symbols += [match(rng.randint(131, 257), 1) for _ in range(2)]

        # Lengths 11 to 18 have no code here.
        for _ in range(count):
            length = rng.randint(3, 10) if rng.random() < 0.5 else rng.randint(19, 34)
            symbols.append(match(length, rng.randint(129, 256)))
        return dynamic_job(symbols, start_bit=start_bit, fill_seed=seed,
                           litlen_lengths=WIDE_LITLEN, dist_lengths=WIDE_DIST)
    return build


def distance_crossing(report):
    """(record, symbol) of a miss at a match whose distance part crosses the next chunk's end."""
    for record, following in zip(report.chunks, report.chunks[1:]):
        verdict = record.verdict
        if verdict is None or verdict.kind != "miss" or verdict.reason != "chunk end":
            continue
        symbol = verdict.symbol
        part = match_part(symbol, CHUNK_BITS * (record.chunk + 2))
        if part in ("distance code", "distance extra") and following.how == "restarted" \
                and following.start == symbol.pos:
            return record, symbol
    return None


def crossing_note(data, start_bit):
    """Where the crossing match sits, which must be the same at every depth and rule order."""
    _, reports = every_report(data, start_bit)
    places = set()
    for report in reports:
        record, symbol = distance_crossing(report)
        chunk_end = CHUNK_BITS * (record.chunk + 2)
        places.add((record.chunk + 1, chunk_end, symbol.pos, symbol.next, match_part(symbol, chunk_end)))
    if len(places) != 1:
        raise RuntimeError("crossing match moves with the depth: %s" % sorted(places))
    chunk, chunk_end, start, end, part = places.pop()
    return ("R2-2: match at bits %d to %d, its %s across chunk %d's end at %d, restarts chunk %d at %d"
            % (start, end, part, chunk, chunk_end, chunk, start))


def early_end_of_block(tries=400):
    """A block whose end-of-block opens a chunk that was guessed wrong."""
    for seed in range(tries):
        start_bit = seed % 8
        symbols = aligned_symbols(seed, 1400, 0.01)
        whole, _ = decode_job(aligned_job(symbols, start_bit, seed), start_bit, True, True)
        chunk = 2 + seed % 7
        cut = next(index for index, symbol in enumerate(whole.symbols) if symbol.pos > CHUNK_BITS * chunk)
        if whole.symbols[cut].pos > CHUNK_BITS * chunk + 24:
            continue
        data = aligned_job(symbols[:cut], start_bit, seed)
        _, reports = every_report(data, start_bit)
        if all(report.end == "overrun eob" for report in reports):
            return data, start_bit, chunk
    raise RuntimeError("no case found")


def entry_links(job, report):
    """(lane, window entry) of every link in a report."""
    links = []
    for record in report.chunks:
        verdict = record.verdict
        if verdict is not None and verdict.kind == "link":
            entries = job.guessed(record.chunk + 1).entries
            links.append(((record.chunk + 1) % LANES, entries.index(verdict.at)))
    return links


# A guess here drifts back onto the true path after tens of symbols, so links
# land all over the window. We want one lane-2 link at this entry at every
# depth, and on every lane a link that only a window deeper than 64 can make.
SPREAD_ENTRY = 52


def window_spread(tries=400):
    build = aligned_builder(3000, 0.07)
    for seed in range(tries):
        start_bit = seed % 8
        data = build(seed, start_bit)
        job = SpeculativeJob(data, start_bit, True, True)
        links = entry_links(job, job.run(128, finish=False)[2])
        deepest = [max([index for lane, index in links if lane == want] or [0]) for want in range(LANES)]
        if (2, SPREAD_ENTRY) not in links or min(deepest) < 64:
            continue
        job, reports = every_report(data, start_bit)
        if all((2, SPREAD_ENTRY) in entry_links(job, report) for report in reports):
            return data, start_bit, [index for _, index in links]
    raise RuntimeError("no case found")


# The lane is signed off through lane 0, so one job links there at an entry that
# only a window deeper than 98 holds: a wrong token pointer or slot in a deep entry
# then commits the wrong tokens. Needed at depth 128, the depth of the RTL.
DEEP_LANE = 0
DEEP_ENTRY = 98


def deep_link(tries=400):
    build = aligned_builder(1200, 0.07)
    for seed in range(tries):
        start_bit = seed % 8
        data = build(seed, start_bit)
        job = SpeculativeJob(data, start_bit, True, True)
        if (DEEP_LANE, DEEP_ENTRY) not in entry_links(job, job.run(128, finish=False)[2]):
            continue
        job, reports = every_report(data, start_bit, depths=[128])
        if all((DEEP_LANE, DEEP_ENTRY) in entry_links(job, report) for report in reports):
            return data, start_bit
    raise RuntimeError("no case found")


# Chunk 6's overrun on lane 2 reaches chunk 7 just as lane 3 starts it, so its
# queries queue up while the first ones, already sent, wait past the last entry of
# the new window until it holds entry 0, where they link. The model has
# no cycle timing, so this seed of job 18's builder was picked by running the RTL
# (at depth 128 the window holds 1 entry at the link); the model checks the link.
QUEUED_SEED = 51
QUEUED_LINK = (3, 0)


def queued_link():
    start_bit = QUEUED_SEED % 8
    data = aligned_builder(1200, 0.07)(QUEUED_SEED, start_bit)
    job, reports = every_report(data, start_bit, depths=[128])
    if not all(QUEUED_LINK in entry_links(job, report) for report in reports):
        raise RuntimeError("no link at lane %d entry %d" % QUEUED_LINK)
    return data, start_bit


# Every distance code here takes one byte with its extra bits. Chunk HOLE_CHUNK
# starts at a match's distance byte, so its guess runs a byte out of step with the
# true path until a distance of 9 to 12, whose byte reads as a literal, puts it on
# the true path at its last entry, HOLE_ENTRY, which ends at the chunk's end. A
# window without that entry misses there and restarts the chunk at its end.
BYTE_DIST = grouped_lengths([([14, 15], 2), ([12, 13], 3), ([10, 11], 4), ([8, 9], 5), ([6, 7], 6),
                             ([4, 5], 7), ([0, 1, 2, 3], 8)], DIST_SYMBOLS)
HOLE_CHUNK = 2
HOLE_ENTRY = 64


def verdict_without(run, entries, depth, cross_first, lost):
    """overrun_verdict with window entry lost taken out of the match but not out of the count."""
    window = entries[:depth]
    slots = set(window[:lost] + window[lost + 1:])
    last = window[-1] if window else -1
    for symbol in run.overrun:
        crossing = crosses_next_end(symbol, run.chunk)
        if crossing and cross_first:
            return "miss"
        if symbol.kind == EOB or (symbol.kind == ERROR and not crossing):
            return "end"
        if symbol.pos in slots:
            return "link"
        if crossing or symbol.pos > last:
            return "miss"
    return "end"


def hole_link(seed):
    header = BitWriter()
    write_dynamic_block(header, [], True, WIDE_LITLEN, BYTE_DIST, eob=False)
    start_bit = -header.count % 8
    rng = random.Random(seed)

    def far():
        return match(rng.randint(3, 10), rng.randint(129, 256))

    symbols = [literal(rng.choice(WIDE_LITERALS)) for _ in range(4)]
    symbols += [match(rng.randint(131, 257), 1) for _ in range(2)]

    # Bytes up to the match that crosses into the chunk
    cross_byte = CHUNK_BITS * HOLE_CHUNK // 8 - 1
    position = (start_bit + header.count) // 8 + len(symbols) + 2
    while position < cross_byte:
        if cross_byte - position >= 2 and rng.random() < 0.8:
            symbols.append(far())
            position += 2
        else:
            symbols.append(literal(rng.choice(WIDE_LITERALS)))
            position += 1

    # The chunk: the guess stays a byte off until the literal-shaped distance byte
    symbols += [far() for _ in range(HOLE_ENTRY - 1)]
    symbols.append(match(rng.randint(3, 10), rng.randint(9, 12)))
    symbols.append(literal(rng.choice(WIDE_LITERALS)))
    symbols += [far() for _ in range(120)]
    data = dynamic_job(symbols, start_bit=start_bit, fill_seed=seed, litlen_lengths=WIDE_LITLEN,
                       dist_lengths=BYTE_DIST)
    return data, start_bit


def lost_entry_restart(tries=50):
    """A link at entry HOLE_ENTRY that a window without that entry turns into a miss."""
    for seed in range(tries):
        data, start_bit = hole_link(seed)
        job = SpeculativeJob(data, start_bit, True, True)
        counts = set()
        for order in (True, False):
            report = job.run(max(WINDOW_DEPTHS), order, finish=False)[2]
            counts.add(report.restarts)
            record = next((record for record in report.chunks if record.chunk == HOLE_CHUNK - 1), None)
            verdict = record.verdict if record is not None else None
            entries = job.guessed(HOLE_CHUNK).entries
            if verdict is None or verdict.kind != "link" or entries.index(verdict.at) != HOLE_ENTRY:
                break
            run = job.run_pass(record.chunk, record.start)
            if verdict_without(run, entries, max(WINDOW_DEPTHS), order, HOLE_ENTRY) != "miss":
                break
        else:
            if len(counts) == 1:
                return data, start_bit, counts.pop()
    raise RuntimeError("no case found")


# Every symbol here, extra bits included, is a multiple of 3 bits long, so a decode
# stays on the residue of its start modulo 3. The true path runs on the residue of
# bit 2048 and the guess of chunk 1 on that of bit 1024, so the two never meet, and
# most of the code space goes to 21-bit matches, which keeps the guess's window under
# 64 entries. The 12-bit end-of-block is rare in a guess.
TRIPLE_LITERALS = (list(range(97, 104)), list(range(104, 111)), list(range(111, 118)))
TRIPLE_LITLEN = grouped_lengths([([277, 278, 279], 2), ([257], 3), (TRIPLE_LITERALS[0], 6),
                                 (TRIPLE_LITERALS[1], 9), (TRIPLE_LITERALS[2] + [256], 12)],
                                LITLEN_SYMBOLS)
TRIPLE_DIST = grouped_lengths([([28, 29], 2), ([26, 27], 3), ([24, 25], 4), ([22, 23], 5), ([20, 21], 6),
                               ([18, 19], 7), ([16, 17], 8), ([14, 15], 9), ([12, 13], 10), ([10, 11], 11),
                               ([8, 9], 12), ([6, 7], 13), ([4, 5], 14), ([0, 1, 2, 3], 15)], DIST_SYMBOLS)


def triple_job(seed, count=200):
    """Matches and literals under the triple code, at the start bit that puts the true path on bit 2048."""
    header = BitWriter()
    write_dynamic_block(header, [], True, TRIPLE_LITLEN, TRIPLE_DIST, eob=False)
    start_bit = next(bit for bit in range(8) if (bit + header.count) % 3 == 2 * CHUNK_BITS % 3)
    rng = random.Random(seed)
    symbols = [literal(rng.choice(TRIPLE_LITERALS[0])) for _ in range(8)]
    produced = 8
    for _ in range(count):
        if rng.random() < 0.8:
            length = 3 if rng.random() < 0.15 else rng.randint(67, 114)
            symbols.append(match(length, rng.randint(1, min(produced, 32768))))
            produced += length
        else:
            symbols.append(literal(rng.choice(TRIPLE_LITERALS[0] + TRIPLE_LITERALS[1])))
            produced += 1
    data = dynamic_job(symbols, start_bit=start_bit, fill_seed=seed, litlen_lengths=TRIPLE_LITLEN,
                       dist_lengths=TRIPLE_DIST)
    return data, start_bit


def end_restart(report):
    """A miss at a symbol that starts exactly on the next chunk's end, which restarts that chunk there."""
    for record, following in zip(report.chunks, report.chunks[1:]):
        verdict = record.verdict
        if verdict is not None and verdict.kind == "miss" and verdict.reason == "chunk end" \
                and verdict.symbol.pos == CHUNK_BITS * (record.chunk + 2) \
                and following.how == "restarted" and following.start == verdict.symbol.pos:
            return True
    return False


def restart_at_chunk_end(tries=300):
    for seed in range(tries):
        data, start_bit = triple_job(seed)
        _, reports = every_report(data, start_bit)
        if all(end_restart(report) for report in reports):
            return data, start_bit
    raise RuntimeError("no case found")


def design_review(suite):
    data, start_bit, chunk = early_end_of_block()
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="DR-2: end-of-block in the first symbols of chunk %d, guessed wrong" % chunk)

    data, start_bit, _ = search(lambda job, report: short_window_miss(job, report, "past window"),
                                trap_builder(1300), depths=[128])
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="DR-3: miss past a window of fewer than 128 entries")
    data, start_bit, _ = search(lambda job, report: short_window_miss(job, report, "chunk end"),
                                trap_builder(1300), depths=[128])
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="DR-3: missing overrun reaches the next chunk's end")

    data, start_bit, _ = search(lambda job, report: consecutive_restarts(report, True, False),
                                aligned_builder(1400, 0.01))
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="DR-4: two wrong guesses in a row, the first rejoins the true path")
    data, start_bit, _ = search(lambda job, report: consecutive_restarts(report, False, True),
                                aligned_builder(1400, 0.01))
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="DR-4: two wrong guesses in a row, the first never rejoins and links falsely")

    suite.add(dynamic_job([], litlen_lengths=[0] * 256 + [1], dist_lengths=[0], hdist=1),
              header=True, new_stream=True, note="DR-5: end-of-block as the only code")
    symbols = random_literals(random.Random(701), 500)
    litlen, _ = dynamic_lengths(symbols)
    suite.add(dynamic_job(symbols, litlen_lengths=litlen, dist_lengths=[0], hdist=1), header=True,
              new_stream=True, note="DR-5: literals only, HDIST 1 with length 0")

    suite.add(fixed_job([]), header=True, new_stream=True, note="DR-6: empty fixed block")
    rng = random.Random(702)
    for size in range(1, 8):
        suite.add(fixed_job(symbols_of_size(rng, 8 * size + size)), header=True, new_stream=True,
                  note="DR-6: %d output bytes" % (9 * size))

    data, start_bit, _ = search(lambda job, report: late_restart(report, (len(job.source.data) + 127) // 128),
                                aligned_builder(1100, 0.01))
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="DR-7: short job with a restart in its last two chunks")
    suite.add(fixed_job(symbols_of_size(rng, 200)), header=True, new_stream=True,
              note="DR-7: fixed-code job straight after")

    data, start_bit, _ = search(lambda job, report: distance_crossing(report) is not None, wide_builder(160))
    suite.add(data, start_bit=start_bit, header=True, new_stream=True, note=crossing_note(data, start_bit))

    data, start_bit, links = window_spread()
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="links at window entries up to %d, lane 2 at entry %d" % (max(links), SPREAD_ENTRY))

    data, start_bit = restart_at_chunk_end()
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="chunk 0's overrun crosses chunk 1's end at a symbol start, so chunk 1 restarts at its end")

    data, start_bit = deep_link()
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="lane %d links at window entry %d at depth 128" % (DEEP_LANE, DEEP_ENTRY))

    data, start_bit = queued_link()
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="chunk 6's overrun waits for lane %d's new window and links at its entry %d" % QUEUED_LINK)

    data, start_bit, restarts = lost_entry_restart()
    suite.add(data, start_bit=start_bit, header=True, new_stream=True, restarts=restarts,
              note="chunk %d's overrun links at window entry %d, the last, and restarts nothing"
              % (HOLE_CHUNK - 1, HOLE_ENTRY))


# Peak power

def peak_symbols(seed, groups):
    """Text bytes sent as literals, so codes vary in length and guesses resync."""
    rng = random.Random(seed)
    text = english_like(seed, 240 * groups + 400)
    symbols = [literal(byte) for byte in text[:200]]
    produced = at = 200
    for _ in range(groups):
        symbols.append(match(258, rng.randint(8, min(produced, 32768))))
        produced += 258
        count = rng.randint(170, 230)
        symbols += [literal(byte) for byte in text[at:at + count]]
        at += count
        produced += count
    return symbols


def peak(suite):
    for seed in (901, 902):
        low, high = 10, 400
        while low < high:
            middle = (low + high + 1) // 2
            if len(dynamic_job(peak_symbols(seed, middle))) <= JOB_MAX_BYTES:
                low = middle
            else:
                high = middle - 1
        suite.add(dynamic_job(peak_symbols(seed, low)), header=True, new_stream=seed == 901,
                  note="literal runs and 258-byte copies, %d groups" % low)


# Leftover words

def leftover(suite):
    rng = random.Random(801)
    symbols = text_symbols(802, 90, level=6)
    block = fixed_job(symbols)
    if len(block) > 100:
        raise RuntimeError("leftover block is %d bytes" % len(block))
    suite.add(block + bytes(rng.randrange(256) for _ in range(JOB_MAX_BYTES - len(block))),
              header=True, new_stream=True, note="fixed block in the first 100 bytes of 16 KiB")
    suite.add(fixed_job(symbols_of_size(rng, 50)), header=True, note="next job")
    suite.add(stored_block(b"x" * 40) + bytes(JOB_MAX_BYTES - 45), header=True, new_stream=True,
              note="16 KiB job with a stored block")
    suite.add(fixed_job(symbols_of_size(rng, 50)), header=True, new_stream=True, note="next job")


# Dropped tokens

TOKEN_SLOTS = 256

# With a 1-bit length code and a 1-bit distance code, zero bytes decode as one
# 2-bit match after another, each in a token of its own.
FLOOD_LITLEN = grouped_lengths([([257], 1), ([97, 256], 2)], LITLEN_SYMBOLS)
FLOOD_LITLEN_258 = grouped_lengths([([258], 1), ([97, 256], 2)], LITLEN_SYMBOLS)

# A lane with no room left holds its decode once 8 tokens wait in its queue,
# which is 36 window entries at most. Every guess of the job after needs more.
STALL_ENTRIES = 48


def token_count(symbols):
    """Tokens a lane packs for symbols of its own chunk."""
    tokens = literals = 0
    for symbol in symbols:
        if symbol.kind == LITERAL:
            literals += 1
            if literals == 4:
                tokens += 1
                literals = 0
        else:
            tokens += 1 + (literals == 3)
            literals = 0
    return tokens + (literals > 0)


def flooding_job(suite, litlen, dist, ending, note, size=768):
    """A job that ends in chunk 0 once the guesses on lanes 1 to 3 have filled their token buffers.

    Chunk 0 takes 2-bit matches and then groups of two literals and a match,
    which keep lane 0 busy longer than the guesses take to fill up while
    it writes fewer tokens than they do.
    """
    writer = BitWriter()
    write_dynamic_block(writer, [literal(97)], True, litlen, dist, eob=False)
    copy = match(LENGTH_BASE[litlen.index(1) - 257], 1)
    room = CHUNK_BITS - 24 - writer.count
    copies = room // 5
    groups = (room - 2 * copies) // 6
    body = [literal(97)] + [copy] * copies + [literal(97), literal(97), copy] * groups
    writer = BitWriter()
    write_dynamic_block(writer, body + ending, True, litlen, dist, eob=False)

    # Lane 0 takes 4 cycles a match and 8 a group, a guess about 4 a token
    if writer.count > CHUNK_BITS or 4 * copies + 8 * groups < 5 * TOKEN_SLOTS:
        raise RuntimeError("%s: %d copies and %d groups, ending at bit %d" % (note, copies, groups, writer.count))
    data = writer.getvalue()
    data += bytes(size - len(data))

    speculative = SpeculativeJob(data, 0, True, True, suite.state)
    job = suite.add(data, header=True, new_stream=True, note=note)
    if job.output != expand_symbols(body):
        raise RuntimeError("%s does not end at its last symbol" % note)
    for chunk in range(1, LANES):
        tokens = token_count(speculative.guessed(chunk).own)
        if tokens < TOKEN_SLOTS + 16:
            raise RuntimeError("%s: chunk %d guess makes %d tokens" % (note, chunk, tokens))
    return job


def guess_entries(job, report):
    """Window entries that each of chunks 1 to 3 fills before the overrun into it decides."""
    needs = []
    for record in report.chunks:
        verdict = record.verdict
        if verdict is None or not 1 <= record.chunk + 1 < LANES:
            continue
        entries = job.guessed(record.chunk + 1).entries
        if verdict.kind == "link":
            needs.append(entries.index(verdict.at) + 1)
        elif verdict.kind == "miss":
            needs.append(min(len(entries), report.depth))
    return needs


def deep_guesses(data, start_bit, header, state):
    job = SpeculativeJob(data, start_bit, header, False, state)
    for depth in WINDOW_DEPTHS:
        for order in (True, False):
            needs = guess_entries(job, job.run(depth, order, finish=False)[2])
            if len(needs) < LANES - 1 or min(needs) < STALL_ENTRIES:
                return False
    return True


def after_flood(suite, data, start_bit, header, note):
    if not deep_guesses(data, start_bit, header, suite.state):
        raise RuntimeError("%s: a guess on lanes 1 to 3 decides within %d entries" % (note, STALL_ENTRIES))
    return suite.add(data, start_bit=start_bit, header=header, note=note)


def late_links(state, tries=400):
    """A literal block whose overruns link into chunks 1 to 3 late in their windows, or miss."""
    for seed in range(tries):
        start_bit = seed % 8
        data = aligned_job(aligned_symbols(1000 + seed, 700, 0.07), start_bit, seed)
        report = SpeculativeJob(data, start_bit, True, False, state).run(max(WINDOW_DEPTHS), finish=False)[2]
        if any(record.how == "linked" for record in report.chunks[1:LANES]) \
                and deep_guesses(data, start_bit, True, state):
            return data, start_bit
    raise RuntimeError("no case found")


def parity_symbols(rng, count, length):
    """Matches at distance 1 and literal 'a', written 00 and 10 under the flood codes.

    Every symbol takes two bits and ends in a zero, so a guess on the other
    parity from the true path reads nothing but matches, never an end-of-block.
    """
    return [literal(97)] + [literal(97) if rng.random() < 0.9 else match(length, 1) for _ in range(count)]


# A chunk of 2-bit matches holds up to 512 tokens, twice a lane's buffer, so
# the resolver has to move its commit limit on well past the first 320.
LONG_CHUNK_TOKENS = 320

# The 3-bit code of 'b' ends in the 2-bit code of 'a'. A guess one bit off the
# true path takes the bit before 'b' as a distance code, reads the rest of 'b'
# as 'a', and is back on the true path from there.
LINK_LITLEN = grouped_lengths([([257], 1), ([97], 2), ([98, 256], 3)], LITLEN_SYMBOLS)


def long_chunk(suite, data, start_bit, header, new_stream, chunk, how, note):
    """Add a job whose chunk commits more than LONG_CHUNK_TOKENS tokens at every depth and rule order."""
    job = SpeculativeJob(data, start_bit, header, new_stream, suite.state)
    for depth in WINDOW_DEPTHS:
        for order in (True, False):
            report = job.run(depth, order, finish=False)[2]
            record = next((record for record in report.chunks if record.chunk == chunk), None)
            if record is None or record.how != how \
                    or token_count(job.run_pass(chunk, record.start).own) <= LONG_CHUNK_TOKENS:
                raise RuntimeError("%s: chunk %d is not %s with over %d tokens at depth %d"
                                   % (note, chunk, how, LONG_CHUNK_TOKENS, depth))
    return suite.add(data, start_bit=start_bit, header=header, new_stream=new_stream, note=note)


def linked_long_chunk(lead=20):
    """Literals in chunk 0, then a chunk 1 of matches whose guess starts one bit off the true path.

    The last literal of chunk 0 runs over into chunk 1. The guess reads the
    lead matches a bit late, links after the 'b' that follows them and then
    follows the true path to the end-of-block just before chunk 1 ends.
    """
    header = BitWriter()
    write_dynamic_block(header, [], True, LINK_LITLEN, [1, 1], eob=False)
    start_bit = 1 - header.count % 2
    literals = (CHUNK_BITS - header.count - start_bit) // 2 + 1
    into_chunk = header.count + start_bit + 2 * literals - CHUNK_BITS

    # 'b' and the end-of-block take 3 bits each
    copies = (CHUNK_BITS - into_chunk - 2 * lead - 6) // 2
    symbols = [literal(97)] * literals + [match(3, 1)] * lead + [literal(98)] + [match(3, 1)] * copies
    data = dynamic_job(symbols, start_bit=start_bit, fill_seed=1004, litlen_lengths=LINK_LITLEN,
                       dist_lengths=[1, 1])

    job = SpeculativeJob(data, start_bit, True, True)
    link = job.run(max(WINDOW_DEPTHS), finish=False)[2].chunks[1].start
    committed = token_count(job.run_pass(1, link).own)
    return data, start_bit, job.guessed(1).entries.index(link), committed


def stall(suite):
    rng = random.Random(1001)

    # Invalid code, then a new header
    flooding_job(suite, FLOOD_LITLEN, [1], [code(257), raw_bits(1, 1)],
                 "R3-1: invalid distance code at the end of chunk 0, matches in chunks 1 to 3")
    header = BitWriter()
    write_dynamic_block(header, [], True, FLOOD_LITLEN, [1, 1], eob=False)
    start_bit = 1 - header.count % 2
    data = dynamic_job(parity_symbols(rng, 2400, 3), start_bit=start_bit, fill_seed=1002,
                       litlen_lengths=FLOOD_LITLEN, dist_lengths=[1, 1])
    after_flood(suite, data, start_bit, True, "R3-1: literals and matches, every guess on the wrong parity")

    # End-of-block, then the same tables
    flooding_job(suite, FLOOD_LITLEN_258, [1, 1], [code(256)],
                 "R3-1: end-of-block at the end of chunk 0, matches in chunks 1 to 3")
    writer = BitWriter()
    writer.write(rng.getrandbits(3), 3)
    write_symbols(writer, parity_symbols(rng, 2400, 4), FLOOD_LITLEN_258, [1, 1])
    after_flood(suite, writer.getvalue(), 3, False, "R3-1: no header, every guess on the wrong parity")

    # Distance too far, then late links
    flooding_job(suite, FLOOD_LITLEN, [1] + [0] * 26 + [1], [match(3, 12289)],
                 "R3-1: distance too far at the end of chunk 0, matches in chunks 1 to 3")
    data, start_bit = late_links(suite.state)
    after_flood(suite, data, start_bit, True, "R3-1: literals, overruns link late or miss")

    # Chunks of more than 320 tokens
    data = dynamic_job([literal(97)] + [match(3, 1)] * 330, litlen_lengths=FLOOD_LITLEN, dist_lengths=[1])
    long_chunk(suite, data, 0, True, True, 0, "exact", "R3-11: chunk 0 of 330 matches")
    writer = BitWriter()
    writer.write(rng.getrandbits(5), 5)
    write_symbols(writer, [match(3, 1)] * 500, FLOOD_LITLEN, [1])
    long_chunk(suite, writer.getvalue(), 5, False, False, 0, "exact",
               "R3-11: no header, chunk 0 of 500 matches")
    data, start_bit, entry, committed = linked_long_chunk()
    long_chunk(suite, data, start_bit, True, True, 1, "linked",
               "R3-11: chunk 1 of matches links at window entry %d and commits %d tokens" % (entry, committed))


# Overrun tokens

# 'a' has a 2-bit code and every other symbol an even length with its extra bits,
# so a guess on the other parity from the true path stays there. It reads the code
# of 'a' one bit late as length 277, its four extra bits and a 1-bit distance code
# with 13 extra bits, so its 22-bit matches fill 47 window entries and reach the
# chunk's last 11 bits. Each overrun then takes the next chunk's literals one token
# at a time until it passes that last entry.
PAIR_LITLEN = grouped_lengths([([96, 97], 2), ([256, 257, 277, 278, 279, 280, 285], 4),
                               (range(98, 102), 6)], LITLEN_SYMBOLS)
PAIR_DIST = grouped_lengths([([28, 29], 1)], DIST_SYMBOLS)
PASS_TOKENS = 500


def pass_tokens(job, depth, order):
    """Tokens of each chunk's committed pass: packed own symbols, then one for each overrun symbol."""
    counts = {}
    for record in job.run(depth, order, finish=False)[2].chunks:
        run = job.run_pass(record.chunk, record.start)
        used = record.verdict.overrun_used if record.verdict is not None else 0
        counts[record.chunk] = token_count(run.own) + used
    return counts


def overrun(suite):
    header = BitWriter()
    write_dynamic_block(header, [], True, PAIR_LITLEN, PAIR_DIST, eob=False)
    start_bit = 1 - header.count % 2
    count = (8 * 2048 - header.count - start_bit - 4) // 2
    data = dynamic_job([literal(97)] * count, start_bit=start_bit, fill_seed=1201, litlen_lengths=PAIR_LITLEN,
                       dist_lengths=PAIR_DIST)

    job = SpeculativeJob(data, start_bit, True, True)
    largest = set()
    for depth in WINDOW_DEPTHS:
        for order in (True, False):
            counts = pass_tokens(job, depth, order)
            largest.add(max(counts[chunk] for chunk in counts if chunk > 0))
    if len(largest) != 1 or min(largest) < PASS_TOKENS:
        raise RuntimeError("restarted passes hold %s tokens" % sorted(largest))
    suite.add(data, start_bit=start_bit, header=True, new_stream=True,
              note="%d literals, every restarted pass holds up to %d tokens" % (count, largest.pop()))

    crossing_literal(suite)
    crossing_distance(suite)


# Past the next chunk's end an overrun reads that chunk's last word again, so a
# code that crosses the end is finished by the 128 bits before it. In these jobs
# those bits turn the crossing code into an invalid one, which must still count
# as a symbol that crosses the end and not as an error.
CROSSING_BYTES = 320


def repeated_word_reads_invalid(data, pos, chunk_end):
    """True when the symbol at pos is an invalid code once the word after chunk_end repeats the one before."""
    byte = chunk_end // 8
    seen = bytearray(data)
    seen[byte:byte + 16] = data[byte - 16:byte]
    job = start_job(bytes(seen), 0, True, True, None)
    symbol = decode_symbol(job.source, pos, job.source.end, job.state.codes)
    return symbol is not None and symbol.kind == ERROR


def crossing_job(suite, symbols, at, note):
    """A fixed block, not final, in which chunk 0's overrun stops at the symbol at bit at, across chunk 1's end.

    Literals 255 of nine ones fill chunk 1, so its guess stays out of step with
    the true path. The data is filled to CROSSING_BYTES with ones.
    """
    writer = BitWriter()
    write_fixed_block(writer, symbols, False, eob=False)
    writer.write(-1, 8 * CROSSING_BYTES - writer.count)
    data = writer.getvalue()

    job = SpeculativeJob(data, 0, True, True)
    counts = set()
    for order in (True, False):
        report = job.run(max(WINDOW_DEPTHS), order, finish=False)[2]
        verdict = report.chunks[0].verdict
        counts.add(report.restarts)
        if verdict is None or verdict.kind != "miss" or verdict.reason != "chunk end" or verdict.at != at \
                or not repeated_word_reads_invalid(data, at, 2 * CHUNK_BITS):
            raise RuntimeError("%s: chunk 0's overrun does not stop at bit %d" % (note, at))
    if len(counts) != 1:
        raise RuntimeError("%s: restarts %s" % (note, sorted(counts)))

    added = suite.add(data, header=True, new_stream=True, note=note, restarts=counts.pop())
    if added.error or added.output != zlib.decompressobj(-15).decompress(data):
        raise RuntimeError("%s: the model and zlib disagree" % note)
    return added


def crossing_literal(suite):
    """Literal 255 from bit 2046 reads as 286 with the repeated word's bits 000110 from bit 1920."""
    symbols = [literal(255)] * 213 + [match(17, 1)] + [literal(0x41)] * 4 + [literal(255)] * 9
    job = crossing_job(suite, symbols, 2046, "literal 255 from bit 2046 crosses chunk 1's end")
    if job.data[:246] != bytes([0xFA]) + b"\xff" * 239 + bytes.fromhex("18c0d1d1d1f1") or len(job.output) != 300:
        raise RuntimeError("the crossing literal has moved")


def crossing_distance(suite):
    """Length 3 from bit 2040 and distance code 16 from bit 2047, which reads with the repeated ones as 31."""
    symbols = [literal(0x41), match(258, 1)] + [literal(255)] * 224 + [match(3, 300)]
    crossing_job(suite, symbols, 2040, "match from bit 2040 whose distance code crosses chunk 1's end")


SUITES = {
    "sustained": sustained,
    "fixed": fixed,
    "dynamic": dynamic,
    "copies": copies,
    "errors": errors,
    "continuation": continuation,
    "dr": design_review,
    "peak": peak,
    "leftover": leftover,
    "stall": stall,
    "overrun": overrun,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench's job suites.")
    parser.add_argument("suites", nargs="*", default=list(SUITES), help="suites to write (default all)")
    parser.add_argument("--out", default=str(HERE), help="output directory")
    parser.add_argument("--list", action="store_true", help="print each job's expected results")
    options = parser.parse_args()
    for name in options.suites:
        suite = CaseSuite(name, restart_check=restarts_for_every_depth)
        SUITES[name](suite)
        suite.write(options.out)
        total = sum(len(job.data) for job in suite.jobs)
        print("%-12s %3d jobs, %6d input bytes, %7d output bytes, %d jobs sure to restart"
              % (name, len(suite.jobs), total, sum(len(job.output) for job in suite.jobs),
                 sum(job.restart for job in suite.jobs)))
        if options.list:
            for index, job in enumerate(suite.jobs):
                print("  %3d len %5d bit %d %s%s -> out %6d err %d end %6d final %d tv %d restart %d  %s"
                      % (index, len(job.data), job.start_bit, "H" if job.header else "-",
                         "N" if job.new_stream else "-", len(job.output), job.error, job.end_position,
                         job.final_block, job.tables_valid, job.restart, job.note))


if __name__ == "__main__":
    main()
