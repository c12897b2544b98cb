from dataclasses import dataclass
from pathlib import Path

from model.inflate import DeviceState, decode_job

WORDS_PER_JOB = 8

# JOB_CONFIG fields
CONFIG_HEADER = 1 << 8
CONFIG_NEW_STREAM = 1 << 9

# Flags word
FLAG_FINAL_BLOCK = 1
FLAG_TABLES_VALID = 2
FLAG_RESTART = 4
FLAG_RESTART_COUNT = 8
RESTART_COUNT_SHIFT = 8


def job_config(start_bit, header, new_stream):
    return (start_bit & 7) | (CONFIG_HEADER if header else 0) | (CONFIG_NEW_STREAM if new_stream else 0)


@dataclass
class Job:
    data: bytes
    start_bit: int
    header: bool
    new_stream: bool
    output: bytes
    error: int
    end_position: int
    final_block: bool
    tables_valid: bool
    restart: bool = False
    note: str = ""
    restarts: int = None

    @property
    def config(self):
        return job_config(self.start_bit, self.header, self.new_stream)

    @property
    def flags(self):
        return ((FLAG_FINAL_BLOCK if self.final_block else 0)
                | (FLAG_TABLES_VALID if self.tables_valid else 0)
                | (FLAG_RESTART if self.restart else 0)
                | (0 if self.restarts is None else FLAG_RESTART_COUNT | self.restarts << RESTART_COUNT_SHIFT))


class Suite:
    """Jobs run in order on one device from reset, with the expected results."""

    def __init__(self, name, restart_check=None):
        self.name = name
        self.jobs = []
        self.state = DeviceState()
        self.restart_check = restart_check

    def add(self, data, start_bit=0, header=True, new_stream=False, note="", restarts=None):
        data = bytes(data)
        if not 1 <= len(data) <= 16384:
            raise ValueError("job length %d" % len(data))
        before = self.state
        result, self.state = decode_job(data, start_bit, header, new_stream, before)
        restart = False
        if self.restart_check is not None and not result.error:
            restart = self.restart_check(data, start_bit, header, new_stream, before)
        job = Job(data, start_bit, header, new_stream, result.output, result.error,
                  result.end_position, result.final_block, result.tables_valid, restart, note, restarts)
        self.jobs.append(job)
        return job

    def write(self, directory):
        directory = Path(directory)
        job_lines = ["%08x" % len(self.jobs)]
        in_lines = []
        out_lines = []
        for job in self.jobs:
            job_lines += ["%08x" % value for value in (
                len(job.data), job.config, len(in_lines), len(job.output), len(out_lines),
                job.error, job.end_position, job.flags)]
            padded = job.data + bytes(-len(job.data) % 16)
            for offset in range(0, len(padded), 16):
                in_lines.append(padded[offset:offset + 16][::-1].hex())
            out_lines += ["%02x" % byte for byte in job.output]
        for suffix, lines in (("jobs", job_lines), ("in", in_lines), ("out", out_lines)):
            (directory / ("%s.%s.hex" % (self.name, suffix))).write_text("".join(line + "\n" for line in lines))


def read_suite(directory, name):
    """Jobs of a written suite, with the expected values as written."""
    directory = Path(directory)

    def values(suffix):
        text = (directory / ("%s.%s.hex" % (name, suffix))).read_text()
        return [int(line, 16) for line in text.split()]

    job_words = values("jobs")
    in_words = values("in")
    out_bytes = values("out")
    jobs = []
    for index in range(job_words[0]):
        length, config, first_word, count, first_byte, error, end, flags = \
            job_words[1 + WORDS_PER_JOB * index:1 + WORDS_PER_JOB * (index + 1)]
        data = b"".join(in_words[first_word + word].to_bytes(16, "little")
                        for word in range((length + 15) // 16))[:length]
        jobs.append(Job(data, config & 7, bool(config & CONFIG_HEADER), bool(config & CONFIG_NEW_STREAM),
                        bytes(out_bytes[first_byte:first_byte + count]), error, end,
                        bool(flags & FLAG_FINAL_BLOCK), bool(flags & FLAG_TABLES_VALID),
                        bool(flags & FLAG_RESTART), "",
                        flags >> RESTART_COUNT_SHIFT if flags & FLAG_RESTART_COUNT else None))
    return jobs
