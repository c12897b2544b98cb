import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.casefile import read_suite  # noqa: E402
from model.encoder import length_symbol  # noqa: E402
from model.inflate import MATCH, DeviceState, decode_job  # noqa: E402
from model.speculative import CHUNK_BITS, WINDOW_DEPTHS, SpeculativeJob  # noqa: E402

CASES = ROOT / "tests" / "cases"
SUITES = sorted(path.name[:-len(".jobs.hex")] for path in CASES.glob("*.jobs.hex"))
CROSSING_JOB = 17


class Suites(unittest.TestCase):
    def test_suites_present(self):
        for name in ("sustained", "peak", "fixed", "dynamic", "copies", "errors", "continuation", "dr",
                     "leftover"):
            self.assertIn(name, SUITES)

    def test_expected_values(self):
        for name in SUITES:
            state = DeviceState()
            for index, job in enumerate(read_suite(CASES, name)):
                result, state = decode_job(job.data, job.start_bit, job.header, job.new_stream, state)
                self.assertEqual((result.output, result.error, result.end_position, result.final_block,
                                  result.tables_valid),
                                 (job.output, job.error, job.end_position, job.final_block,
                                  job.tables_valid), (name, index))

    def test_first_chunk_past_zero(self):
        # The job's first chunk is the one that holds its first symbol; these jobs make
        # lanes 1 and 2 start a job, and the empty one commits at lane 2.
        first_chunks = set()
        empty_chunks = set()
        state = DeviceState()
        for job in read_suite(CASES, "dynamic"):
            result, state = decode_job(job.data, job.start_bit, job.header, job.new_stream, state)
            if job.header and not result.error:
                chunk = result.first_pos // CHUNK_BITS
                if result.first_pos < 8 * len(job.data):
                    first_chunks.add(chunk)
                else:
                    empty_chunks.add(chunk)
        self.assertLessEqual({1, 2}, first_chunks)
        self.assertIn(2, empty_chunks)

    def test_speculative_equals_plain(self):
        for name in SUITES:
            state = DeviceState()
            for index, job in enumerate(read_suite(CASES, name)):
                speculative = SpeculativeJob(job.data, job.start_bit, job.header, job.new_stream, state)
                restarts = []
                for depth in (64, 96, 128):
                    result, _, report = speculative.run(depth)
                    restarts.append(report.restarts)
                    self.assertEqual((result.output, result.error, result.end_position),
                                     (job.output, job.error, job.end_position), (name, index, depth))
                if job.restart:
                    self.assertTrue(all(restarts), (name, index))
                state = decode_job(job.data, job.start_bit, job.header, job.new_stream, state)[1]


class CrossingMatch(unittest.TestCase):
    def setUp(self):
        jobs = read_suite(CASES, "dr")
        state = DeviceState()
        for job in jobs[:CROSSING_JOB]:
            state = decode_job(job.data, job.start_bit, job.header, job.new_stream, state)[1]
        self.job = jobs[CROSSING_JOB]
        self.state = state

    @staticmethod
    def crossing_misses(report):
        for record, following in zip(report.chunks, report.chunks[1:]):
            verdict = record.verdict
            if verdict.kind == "miss" and verdict.reason == "chunk end" and verdict.symbol.kind == MATCH:
                yield record, following

    def test_restart_at_length_code(self):
        job = self.job
        plain, _ = decode_job(job.data, job.start_bit, job.header, job.new_stream, self.state)
        speculative = SpeculativeJob(job.data, job.start_bit, job.header, job.new_stream, self.state)
        for depth in WINDOW_DEPTHS:
            for cross_first in (True, False):
                result, _, report = speculative.run(depth, cross_first)
                self.assertEqual((result.output, result.error, result.end_position),
                                 (plain.output, plain.error, plain.end_position), (depth, cross_first))

                distance_crossings = 0
                for record, following in self.crossing_misses(report):
                    symbol = record.verdict.symbol
                    self.assertEqual((following.how, following.start), ("restarted", symbol.pos))

                    # Length code and its extra bits fit, the distance part does not
                    distance_start = symbol.pos + symbol.litlen_bits + length_symbol(symbol.value)[2]
                    if distance_start <= CHUNK_BITS * (record.chunk + 2):
                        distance_crossings += 1
                self.assertGreater(distance_crossings, 0, (depth, cross_first))


if __name__ == "__main__":
    unittest.main()
