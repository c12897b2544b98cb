from dataclasses import dataclass, field

# Error codes, as in STATUS
NO_ERROR = 0
BAD_LENGTH = 1
NO_TABLES = 2
BLOCK_TYPE = 3
BAD_HEADER = 4
HEADER_TRUNCATED = 5
INVALID_CODE = 6
DISTANCE = 7

ERROR_NAMES = {
    NO_ERROR: "none",
    BAD_LENGTH: "BAD_LENGTH",
    NO_TABLES: "NO_TABLES",
    BLOCK_TYPE: "BLOCK_TYPE",
    BAD_HEADER: "BAD_HEADER",
    HEADER_TRUNCATED: "HEADER_TRUNCATED",
    INVALID_CODE: "INVALID_CODE",
    DISTANCE: "DISTANCE",
}

JOB_MAX_BYTES = 16384
WINDOW_BYTES = 32768

# RFC 1951, section 3.2.5
LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

END_OF_BLOCK = 256
LITLEN_SYMBOLS = 286
DIST_SYMBOLS = 30

# Symbol kinds
LITERAL = 0
MATCH = 1
EOB = 2
ERROR = 3


class BitSource:
    """Job bytes as a Deflate bit stream; bits past the end read as zero."""

    def __init__(self, data):
        self.data = bytes(data)
        self.end = 8 * len(self.data)
        self.padded = self.data + bytes(8)

    def peek(self, pos, count):
        byte = pos >> 3
        word = int.from_bytes(self.padded[byte:byte + 4], "little")
        return (word >> (pos & 7)) & ((1 << count) - 1)

    def peek_long(self, pos, count):
        byte = pos >> 3
        word = int.from_bytes(self.padded[byte:byte + 8], "little")
        return (word >> (pos & 7)) & ((1 << count) - 1)


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def canonical_codes(lengths):
    """Code value (MSB first) of every symbol, RFC 1951 section 3.2.2."""
    max_length = max(lengths, default=0)
    counts = [0] * (max_length + 1)
    for length in lengths:
        if length:
            counts[length] += 1
    next_code = [0] * (max_length + 2)
    code = 0
    for bits in range(1, max_length + 1):
        code = (code + counts[bits - 1]) << 1
        next_code[bits] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def kraft_state(lengths):
    """'complete', 'incomplete' or 'over' for a set of code lengths."""
    space = 0
    for length in lengths:
        if length:
            space += 1 << (15 - length)
    if space == 1 << 15:
        return "complete"
    return "over" if space > 1 << 15 else "incomplete"


class Code:
    """Canonical Huffman code with a direct lookup on the next bits.

    A slot that no code reaches reads (-1, 0). It has no code bits, like the
    table entry the header writes for it, and counts once its first bit lies
    inside the data.
    """

    def __init__(self, lengths):
        self.lengths = list(lengths)
        self.max_length = max(self.lengths, default=0)
        self.used = sum(1 for length in self.lengths if length)
        self.state = kraft_state(self.lengths)
        self.width = max(1, self.max_length)
        size = 1 << self.width
        self.slots = [(-1, 0)] * size
        codes = canonical_codes(self.lengths)
        for symbol, length in enumerate(self.lengths):
            if not length:
                continue
            index = reverse_bits(codes[symbol], length)
            for high in range(0, size, 1 << length):
                self.slots[index | high] = (symbol, length)

    def decode(self, source, pos):
        """(symbol, bits) for the code at pos, (-1, 0) where no code reaches."""
        return self.slots[source.peek(pos, self.width)]


def fixed_lengths():
    litlen = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
    return litlen, [5] * 32


class BlockCodes:
    def __init__(self, litlen_lengths, dist_lengths, fixed=False):
        self.fixed = fixed
        self.litlen = Code(litlen_lengths)
        self.dist = Code(dist_lengths)


_FIXED = None


def fixed_codes():
    global _FIXED
    if _FIXED is None:
        litlen, dist = fixed_lengths()
        _FIXED = BlockCodes(litlen, dist, fixed=True)
    return _FIXED


@dataclass
class Header:
    error: int
    first_pos: int
    final: bool = False
    block_type: int = 0
    codes: BlockCodes = None
    hlit: int = 0
    hdist: int = 0
    hclen: int = 0
    code_length_symbols: int = 0


class _Truncated(Exception):
    pass


def read_header(source, pos, end=None):
    """Decode a block header at pos; the error wins at the first failing field."""
    if end is None:
        end = source.end
    start = pos

    def take(count):
        nonlocal pos
        if pos + count > end:
            raise _Truncated
        value = source.peek(pos, count)
        pos += count
        return value

    final = False
    try:
        final = bool(take(1))
        block_type = take(2)
        if block_type in (0, 3):
            return Header(BLOCK_TYPE, start, final, block_type)
        if block_type == 1:
            return Header(NO_ERROR, pos, final, 1, fixed_codes())

        hlit = take(5) + 257
        hdist = take(5) + 1
        hclen = take(4) + 4
        header = Header(NO_ERROR, start, final, 2, None, hlit, hdist, hclen)
        if hlit > LITLEN_SYMBOLS or hdist > DIST_SYMBOLS:
            header.error = BAD_HEADER
            return header

        cl_lengths = [0] * 19
        for index in range(hclen):
            cl_lengths[CODE_LENGTH_ORDER[index]] = take(3)
        if kraft_state(cl_lengths) != "complete":
            header.error = BAD_HEADER
            return header
        cl_code = Code(cl_lengths)

        lengths = []
        total = hlit + hdist
        while len(lengths) < total:
            symbol, bits = cl_code.decode(source, pos)
            take(bits)
            header.code_length_symbols += 1
            if symbol < 16:
                lengths.append(symbol)
                continue
            if symbol == 16:
                if not lengths:
                    header.error = BAD_HEADER
                    return header
                value, repeat = lengths[-1], 3 + take(2)
            elif symbol == 17:
                value, repeat = 0, 3 + take(3)
            else:
                value, repeat = 0, 11 + take(7)
            if len(lengths) + repeat > total:
                header.error = BAD_HEADER
                return header
            lengths.extend([value] * repeat)
    except _Truncated:
        return Header(HEADER_TRUNCATED, start, final)

    litlen_lengths = lengths[:hlit]
    dist_lengths = lengths[hlit:]
    if not litlen_acceptable(litlen_lengths) or not dist_acceptable(dist_lengths):
        header.error = BAD_HEADER
        return header
    header.codes = BlockCodes(litlen_lengths, dist_lengths)
    header.first_pos = pos
    return header


def single_length_one(lengths):
    used = [length for length in lengths if length]
    return len(used) == 1 and used[0] == 1


def litlen_acceptable(lengths):
    if lengths[END_OF_BLOCK] == 0:
        return False
    return kraft_state(lengths) == "complete" or single_length_one(lengths)


def dist_acceptable(lengths):
    if not any(lengths):
        return True
    return kraft_state(lengths) == "complete" or single_length_one(lengths)


@dataclass
class Symbol:
    kind: int
    pos: int
    next: int
    value: int = 0
    distance: int = 0
    litlen_bits: int = 0
    dist_bits: int = 0
    error: int = 0
    in_distance: bool = False
    end: int = None

    def __post_init__(self):
        # An invalid code has no next symbol, but still needs its bits up to end
        if self.end is None:
            self.end = self.next


def decode_symbol(source, pos, end, codes):
    """The symbol at pos, or None when it does not fit before end.

    An invalid code fits where its last bit does, like any other symbol. Only
    a slot that no code reaches is judged by its first bit.
    """
    if pos >= end:
        return None
    symbol, bits = codes.litlen.decode(source, pos)
    if pos + bits > end:
        return None
    if symbol < 0 or symbol >= LITLEN_SYMBOLS:
        return Symbol(ERROR, pos, pos, litlen_bits=bits, error=INVALID_CODE, end=pos + max(bits, 1))
    if symbol < 256:
        return Symbol(LITERAL, pos, pos + bits, symbol, litlen_bits=bits)
    if symbol == END_OF_BLOCK:
        return Symbol(EOB, pos, pos + bits, litlen_bits=bits)

    index = symbol - 257
    extra = LENGTH_EXTRA[index]
    at = pos + bits
    if at + extra > end:
        return None
    length = LENGTH_BASE[index] + source.peek(at, extra)
    at += extra

    dist_symbol, dist_bits = codes.dist.decode(source, at)
    if at + max(dist_bits, 1) > end:
        return None
    if dist_symbol < 0 or dist_symbol >= DIST_SYMBOLS:
        return Symbol(ERROR, pos, pos, litlen_bits=bits, dist_bits=dist_bits, error=INVALID_CODE,
                      in_distance=True, end=at + max(dist_bits, 1))
    at += dist_bits
    extra = DIST_EXTRA[dist_symbol]
    if at + extra > end:
        return None
    distance = DIST_BASE[dist_symbol] + source.peek(at, extra)
    return Symbol(MATCH, pos, at + extra, length, distance, bits, dist_bits)


def symbol_bytes(symbol):
    return 1 if symbol.kind == LITERAL else symbol.value if symbol.kind == MATCH else 0


@dataclass
class DeviceState:
    """What the block keeps between jobs; a fresh one is the state after reset."""
    codes: BlockCodes = None
    tables_valid: bool = False
    final_block: bool = False
    history: bytes = b""
    history_bytes: int = 0

    def copy(self):
        return DeviceState(self.codes, self.tables_valid, self.final_block,
                           self.history, self.history_bytes)


@dataclass
class JobResult:
    output: bytes
    error: int
    end_position: int
    final_block: bool
    tables_valid: bool
    first_pos: int = 0
    header: Header = None
    symbols: list = field(default_factory=list)
    stop: str = ""


def decode_job(data, start_bit=0, header=True, new_stream=False, state=None):
    """Run one job on a device in state; returns (JobResult, new state)."""
    job = start_job(data, start_bit, header, new_stream, state)
    if job.result is not None:
        return job.result, job.state
    symbols, stop = run_symbols(job.source, job.first, job.source.end, job.state.codes)
    return finish_job(job, symbols, stop)


@dataclass
class JobStart:
    state: DeviceState
    source: BitSource
    start_bit: int
    first: int = 0
    header: Header = None
    result: JobResult = None


def start_job(data, start_bit, header, new_stream, state):
    """History and header part of a job; result is set when the job ends there."""
    state = DeviceState() if state is None else state.copy()
    job = JobStart(state, BitSource(data), start_bit, start_bit)
    if new_stream:
        state.history_bytes = 0
        state.history = b""

    if header:
        job.header = read_header(job.source, start_bit)
        if job.header.error:
            state.tables_valid = False
            state.codes = None
            job.result = JobResult(b"", job.header.error, start_bit, state.final_block,
                                   False, start_bit, job.header, stop="header")
            return job
        state.codes = job.header.codes
        state.tables_valid = True
        state.final_block = job.header.final
        job.first = job.header.first_pos
    elif not state.tables_valid:
        job.result = JobResult(b"", NO_TABLES, start_bit, state.final_block, False,
                               start_bit, stop="no tables")
    return job


def finish_job(job, symbols, stop):
    """Bytes, error and end position of a job from its decoded symbols."""
    state = job.state.copy()
    output, error, end, kept = expand(symbols, state.history, state.history_bytes)
    if error:
        end = job.start_bit
    else:
        end = kept[-1].next if kept else job.first

    state.history = (state.history + output)[-WINDOW_BYTES:]
    state.history_bytes = min(WINDOW_BYTES, state.history_bytes + len(output))
    result = JobResult(output, error, end, state.final_block, state.tables_valid,
                       job.first, job.header, kept, stop if not error else "error")
    return result, state


def run_symbols(source, pos, end, codes):
    """Decode from pos to the end-of-block, an invalid code or the data end."""
    symbols = []
    while True:
        symbol = decode_symbol(source, pos, end, codes)
        if symbol is None:
            return symbols, "data end"
        symbols.append(symbol)
        if symbol.kind == EOB:
            return symbols, "eob"
        if symbol.kind == ERROR:
            return symbols, "error"
        pos = symbol.next


def expand(symbols, history, history_bytes):
    """Bytes of the symbols; stops before an invalid code or a distance too far.

    Returns (output, error, end position, symbols kept).
    """
    window = bytearray(history)
    base = len(window)
    written = history_bytes
    for count, symbol in enumerate(symbols):
        if symbol.kind == LITERAL:
            window.append(symbol.value)
            written += 1
        elif symbol.kind == MATCH:
            if symbol.distance > min(written, WINDOW_BYTES):
                return bytes(window[base:]), DISTANCE, 0, symbols[:count]
            start = len(window) - symbol.distance
            if symbol.distance >= symbol.value:
                window += window[start:start + symbol.value]
            else:
                for offset in range(symbol.value):
                    window.append(window[start + offset])
            written += symbol.value
        elif symbol.kind == ERROR:
            return bytes(window[base:]), symbol.error, 0, symbols[:count]
    end = symbols[-1].next if symbols else 0
    return bytes(window[base:]), NO_ERROR, end, symbols


def inflate_stream(data):
    """Decode a whole raw Deflate stream of fixed and dynamic blocks.

    Returns (bytes, blocks), each block a dict with its header position,
    first symbol position, end position, final bit, type and symbols. Stored
    blocks are decoded too, so zlib's output at any level can be read back.
    """
    source = BitSource(data)
    pos = 0
    output = bytearray()
    blocks = []
    while True:
        final = source.peek(pos, 1)
        block_type = source.peek(pos + 1, 2)
        if block_type == 0:
            byte = (pos + 3 + 7) >> 3
            length = int.from_bytes(data[byte:byte + 2], "little")
            output += data[byte + 4:byte + 4 + length]
            blocks.append(dict(start=pos, first=8 * byte + 32, end=8 * (byte + 4 + length),
                               final=bool(final), type=0, symbols=[]))
            pos = 8 * (byte + 4 + length)
        else:
            header = read_header(source, pos)
            if header.error:
                raise ValueError("bad header at bit %d: %s" % (pos, ERROR_NAMES[header.error]))
            symbols, stop = run_symbols(source, header.first_pos, source.end, header.codes)
            if stop != "eob":
                raise ValueError("block at bit %d ends with %s" % (pos, stop))
            piece, error, end, _ = expand(symbols, bytes(output[-WINDOW_BYTES:]),
                                          min(len(output), WINDOW_BYTES))
            if error:
                raise ValueError("block at bit %d: %s" % (pos, ERROR_NAMES[error]))
            output += piece
            blocks.append(dict(start=pos, first=header.first_pos, end=end, final=bool(final),
                               type=block_type, symbols=symbols, header=header))
            pos = end
        if final:
            return bytes(output), blocks
