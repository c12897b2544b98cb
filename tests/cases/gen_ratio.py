#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))

from gen_cases import CaseSuite, deflate_raw  # noqa: E402
from model.inflate import JOB_MAX_BYTES, inflate_stream  # noqa: E402
from model.speculative import SpeculativeJob, restarts_for_every_depth  # noqa: E402
from model.textgen import english_like  # noqa: E402

SEEDS = (101, 102, 103)
VOCABULARY = 20000
RTL_DEPTH = 128


def text_block(seed, vocabulary, skew):
    """One dynamic block from zlib, as close under 16 KiB as the text allows.

    The text starts at 60,000 bytes, as in the sustained suite, so that skew
    0.9 gives that suite's jobs, and doubles until it no longer fits a job.
    """
    size = 60000
    while len(deflate_raw(english_like(seed, size, vocabulary, skew))) <= JOB_MAX_BYTES:
        size *= 2
    text = english_like(seed, size, vocabulary, skew)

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
        raise RuntimeError("seed %d at skew %g did not give one dynamic block" % (seed, skew))
    return stream


def depth_restarts(data):
    """Restarts at the RTL's window depth, under both orders of the miss rules."""
    job = SpeculativeJob(data, 0, True, True)
    return {job.run(RTL_DEPTH, order, finish=False)[2].restarts for order in (True, False)}


def suite_name(skew, vocabulary):
    name = "skew_%.2f" % skew
    return name if vocabulary == VOCABULARY else "%s_v%d" % (name, vocabulary)


def ratio_suite(out, skew, vocabulary, seeds):
    name = suite_name(skew, vocabulary)
    suite = CaseSuite("sustained", restart_check=restarts_for_every_depth)
    counts = []
    for seed in seeds:
        stream = text_block(seed, vocabulary, skew)

        # The bench checks RESTARTS exactly only where both rule orders agree
        found = depth_restarts(stream)
        exact = found.pop() if len(found) == 1 else None
        count = "%d" % exact if exact is not None else "/".join("%d" % value for value in sorted(found))
        job = suite.add(stream, header=True, new_stream=True, restarts=exact,
                        note="dynamic block of %d bytes, skew %g, vocabulary %d" % (len(stream), skew, vocabulary))
        counts.append(count)
        print("%s seed %d: %d -> %d bytes, ratio %.3f, restarts at depth %d: %s"
              % (name, seed, len(stream), len(job.output), len(job.output) / len(stream), RTL_DEPTH, count))

    folder = Path(out) / name
    folder.mkdir(parents=True, exist_ok=True)
    suite.write(folder)
    ratio = sum(len(job.output) for job in suite.jobs) / sum(len(job.data) for job in suite.jobs)
    print("%s: ratio %.3f, restarts %s" % (name, ratio, " ".join(counts)))


def main():
    parser = argparse.ArgumentParser(description="Write sustained suites of text at other compression ratios.")
    parser.add_argument("out", help="build folder; each suite goes to its own folder in it")
    parser.add_argument("skews", nargs="+", type=float, help="word-frequency skews of the text (0.9 is the sustained suite)")
    parser.add_argument("--vocabulary", type=int, default=VOCABULARY, help="words in the text's vocabulary")
    parser.add_argument("--seeds", default=",".join("%d" % seed for seed in SEEDS), help="text seeds, one job each")
    options = parser.parse_args()

    # Every suite is named sustained, as the bench expects, so none may sit among the committed ones
    out = Path(options.out).resolve()
    if out == HERE or HERE in out.parents:
        parser.error("write the suites to a build folder, not to %s" % HERE)

    seeds = [int(seed) for seed in options.seeds.split(",")]
    for skew in options.skews:
        ratio_suite(out, skew, options.vocabulary, seeds)


if __name__ == "__main__":
    main()
