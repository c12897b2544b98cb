import random
import sys
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import inflate  # noqa: E402
from model.encoder import (BitWriter, code, code_length_code, dist_code, dynamic_block,  # noqa: E402
                           fixed_block, limited_lengths, literal, match, raw_bits, run_length_code,
                           write_dynamic_block, write_fixed_block, write_header_fields, write_symbols)
from model.inflate import BitSource, DeviceState, decode_job, inflate_stream, read_header  # noqa: E402
from model.tables import Tables, decode_symbol_tables  # noqa: E402
from model.textgen import english_like  # noqa: E402


def deflate(data, level, strategy=zlib.Z_DEFAULT_STRATEGY, memory_level=8):
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15, memory_level, strategy)
    return compressor.compress(data) + compressor.flush()


def sample(rng, size):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.randbytes(size)
    if kind == 1:
        return bytes(rng.choice(b"ab") for _ in range(size))
    if kind == 2:
        return english_like(rng.randrange(1000), size, vocabulary=500)
    return bytes(rng.randrange(8) * 30 for _ in range(size))


class AgainstZlib(unittest.TestCase):
    def test_streams_at_every_level(self):
        rng = random.Random(1)
        for level in range(10):
            for size in (0, 1, 7, 300, 5000, 40000):
                data = sample(rng, size)
                for strategy in (zlib.Z_DEFAULT_STRATEGY, zlib.Z_FIXED, zlib.Z_HUFFMAN_ONLY, zlib.Z_RLE):
                    stream = deflate(data, level, strategy, rng.choice([1, 8, 9]))
                    self.assertEqual(inflate_stream(stream)[0], data, (level, size, strategy))

    def test_table_decoder(self):
        rng = random.Random(2)
        for trial in range(12):
            data = sample(rng, rng.randrange(100, 30000))
            stream = deflate(data, rng.randrange(1, 10), memory_level=rng.choice([2, 8]))
            output, blocks = inflate_stream(stream)
            source = BitSource(stream)
            for block in blocks:
                if block["type"] == 0:
                    continue
                tables = Tables.from_codes(block["header"].codes)
                pos = block["first"]
                for expected in block["symbols"]:
                    symbol, _ = decode_symbol_tables(source, pos, source.end, tables)
                    self.assertEqual((symbol.kind, symbol.pos, symbol.next, symbol.value, symbol.distance),
                                     (expected.kind, expected.pos, expected.next, expected.value,
                                      expected.distance))
                    pos = symbol.next
            self.assertEqual(output, data)

    def test_one_job_block(self):
        rng = random.Random(3)
        for level in (1, 6, 9):
            data = sample(rng, 20000)
            stream = deflate(data, level, memory_level=9)
            blocks = inflate_stream(stream)[1]
            if len(blocks) != 1 or len(stream) > 16384:
                continue
            result, state = decode_job(stream, 0, True, True)
            self.assertEqual(result.output, data)
            self.assertEqual(result.error, 0)
            self.assertEqual(result.end_position, blocks[0]["end"])
            self.assertTrue(result.final_block and result.tables_valid)

    def test_own_encoder(self):
        rng = random.Random(4)
        symbols = [literal(rng.randrange(256)) for _ in range(50)]
        symbols += [match(rng.randint(3, 258), rng.randint(1, 50)) for _ in range(100)]
        expected = zlib.decompress(fixed_block(symbols), -15)
        self.assertEqual(zlib.decompress(dynamic_block(symbols), -15), expected)
        self.assertEqual(decode_job(dynamic_block(symbols), 0, True, True)[0].output, expected)


def header_job(final, hlit, hdist, cl_lengths, cl_symbols, tail=bytes(64)):
    writer = BitWriter()
    write_header_fields(writer, final, hlit, hdist, cl_lengths, cl_symbols)
    return writer.getvalue() + tail


def fixed(symbols):
    writer = BitWriter()
    write_fixed_block(writer, symbols, True)
    return writer.getvalue()


class ErrorCodes(unittest.TestCase):
    def error_of(self, data, start_bit=0, header=True, new_stream=True, state=None):
        result, _ = decode_job(data, start_bit, header, new_stream, state)
        if result.error:
            self.assertEqual(result.end_position, start_bit)
        return result.error, result

    def test_no_tables(self):
        error, result = self.error_of(fixed([literal(65)]), 5, header=False)
        self.assertEqual(error, inflate.NO_TABLES)
        self.assertEqual(result.output, b"")

    def test_block_types(self):
        self.assertEqual(self.error_of(bytes([0b001, 0, 0, 0xFF, 0xFF]))[0], inflate.BLOCK_TYPE)
        self.assertEqual(self.error_of(bytes([0b111]))[0], inflate.BLOCK_TYPE)

    def test_bad_headers(self):
        rng = random.Random(6)
        litlen = limited_lengths([rng.randint(1, 500) for _ in range(286)], 15)
        dist = limited_lengths([rng.randint(1, 500) for _ in range(30)], 15)
        symbols = run_length_code(litlen + dist)
        cl = code_length_code(symbols)
        self.assertEqual(self.error_of(header_job(True, 286, 30, cl, symbols))[0], inflate.NO_ERROR)
        self.assertEqual(self.error_of(header_job(True, 287, 30, cl, symbols))[0], inflate.BAD_HEADER)
        self.assertEqual(self.error_of(header_job(True, 286, 31, cl, symbols))[0], inflate.BAD_HEADER)
        over = run_length_code([1] + litlen[1:] + dist)
        self.assertEqual(self.error_of(header_job(True, 286, 30, code_length_code(over), over))[0],
                         inflate.BAD_HEADER)
        under = run_length_code(litlen + [0] + dist[1:])
        self.assertEqual(self.error_of(header_job(True, 286, 30, code_length_code(under), under))[0],
                         inflate.BAD_HEADER)
        repeat = [(16, 0)] + symbols
        self.assertEqual(self.error_of(header_job(True, 286, 30, code_length_code(repeat), repeat))[0],
                         inflate.BAD_HEADER)
        past = run_length_code(litlen + dist[:-2]) + [(17, 0)]
        self.assertEqual(self.error_of(header_job(True, 286, 30, code_length_code(past), past))[0],
                         inflate.BAD_HEADER)
        lone = [0] * 19
        lone[8] = 1
        self.assertEqual(self.error_of(header_job(True, 257, 1, lone, []))[0], inflate.BAD_HEADER)
        crowded = [0] * 19
        crowded[0] = crowded[8] = crowded[18] = 1
        self.assertEqual(self.error_of(header_job(True, 257, 1, crowded, []))[0], inflate.BAD_HEADER)

    def test_accepted_degenerate_codes(self):
        cl = [0] * 19
        cl[0] = cl[1] = 1
        only_end = [(0, 0)] * 256 + [(1, 0)] + [(0, 0)]
        result = self.error_of(header_job(True, 257, 1, cl, only_end, tail=b""))[1]
        self.assertEqual((result.error, result.output), (0, b""))
        one_distance = [(0, 0)] * 256 + [(1, 0), (1, 0)]
        self.assertEqual(self.error_of(header_job(True, 257, 1, cl, one_distance, tail=b""))[0], 0)
        incomplete = list(cl)
        incomplete[2] = 1
        incomplete[1] = 0
        two = [(0, 0)] * 256 + [(2, 0), (0, 0)]
        self.assertEqual(self.error_of(header_job(True, 257, 1, incomplete, two))[0], inflate.BAD_HEADER)

    def test_truncated(self):
        rng = random.Random(7)
        litlen = limited_lengths([rng.randint(1, 500) for _ in range(286)], 15)
        dist = limited_lengths([rng.randint(1, 500) for _ in range(30)], 15)
        symbols = run_length_code(litlen + dist)
        data = header_job(True, 286, 30, code_length_code(symbols), symbols, tail=b"")
        self.assertEqual(self.error_of(data)[0], inflate.NO_ERROR)
        for cut in range(1, len(data) - 1):
            self.assertEqual(self.error_of(data[:cut])[0], inflate.HEADER_TRUNCATED, cut)
        self.assertEqual(self.error_of(bytes([0xC0]), 6)[0], inflate.HEADER_TRUNCATED)

    def test_invalid_codes(self):
        prefix = [literal(byte) for byte in b"abc"]
        for tail in ([code(286)], [code(287)], [code(257), dist_code(30)], [code(257), dist_code(31)]):
            error, result = self.error_of(fixed(prefix + tail))
            self.assertEqual(error, inflate.INVALID_CODE)
            self.assertEqual(result.output, b"abc")

    def test_distance(self):
        error, result = self.error_of(fixed([literal(1), literal(2), match(3, 3)]))
        self.assertEqual((error, result.output), (inflate.DISTANCE, b"\x01\x02"))
        self.assertEqual(self.error_of(fixed([literal(1), literal(2), match(3, 2)]))[0], 0)
        _, state = decode_job(fixed([literal(7)] * 10), 0, True, True)
        self.assertEqual(self.error_of(fixed([match(3, 10)]), new_stream=False, state=state)[0], 0)
        self.assertEqual(self.error_of(fixed([match(3, 11)]), new_stream=False, state=state)[0], inflate.DISTANCE)
        self.assertEqual(self.error_of(fixed([match(3, 10)]), new_stream=True, state=state)[0], inflate.DISTANCE)

    def test_header_error_clears_tables(self):
        _, state = decode_job(fixed([literal(1)]), 0, True, True)
        self.assertTrue(state.tables_valid)
        _, state = decode_job(bytes([0b111]), 0, True, False, state)
        self.assertFalse(state.tables_valid)
        self.assertEqual(decode_job(fixed([literal(1)]), 0, False, False, state)[0].error, inflate.NO_TABLES)


class DataEnd(unittest.TestCase):
    """Codes that the data end cuts: invalid codes by their end, unused slots by their first bit."""

    LITERALS = [literal(byte) for byte in b"cut"]
    LITLEN = [3 if symbol in (99, 116, 117, 256, 257, 258, 259, 265) else 0 for symbol in range(286)]

    def match_job(self, dist_lengths, after):
        """Literals, length symbol 265 with extra bit 1, then the bits after; (writer, length code start)."""
        writer = BitWriter()
        write_dynamic_block(writer, self.LITERALS, False, self.LITLEN, dist_lengths, hdist=1, eob=False)
        start = writer.count
        write_symbols(writer, [code(265), raw_bits(1, 1)] + after, self.LITLEN, dist_lengths, eob=False)
        return writer, start

    @staticmethod
    def decode(writer):
        """Decode the writer's bits as a job whose START_BIT puts their end on a byte boundary."""
        start_bit = -writer.count % 8
        data = (writer.value << start_bit).to_bytes((writer.count + start_bit) // 8, "little")
        return decode_job(data, start_bit, True, True)[0], start_bit

    def test_no_distance_codes(self):
        writer, start = self.match_job([0], [])
        result, start_bit = self.decode(writer)
        self.assertEqual((result.error, result.end_position, result.output), (0, start + start_bit, b"cut"))
        for count in range(1, 9):
            writer, _ = self.match_job([0], [raw_bits(0, count)])
            result, start_bit = self.decode(writer)
            self.assertEqual((result.error, result.end_position, result.output),
                             (inflate.INVALID_CODE, start_bit, b"cut"), count)

    def test_one_distance_code(self):
        writer, start = self.match_job([1], [])
        result, start_bit = self.decode(writer)
        self.assertEqual((result.error, result.end_position), (0, start + start_bit))
        writer, _ = self.match_job([1], [raw_bits(1, 1)])
        result, start_bit = self.decode(writer)
        self.assertEqual((result.error, result.end_position, result.output),
                         (inflate.INVALID_CODE, start_bit, b"cut"))
        writer, _ = self.match_job([1], [raw_bits(0, 1)])
        result, start_bit = self.decode(writer)
        self.assertEqual((result.error, result.output), (0, b"cut" + b"t" * 12))

    def test_unused_slot_symbol(self):
        writer, start = self.match_job([0], [raw_bits(0, 1)])
        source = BitSource(writer.getvalue())
        codes = read_header(source, 0).codes
        symbol = inflate.decode_symbol(source, start, writer.count, codes)
        self.assertEqual((symbol.kind, symbol.in_distance, symbol.end), (inflate.ERROR, True, writer.count))
        self.assertIsNone(inflate.decode_symbol(source, start, writer.count - 1, codes))

    def test_invalid_codes_by_their_end(self):
        for symbols in ([code(286)], [code(287)], [code(257), dist_code(30)], [code(257), dist_code(31)]):
            writer = BitWriter()
            write_fixed_block(writer, self.LITERALS, False, eob=False)
            start = writer.count
            write_symbols(writer, symbols, *inflate.fixed_lengths(), eob=False)
            whole = writer.count
            for end in range(start + 1, whole + 1):
                cut = BitWriter()
                cut.write(writer.value, end)
                result, start_bit = self.decode(cut)
                expected = (inflate.INVALID_CODE, start_bit) if end == whole else (0, start + start_bit)
                self.assertEqual((result.error, result.end_position, result.output), expected + (b"cut",),
                                 (symbols, end))


class Continuation(unittest.TestCase):
    def test_every_cut(self):
        rng = random.Random(5)
        data = english_like(7, 6000, vocabulary=300)
        stream = deflate(data, 9, memory_level=9)
        whole = decode_job(stream, 0, True, True)[0]
        self.assertEqual(whole.output, data)
        for trial in range(40):
            byte, start_bit, header, state = 0, 0, True, DeviceState()
            output = b""
            while True:
                size = rng.choice([1, 2, 3, rng.randint(4, 400)]) if not header else rng.randint(200, 900)
                result, state = decode_job(stream[byte:byte + size], start_bit, header, header, state)
                self.assertEqual(result.error, 0)
                output += result.output
                if result.stop == "eob":
                    break
                self.assertLessEqual(result.end_position, 8 * size)
                header = False
                byte, start_bit = byte + result.end_position // 8, result.end_position % 8
            self.assertEqual(output, data)

    def test_end_inside_match(self):
        symbols = [literal(byte) for byte in b"abcdefgh"] + [match(200, 8)] * 3 + [literal(0)]
        stream = dynamic_block(symbols)
        whole = decode_job(stream, 0, True, True)[0]
        matches = [symbol for symbol in whole.symbols if symbol.kind == inflate.MATCH]
        for symbol in matches:
            for cut in range(symbol.pos + 1, symbol.next):
                if cut % 8:
                    continue
                result = decode_job(stream[:cut // 8], 0, True, True)[0]
                self.assertEqual(result.end_position, symbol.pos)


class Header(unittest.TestCase):
    def test_fixed_header(self):
        header = read_header(BitSource(bytes([0b011])), 0)
        self.assertEqual((header.error, header.first_pos, header.final), (0, 3, True))


if __name__ == "__main__":
    unittest.main()
