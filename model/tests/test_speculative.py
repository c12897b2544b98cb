import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.encoder import (BitWriter, code, literal, match, raw_bits, write_dynamic_block,  # noqa: E402
                           write_fixed_block, write_symbols)
from model.inflate import INVALID_CODE, decode_job, fixed_lengths  # noqa: E402
from model.speculative import CHUNK_BITS, SpeculativeJob  # noqa: E402

# Fixed lengths with 284 and 285 at 7 bits, complete without 286 and 287
NINE_ONES_LITLEN = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 4 + [7] * 2
NEXT_END = 2 * CHUNK_BITS
JOB_BYTES = 320


def overrun_job(litlen, dist, at, items):
    """A block whose items start at bit at, in chunk 1 or across its end, behind literals 255.

    Literal 255 is nine ones, and the true path keeps a start position that is
    not 1024 mod 9, so chunk 1's guess reads the same ones out of step and
    never links. A few 8-bit literals in chunk 0 set that position. At depth
    128 chunk 1's window spans the whole chunk, so chunk 0's overrun runs on to
    the items. The data is filled with ones to JOB_BYTES.
    """
    if litlen is None:
        header = 3
    else:
        writer = BitWriter()
        write_dynamic_block(writer, [], False, litlen, dist, hdist=len(dist), eob=False)
        header = writer.count
    shift = next(count for count in range(9) if (at - header - 8 * count) % 9 == 0)
    lead = [literal(0x41)] * shift + [literal(255)] * ((at - header - 8 * shift) // 9)

    writer = BitWriter()
    if litlen is None:
        write_fixed_block(writer, lead, False, eob=False)
        write_symbols(writer, items, *fixed_lengths(), eob=False)
    else:
        write_dynamic_block(writer, lead, False, litlen, dist, hdist=len(dist), eob=False)
        write_symbols(writer, items, litlen, dist, eob=False)
    writer.write(-1, 8 * JOB_BYTES - writer.count)
    return writer.getvalue()


class CrossingInvalidCode(unittest.TestCase):
    """Rule 3 at the next chunk's end: invalid codes by their end, unused slots by their first bit."""

    def verdicts(self, data, at):
        plain, _ = decode_job(data, 0, True, True)
        job = SpeculativeJob(data, 0, True, True)
        found = set()
        for cross_first in (True, False):
            result, _, report = job.run(128, cross_first)
            self.assertEqual((result.output, result.error, result.end_position),
                             (plain.output, plain.error, plain.end_position), cross_first)
            verdict = report.chunks[0].verdict
            self.assertEqual(verdict.at, at, cross_first)
            found.add((verdict.kind, verdict.reason, report.restarts))
        self.assertEqual(len(found), 1, found)
        return found.pop(), plain

    def test_length_symbol_286(self):
        # 286 across the end is a miss, and the restarted chunk 1 fails on it
        (kind, reason, restarts), plain = self.verdicts(overrun_job(None, None, 2044, [code(286)]), 2044)
        self.assertEqual((kind, reason, restarts, plain.error), ("miss", "chunk end", 1, INVALID_CODE))

        # 286 ending on the end is an error of the overrun itself
        (kind, reason, restarts), plain = self.verdicts(overrun_job(None, None, 2040, [code(286)]), 2040)
        self.assertEqual((kind, reason, restarts, plain.error), ("end", "error", 0, INVALID_CODE))

    def test_unused_slot(self):
        # Length 11 or 12 is 265 and one extra bit, 8 bits in all
        for dist, after in (([0], []), ([1], [raw_bits(1, 1)])):
            data = overrun_job(NINE_ONES_LITLEN, dist, NEXT_END - 8, [code(265), raw_bits(0, 1)] + after)
            (kind, reason, restarts), plain = self.verdicts(data, NEXT_END - 8)
            self.assertEqual((kind, reason, restarts, plain.error), ("miss", "chunk end", 1, INVALID_CODE), dist)

            data = overrun_job(NINE_ONES_LITLEN, dist, NEXT_END - 9, [code(265), raw_bits(0, 1)] + after)
            (kind, reason, restarts), plain = self.verdicts(data, NEXT_END - 9)
            self.assertEqual((kind, reason, restarts, plain.error), ("end", "error", 0, INVALID_CODE), dist)

    def test_match_whose_distance_bit_crosses(self):
        data = overrun_job(NINE_ONES_LITLEN, [1], NEXT_END - 8, [match(11, 1)])
        (kind, reason, restarts), plain = self.verdicts(data, NEXT_END - 8)
        self.assertEqual((kind, reason, plain.error), ("miss", "chunk end", 0))


if __name__ == "__main__":
    unittest.main()
