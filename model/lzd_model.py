# -----------------------------------------------------------------------------
# lzd_model.py   Reference decoder and encoder for the flit format
# -----------------------------------------------------------------------------

from dataclasses import dataclass
import random

# -----------------------------------------------------------------------------
# Format constants
# -----------------------------------------------------------------------------

FLIT_BYTES      = 32
HISTORY_BYTES   = 16384
MAX_LITERAL     = 31
MAX_COPY        = 64
COPY_BYTES      = 3

OVERRUN         = 1 << 0
UNWRITTEN       = 1 << 1
BEYOND_SIZE     = 1 << 2
BAD_SEQ         = 1 << 3
NO_CREDIT       = 1 << 4
BAD_ACK         = 1 << 5

STATUS_NAMES = {
    OVERRUN:     "OVERRUN",
    UNWRITTEN:   "UNWRITTEN",
    BEYOND_SIZE: "BEYOND_SIZE",
    BAD_SEQ:     "BAD_SEQ",
    NO_CREDIT:   "NO_CREDIT",
    BAD_ACK:     "BAD_ACK",
}


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Literal:
    data: bytes

    def encode(self):
        if not 1 <= len(self.data) <= MAX_LITERAL:
            raise ValueError(f"literal run of {len(self.data)} bytes")
        return bytes([len(self.data)]) + bytes(self.data)

    @property
    def output_length(self):
        return len(self.data)


@dataclass(frozen=True)
class Copy:
    length: int
    offset: int
    reserved: int = 0       # b0[6] in bit 0, b1[7:6] in bits 2:1

    def encode(self):
        if not 1 <= self.length <= MAX_COPY:
            raise ValueError(f"copy length {self.length}")
        if not 1 <= self.offset <= HISTORY_BYTES:
            raise ValueError(f"copy offset {self.offset}")
        distance = self.offset - 1
        first = 0x80 | ((self.reserved & 1) << 6) | (self.length - 1)
        second = (((self.reserved >> 1) & 3) << 6) | (distance >> 8)
        return bytes([first, second, distance & 0xFF])

    @property
    def output_length(self):
        return self.length


def flit_bytes(tokens, pad=None):
    """Pack tokens into one 32-byte flit, with an end byte if they leave room.

    pad gives the bytes after the end byte (zeros when None); the decoder must
    ignore them.
    """
    body = b"".join(token.encode() for token in tokens)
    if len(body) > FLIT_BYTES:
        raise ValueError(f"tokens take {len(body)} bytes")
    if len(body) < FLIT_BYTES:
        body += b"\x00"
        fill = FLIT_BYTES - len(body)
        body += bytes(pad[:fill]) if pad is not None else bytes(fill)
    return body


# -----------------------------------------------------------------------------
# Parser
# -----------------------------------------------------------------------------

def parse_flit(flit):
    """Split a flit into tokens; returns (tokens, overrun)."""
    if len(flit) != FLIT_BYTES:
        raise ValueError("a flit has 32 bytes")
    tokens = []
    position = 0
    while position < FLIT_BYTES:
        header = flit[position]
        if header == 0:
            break
        if header & 0x80 == 0:
            run = header & 0x7F
            if position + 1 + run > FLIT_BYTES:
                return tokens, True
            tokens.append(Literal(bytes(flit[position + 1:position + 1 + run])))
            position += 1 + run
        else:
            if position + COPY_BYTES > FLIT_BYTES:
                return tokens, True
            length = (header & 0x3F) + 1
            offset = (((flit[position + 1] & 0x3F) << 8) | flit[position + 2]) + 1
            tokens.append(Copy(length, offset))
            position += COPY_BYTES
    return tokens, False


# -----------------------------------------------------------------------------
# Decoder
# -----------------------------------------------------------------------------

@dataclass
class FlitResult:
    first: int          # index of the flit's first output byte
    output: bytes
    status: int         # malformed bits raised by this flit


class Decoder:
    """Receive-side decoder with a 16384-byte history ring, as after core reset."""

    def __init__(self, hist_size=HISTORY_BYTES):
        if not 1 <= hist_size <= HISTORY_BYTES:
            raise ValueError(f"HIST_SIZE {hist_size}")
        self.hist_size = hist_size
        self.history = bytearray(HISTORY_BYTES)
        self.position = 0
        self.status = 0
        self.output = bytearray()

    def written(self):
        return min(self.position, HISTORY_BYTES)

    def _put(self, value):
        self.history[self.position % HISTORY_BYTES] = value
        self.position += 1
        self.output.append(value)

    def decode_flit(self, flit):
        first = self.position
        self.output = bytearray()
        tokens, overrun = parse_flit(flit)
        status = OVERRUN if overrun else 0

        for token in tokens:
            if isinstance(token, Literal):
                for value in token.data:
                    self._put(value)
                continue

            # bad offsets output zeros, which enter the history
            bad = 0
            if token.offset > self.written():
                bad |= UNWRITTEN
            if token.offset > self.hist_size:
                bad |= BEYOND_SIZE
            status |= bad
            for _ in range(token.length):
                if bad:
                    self._put(0)
                else:
                    self._put(self.history[(self.position - token.offset) % HISTORY_BYTES])

        self.status |= status
        return FlitResult(first, bytes(self.output), status)


def decode_stream(flits, hist_size=HISTORY_BYTES):
    """Decode a list of flits; returns (output bytes, list of FlitResult, sticky status)."""
    decoder = Decoder(hist_size)
    results = [decoder.decode_flit(flit) for flit in flits]
    output = b"".join(result.output for result in results)
    return output, results, decoder.status


# -----------------------------------------------------------------------------
# Encoder
# -----------------------------------------------------------------------------

class Encoder:
    """Greedy LZ compressor over the last 16384 output bytes, writing legal flits.

    max_tokens limits the tokens of one flit, min_match is the shortest copy the
    match finder emits, and pad chooses what follows an end byte ("zero" or
    "random").
    """

    def __init__(self, hist_size=HISTORY_BYTES, max_tokens=None, min_match=4,
                 pad="zero", seed=0, chain=24):
        self.hist_size = hist_size
        self.max_tokens = max_tokens
        self.min_match = max(3, min_match)
        self.pad = pad
        self.random = random.Random(seed)
        self.chain = chain
        self.stream = bytearray()
        self.heads = {}

    def _index(self, position):
        key = bytes(self.stream[position:position + 3])
        if len(key) == 3:
            self.heads.setdefault(key, []).append(position)

    def _longest(self, position):
        key = bytes(self.stream[position:position + 3])
        candidates = self.heads.get(key, [])
        window = min(self.hist_size, HISTORY_BYTES, position)
        limit = min(MAX_COPY, len(self.stream) - position)
        best_length, best_offset = 0, 0
        for candidate in reversed(candidates[-self.chain:]):
            offset = position - candidate
            if offset > window:
                break
            length = 0
            while length < limit and self.stream[candidate + length] == self.stream[position + length]:
                length += 1
            if length > best_length:
                best_length, best_offset = length, offset
                if length == limit:
                    break
        return best_length, best_offset

    def tokens(self, data):
        """LZ tokens for data, appended to the stream after what was sent before."""
        start = len(self.stream)
        self.stream += data
        for position in range(max(0, start - 2), start):
            self._index(position)
        result = []
        pending = bytearray()
        position = start
        while position < len(self.stream):
            length, offset = self._longest(position)
            if length >= self.min_match:
                if pending:
                    result.append(Literal(bytes(pending)))
                    pending = bytearray()
                result.append(Copy(length, offset))
                for step in range(length):
                    self._index(position + step)
                position += length
            else:
                pending.append(self.stream[position])
                self._index(position)
                position += 1
        if pending:
            result.append(Literal(bytes(pending)))
        return result

    def _padding(self):
        if self.pad == "random":
            return bytes(self.random.randrange(256) for _ in range(FLIT_BYTES))
        return None

    def pack(self, tokens):
        """Pack tokens into flits; literal runs are split where a flit fills."""
        flits = []
        current = []
        used = 0

        def close():
            nonlocal current, used
            if current:
                flits.append(flit_bytes(current, self._padding()))
            current = []
            used = 0

        def full():
            return self.max_tokens is not None and len(current) >= self.max_tokens

        for token in tokens:
            if isinstance(token, Copy):
                if FLIT_BYTES - used < COPY_BYTES or full():
                    close()
                current.append(token)
                used += COPY_BYTES
                continue
            data = token.data
            while data:
                if FLIT_BYTES - used < 2 or full():
                    close()
                take = min(len(data), FLIT_BYTES - used - 1, MAX_LITERAL)
                current.append(Literal(data[:take]))
                used += 1 + take
                data = data[take:]
        close()
        return flits

    def compress(self, data):
        return self.pack(self.tokens(data))

    def copy_flit(self, lengths, offset):
        """One flit of copies at a fixed offset, such as the sustained workload mixes."""
        if len(lengths) * COPY_BYTES > FLIT_BYTES:
            raise ValueError("copies do not fit one flit")
        if offset > min(self.hist_size, HISTORY_BYTES, len(self.stream)):
            raise ValueError(f"offset {offset} reaches before the window")
        start = len(self.stream)
        for length in lengths:
            for _ in range(length):
                self.stream.append(self.stream[-offset])
        for position in range(max(0, start - 2), len(self.stream)):
            self._index(position)
        return flit_bytes([Copy(length, offset) for length in lengths], self._padding())

    def note_output(self, data):
        """Record bytes produced by flits built elsewhere, to keep the window in step."""
        start = len(self.stream)
        self.stream += data
        for position in range(max(0, start - 2), len(self.stream)):
            self._index(position)


# -----------------------------------------------------------------------------
# Sticky status and its clear
# -----------------------------------------------------------------------------

CORE_PERIOD_PS  = 678
CFG_PERIOD_PS   = 5000
CROSSING_PS     = 678
CAPTURE_WINDOW  = 30
STATUS_BITS     = 0x3F


class StatusCrossing:
    """Sticky bits, the STATUS clear and the cfg_clk copy, edge by edge on both clocks.

    Times are in ps. A write is given by its write edge (the cfg_clk edge at
    which reg_ack rises), an event or a start by the core_clk edge at which the
    sticky register takes it. Every crossing path takes path_ps. A first
    synchronizer stage named in late_core or late_cfg (by edge index) resolves
    to the old value when its input changed within its capture window.
    A reset is a (assert, release) pair of pin times. mask_misses_reset
    makes the mask take the register-port reset one edge late, as it may when
    the reset asserts in its capture window.
    """

    def __init__(self, core_phase=0.0, cfg_phase=0.0, path_ps=CROSSING_PS,
                 late_core=(), late_cfg=(), power_up=None, mask_misses_reset=False):
        self.core_phase = core_phase
        self.cfg_phase = cfg_phase
        self.path_ps = path_ps
        self.late_core = set(late_core)
        self.late_cfg = set(late_cfg)
        self.mask_misses_reset = mask_misses_reset
        start = power_up or {}
        self.toggle = [(float("-inf"), start.get("toggle", 0))]
        self.mask = [(float("-inf"), start.get("mask", 0))]
        self.status = [(float("-inf"), start.get("status", 0))]
        self.clear_stage = [start.get("stage1", 0), start.get("stage2", 0)]
        self.clear_seen = start.get("seen", 0)
        self.copy_stage = [0, 0]
        self.copies = {}
        self.clear_edges = []

    def core_edge(self, index):
        return self.core_phase + index * CORE_PERIOD_PS

    def cfg_edge(self, index):
        return self.cfg_phase + index * CFG_PERIOD_PS

    @staticmethod
    def _value(history, time):
        value = history[0][1]
        for changed, new in history:
            if changed <= time:
                value = new
        return value

    def _sample(self, history, edge_time, late):
        arrival = edge_time - self.path_ps
        value = self._value(history, arrival)
        if late and self._value(history, arrival - CAPTURE_WINDOW) != value:
            return self._value(history, arrival - CAPTURE_WINDOW)
        return value

    @staticmethod
    def _in_reset(resets, edge_time, edges_after):
        """A synchronized reset: asserted at the pin at once, released at the
        second edge after the pin rises (edges_after gives edge times)."""
        for asserted, released in resets:
            if asserted < edge_time:
                later = [edge for edge in edges_after if edge > released]
                if len(later) < 2 or edge_time <= later[1]:
                    return True
        return False

    def run(self, end_ps, writes=(), events=None, starts=(), core_resets=(), cfg_resets=()):
        events = events or {}
        writes = dict(writes)
        core_count = int((end_ps - self.core_phase) // CORE_PERIOD_PS) + 1
        cfg_count = int((end_ps - self.cfg_phase) // CFG_PERIOD_PS) + 1
        core_times = [self.core_edge(index) for index in range(core_count)]
        cfg_times = [self.cfg_edge(index) for index in range(cfg_count)]
        edges = sorted([(time, "core", index) for index, time in enumerate(core_times)]
                       + [(time, "cfg", index) for index, time in enumerate(cfg_times)])

        for time, clock, index in edges:
            if clock == "cfg":
                self._cfg_edge(time, index, writes, cfg_resets, cfg_times)
            else:
                self._core_edge(time, index, events, starts, core_resets, core_times)
        return self

    def _cfg_edge(self, time, index, writes, cfg_resets, cfg_times):
        status = self._sample(self.status, time, index in self.late_cfg)
        if self._in_reset(cfg_resets, time, cfg_times):
            self.copy_stage = [0, 0]
            second_edge = self._in_reset(cfg_resets, time - CFG_PERIOD_PS, cfg_times)
            missed = self.mask_misses_reset and not second_edge
            if not missed and self._value(self.mask, time) != 0:
                self.mask.append((time, 0))
            if second_edge and self._value(self.toggle, time) != 0:
                self.toggle.append((time, 0))
        else:
            self.copy_stage = [status, self.copy_stage[0]]
            if index in writes:
                self.toggle.append((time, 1 - self._value(self.toggle, time)))
                self.mask.append((time, writes[index] & STATUS_BITS))
        self.copies[index] = self.copy_stage[1]

    def _core_edge(self, time, index, events, starts, core_resets, core_times):
        toggle = self._sample(self.toggle, time, index in self.late_core)
        mask = self._value(self.mask, time - self.path_ps)
        stage1, stage2 = self.clear_stage
        clear = mask if stage2 != self.clear_seen else 0
        old = self._value(self.status, time)
        event = events.get(index, 0) & STATUS_BITS
        if self._in_reset(core_resets, time, core_times):
            new = 0
        elif index in starts:
            new = event
        else:
            new = (old & ~clear & STATUS_BITS) | event
            if stage2 != self.clear_seen:
                self.clear_edges.append(index)
        if new != old:
            self.status.append((time, new))
        self.clear_seen = stage2
        self.clear_stage = [toggle, stage1]

    def read(self, load_edge):
        """STATUS bits 5:0 as a read loads them at this cfg_clk edge."""
        return self.copies[load_edge - 1]

    def sticky_after(self, core_index):
        return self._value(self.status, self.core_edge(core_index))


def clear_latency_ps(core_period=CORE_PERIOD_PS, path=CROSSING_PS, stages=2):
    """Latest clear edge after the write edge: the path, the wait for the first
    stage (one period, which a late resolution does not lengthen beyond its
    capture window) and the other stages."""
    return path + core_period + stages * core_period


def read_margin_ps(core_period=CORE_PERIOD_PS, cfg_period=CFG_PERIOD_PS, path=CROSSING_PS):
    """Time by which the cleared bits settle at the status synchronizer before
    the first cfg_clk edge after the write edge. The earliest read is loaded at
    the fourth edge from the copy after the third, so one more cfg_clk cycle
    is to spare beyond this."""
    cleared_at_copy_input = clear_latency_ps(core_period, path) + path
    return cfg_period - cleared_at_copy_input
