from dataclasses import dataclass, field

from model.inflate import EOB, ERROR, decode_symbol, finish_job, start_job

CHUNK_BITS = 1024
LANES = 4
WINDOW_DEPTHS = range(64, 129)


@dataclass
class Pass:
    """One lane's decode of a chunk from a start, own symbols then overrun."""
    chunk: int
    start: int
    own: list
    overrun: list
    own_stop: str
    overrun_stop: str
    entries: list

    def positions(self):
        return [symbol.pos for symbol in self.own + self.overrun if not _no_entry(symbol)]


def _no_entry(symbol):
    return symbol.kind == ERROR and not symbol.in_distance


def crosses_next_end(symbol, chunk):
    """True when a symbol of chunk's overrun would cross the next chunk's end.

    An invalid code is judged by its end like any other symbol, and a slot that
    no code reaches by its first bit (its end is one past that bit).
    """
    return symbol.end > CHUNK_BITS * (chunk + 2)


def decode_pass(source, codes, chunk, start):
    """Decode chunk from start to its end, then on into the next chunk.

    The overrun goes as far as the lane could read, to the next chunk's end;
    the resolver decides later how much of it counts. entries are the start
    positions of the chunk's own literal/length symbols, in order, which is
    the longest window any depth can see.
    """
    data_end = source.end
    chunk_end = CHUNK_BITS * (chunk + 1)
    own, overrun, entries = [], [], []
    own_stop = overrun_stop = ""
    pos = start
    while True:
        into_overrun = pos >= chunk_end
        symbol = decode_symbol(source, pos, data_end, codes)
        if symbol is None:
            if into_overrun:
                overrun_stop = "data end"
            else:
                own_stop = "data end"
            break
        if into_overrun and crosses_next_end(symbol, chunk):
            overrun_stop = "chunk end"
            overrun.append(symbol)
            break
        (overrun if into_overrun else own).append(symbol)
        if not into_overrun and not _no_entry(symbol):
            entries.append(symbol.pos)
        if symbol.kind in (EOB, ERROR):
            if into_overrun:
                overrun_stop = "eob" if symbol.kind == EOB else "error"
            else:
                own_stop = "eob" if symbol.kind == EOB else "error"
            break
        pos = symbol.next
    return Pass(chunk, start, own, overrun, own_stop, overrun_stop, entries)


@dataclass
class Verdict:
    kind: str
    at: int = 0
    overrun_used: int = 0
    reason: str = ""
    symbol: object = None


def overrun_verdict(run, entries, depth, cross_first=True):
    """Link, miss or job end for a pass's overrun against the next window.

    cross_first orders the two rules that can meet on one symbol: a symbol
    that would cross the next chunk's end and also sits on a window entry is
    a miss when set, a link when clear. An invalid code that crosses the end
    takes these rules like any other symbol and is no error.
    """
    window = entries[:depth]
    slots = set(window)
    last = window[-1] if window else -1
    used = 0
    for symbol in run.overrun:
        crossing = crosses_next_end(symbol, run.chunk)
        if crossing and cross_first:
            return Verdict("miss", symbol.pos, used, "chunk end", symbol)
        if symbol.kind == EOB:
            return Verdict("end", symbol.pos, used + 1, "eob", symbol)
        if symbol.kind == ERROR and not crossing:
            return Verdict("end", symbol.pos, used + 1, "error", symbol)
        if symbol.pos in slots:
            return Verdict("link", symbol.pos, used, "", symbol)
        if crossing:
            return Verdict("miss", symbol.pos, used, "chunk end", symbol)
        if symbol.pos > last:
            return Verdict("miss", symbol.pos, used, "past window", symbol)
        used += 1
    return Verdict("end", 0, used, run.overrun_stop or "data end")


@dataclass
class ChunkRecord:
    chunk: int
    lane: int
    start: int
    how: str
    own_symbols: int
    window_entries: int
    verdict: Verdict = None
    guessed_verdict: Verdict = None
    rejoins: bool = False


@dataclass
class SpeculativeReport:
    depth: int
    chunks: list = field(default_factory=list)
    restarts: int = 0
    links: int = 0
    end: str = ""

    def sync_distances(self):
        return [record.verdict.overrun_used for record in self.chunks
                if record.verdict is not None and record.verdict.kind == "link"]


class SpeculativeJob:
    """One job through the chunk scheme; passes are kept for every depth."""

    def __init__(self, data, start_bit=0, header=True, new_stream=False, state=None):
        self.job = start_job(data, start_bit, header, new_stream, state)
        self.source = self.job.source
        self.passes = {}

    @property
    def codes(self):
        return self.job.state.codes

    def run_pass(self, chunk, start):
        key = (chunk, start)
        if key not in self.passes:
            self.passes[key] = decode_pass(self.source, self.codes, chunk, start)
        return self.passes[key]

    def guessed(self, chunk):
        return self.run_pass(chunk, CHUNK_BITS * chunk)

    def run(self, depth=96, cross_first=True, finish=True):
        """(JobResult, new state, SpeculativeReport) at window depth.

        With finish clear the bytes are not built and the result is None.
        """
        report = SpeculativeReport(depth)
        if self.job.result is not None:
            report.end = "before decode"
            return self.job.result, self.job.state, report

        chunks = (self.source.end + CHUNK_BITS - 1) // CHUNK_BITS
        committed = []
        chunk = self.job.first // CHUNK_BITS
        start = self.job.first
        how = "exact"
        while chunk < chunks:
            run = self.run_pass(chunk, start)
            record = ChunkRecord(chunk, chunk % LANES, start, how, len(run.own),
                                 len(self.guessed(chunk).entries) if how != "exact" else 0)
            if how == "restarted":
                record.guessed_verdict = self._guessed_verdict(chunk, chunks, depth, cross_first)
            report.chunks.append(record)
            committed += run.own
            if run.own_stop:
                report.end = "own " + run.own_stop
                break
            if chunk + 1 >= chunks:
                report.end = "last chunk"
                break

            verdict = overrun_verdict(run, self.guessed(chunk + 1).entries, depth, cross_first)
            record.verdict = verdict
            committed += run.overrun[:verdict.overrun_used]
            if verdict.kind == "end":
                report.end = "overrun " + verdict.reason
                break
            if verdict.kind == "link":
                report.links += 1
                how = "linked"
            else:
                report.restarts += 1
                how = "restarted"
            chunk += 1
            start = verdict.at

        self.committed = committed
        if not finish:
            return None, None, report
        result, state = finish_job(self.job, committed, self._stop(committed))
        self._mark_rejoins(report, committed)
        return result, state, report

    def _guessed_verdict(self, chunk, chunks, depth, cross_first):
        if chunk + 1 >= chunks:
            return None
        run = self.guessed(chunk)
        if run.own_stop:
            return Verdict("end", 0, 0, "own " + run.own_stop)
        return overrun_verdict(run, self.guessed(chunk + 1).entries, depth, cross_first)

    def _mark_rejoins(self, report, committed):
        true_positions = {symbol.pos for symbol in committed}
        for record in report.chunks:
            if record.how == "restarted":
                guess = self.guessed(record.chunk)
                record.rejoins = any(position in true_positions for position in guess.positions())

    @staticmethod
    def _stop(committed):
        if committed and committed[-1].kind == EOB:
            return "eob"
        if committed and committed[-1].kind == ERROR:
            return "error"
        return "data end"


def speculative_decode(data, start_bit=0, header=True, new_stream=False, state=None, depth=96):
    return SpeculativeJob(data, start_bit, header, new_stream, state).run(depth)


def restarts_for_every_depth(data, start_bit=0, header=True, new_stream=False, state=None,
                             depths=WINDOW_DEPTHS):
    """True when the job restarts a chunk at every depth, under both rule orders."""
    job = SpeculativeJob(data, start_bit, header, new_stream, state)
    for depth in depths:
        for cross_first in (True, False):
            if job.run(depth, cross_first, finish=False)[2].restarts == 0:
                return False
    return True
