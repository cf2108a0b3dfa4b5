#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py   Writes the testbench case files
# -----------------------------------------------------------------------------
"""Writes tests/cases/NAME.flits.hex, NAME.bytes.hex, NAME.flitinfo.hex and
NAME.params.hex for every testbench run, after checking each stream against a
plain byte-by-byte decoder."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lzd_model import (BEYOND_SIZE, COPY_BYTES, FLIT_BYTES, HISTORY_BYTES,  # noqa: E402
                       MAX_COPY, MAX_LITERAL, OVERRUN, UNWRITTEN, Copy, Decoder,
                       Encoder, Literal, decode_stream, flit_bytes)

MAX_FLITS = 4096


# -----------------------------------------------------------------------------
# Stream under construction
# -----------------------------------------------------------------------------

class Stream:
    """Flits of one case, with a decoder and an encoder kept in step with them."""

    def __init__(self, seed, hist_size=HISTORY_BYTES, max_tokens=None):
        self.random = random.Random(seed)
        self.hist_size = hist_size
        self.flits = []
        self.groups = []
        self.group = 0
        self.decoder = Decoder(hist_size)
        self.encoder = Encoder(hist_size=hist_size, max_tokens=max_tokens,
                               pad="random", seed=seed)

    @property
    def position(self):
        return self.decoder.position

    def written(self):
        return self.decoder.written()

    def padding(self):
        return bytes(self.random.randrange(256) for _ in range(FLIT_BYTES))

    def add(self, flit, from_encoder=False):
        result = self.decoder.decode_flit(flit)
        if not from_encoder:
            self.encoder.note_output(result.output)
        self.flits.append(flit)
        self.groups.append(self.group)
        return result

    def tokens(self, tokens):
        return self.add(flit_bytes(tokens, self.padding()))

    def compress(self, data, max_tokens=None):
        self.encoder.max_tokens = max_tokens
        for flit in self.encoder.compress(data):
            self.add(flit, from_encoder=True)

    def literal_fill(self, count):
        """Literal flits of 31 random bytes until count bytes are written."""
        while count > 0:
            take = min(count, MAX_LITERAL)
            self.tokens([Literal(self.random_bytes(take))])
            count -= take

    def random_bytes(self, count):
        return bytes(self.random.randrange(256) for _ in range(count))

    def empty(self):
        self.add(b"\x00" + self.padding()[:FLIT_BYTES - 1])

    def random_flit(self, max_offset=HISTORY_BYTES, min_offset=1, max_length=MAX_COPY,
                    copy_share=0.5, reserved_share=0.0):
        """One flit of random tokens whose copies stay legal."""
        tokens = []
        used = 0
        written = self.written()
        while True:
            room = FLIT_BYTES - used
            if room < 2 or (tokens and self.random.random() < 0.15):
                break
            limit = min(max_offset, self.hist_size, written)
            copy_ok = room >= COPY_BYTES and limit >= min_offset
            if copy_ok and self.random.random() < copy_share:
                length = self.random.randint(1, max_length)
                offset = self.random.randint(min_offset, limit)
                reserved = self.random.randrange(8) if self.random.random() < reserved_share else 0
                tokens.append(Copy(length, offset, reserved))
                used += COPY_BYTES
                written = min(HISTORY_BYTES, written + length)
            else:
                take = self.random.randint(1, min(room - 1, MAX_LITERAL))
                tokens.append(Literal(self.random_bytes(take)))
                used += 1 + take
                written = min(HISTORY_BYTES, written + take)
        self.tokens(tokens)


# -----------------------------------------------------------------------------
# Source data for the encoder
# -----------------------------------------------------------------------------

def text(generator, size):
    """Word text from a small vocabulary, which compresses about 2 to 3 times."""
    letters = "abcdefghijklmnopqrstuvwxyz"
    words = ["".join(generator.choice(letters) for _ in range(generator.randint(2, 9)))
             for _ in range(300)]
    parts = []
    length = 0
    while length < size:
        word = generator.choice(words)
        if generator.random() < 0.05:
            word = str(generator.randrange(100000))
        separator = "\n" if generator.random() < 0.08 else " "
        parts.append(word + separator)
        length += len(word) + 1
    return "".join(parts).encode()[:size]


def cache_lines(generator, count):
    """64-byte lines with a rising address and a few changing fields."""
    lines = bytearray()
    template = bytearray(generator.randrange(256) for _ in range(64))
    address = generator.randrange(1 << 32) & ~63
    for _ in range(count):
        line = bytearray(template)
        line[0:8] = address.to_bytes(8, "little")
        for _ in range(generator.randint(0, 6)):
            line[generator.randrange(8, 64)] = generator.randrange(256)
        if generator.random() < 0.1:
            template = bytearray(line)
        lines += line
        address += 64
    return bytes(lines)


# -----------------------------------------------------------------------------
# Cases, one per testbench run
# -----------------------------------------------------------------------------

# copy lengths of the four-token flits in the sustained workload
WORKLOAD_MIXES = [
    [(8, 8, 8, 9)],
    [(30, 2, 2, 2)],
    [(33, 1, 1, 1)],
    [(23, 3, 3, 3), (3, 3, 3, 24)],
]
WORKLOAD_OFFSET = 4096
CHAIN_FLITS = 600
WINDOW_BYTES = 32
BLOCK_BYTES = 128


def chain_tokens(stream):
    """Three copies that fill the window at the stream position. The second
    repeats the start of the first inside the window, and the other two read
    one 128-byte block at least 384 bytes back, which holds one row of every
    bank."""
    start = stream.position
    block = start // BLOCK_BYTES * BLOCK_BYTES - 4 * BLOCK_BYTES
    first = stream.random.randint(4, 12)
    second = stream.random.randint(1, first)
    third = WINDOW_BYTES - first - second
    first_source = block + stream.random.randint(0, BLOCK_BYTES - first)
    third_source = block + stream.random.randint(0, BLOCK_BYTES - third)
    return [Copy(first, start - first_source), Copy(second, first),
            Copy(third, start + first + second - third_source)]


def external_block(stream, start):
    """A random 128-byte block, 2 to 120 blocks before the one that holds start,
    so that every byte of it is in the history when the window reads it."""
    blocks = stream.random.randint(2, 120)
    return (start // BLOCK_BYTES - blocks) * BLOCK_BYTES


def block_source(stream, block, length):
    return block + stream.random.randint(0, BLOCK_BYTES - length)


def banks(source, length):
    return {(position >> 3) & 15 for position in range(source, source + length)}


def copy_literal_copy(stream):
    """A copy, a literal, a copy that reads the first copy, and a copy."""
    start = stream.position
    block = external_block(stream, start)
    first = stream.random.randint(4, 12)
    literal = stream.random.randint(1, 4)
    second = stream.random.randint(1, first)
    last = WINDOW_BYTES - first - literal - second
    return [Copy(first, start - block_source(stream, block, first)),
            Literal(stream.random_bytes(literal)),
            Copy(second, first + literal),
            Copy(last, start + first + literal + second - block_source(stream, block, last))]


def overlapped_copy_read(stream):
    """A literal, a copy at an offset below its length, a copy that reads the
    first copy past its first offset, and a copy."""
    start = stream.position
    block = external_block(stream, start)
    literal = stream.random.randint(1, 4)
    offset = stream.random.randint(1, literal)
    first = stream.random.randint(offset + 1, 16)
    second = stream.random.randint(1, min(8, first - offset))
    source = start + literal + offset + stream.random.randint(0, first - offset - second)
    end = start + literal + first + second
    last = WINDOW_BYTES - literal - first - second
    return [Literal(stream.random_bytes(literal)),
            Copy(first, offset),
            Copy(second, start + literal + first - source),
            Copy(last, end - block_source(stream, block, last))]


def copy_of_copy_of_copy(stream):
    """A copy, a copy of its first bytes, a copy of the second copy's first
    bytes, and a copy."""
    start = stream.position
    block = external_block(stream, start)
    first = stream.random.randint(4, 12)
    second = stream.random.randint(1, min(first, 10))
    third = stream.random.randint(1, min(second, 8))
    last = WINDOW_BYTES - first - second - third
    return [Copy(first, start - block_source(stream, block, first)),
            Copy(second, first),
            Copy(third, second),
            Copy(last, start + first + second + third - block_source(stream, block, last))]


def far_copy_read(stream):
    """A copy at an offset of 16,352 or more, a copy of its first bytes, and a
    copy from another block on banks that the first does not read."""
    start = stream.position
    first = stream.random.randint(4, 12)
    offset = stream.random.randint(HISTORY_BYTES - WINDOW_BYTES, HISTORY_BYTES)
    second = stream.random.randint(1, first)
    last = WINDOW_BYTES - first - second
    taken = banks(start - offset, first)
    block = external_block(stream, start)
    sources = [source for source in range(block, block + BLOCK_BYTES - last + 1)
               if not banks(source, last) & taken]
    return [Copy(first, offset), Copy(second, first),
            Copy(last, start + first + second - stream.random.choice(sources))]


# Flits that fill one window each, where a copy reads another copy of the
# window in an arrangement other than the one of chain_tokens. The testbench
# measures each stream by the group number in its flitinfo lines.
ARRANGEMENTS = [copy_literal_copy, overlapped_copy_read, copy_of_copy_of_copy, far_copy_read]
ARRANGEMENT_FLITS = 400


def check_window(stream, tokens, most=4, start=None):
    """Up to most tokens that give one aligned window and read no bank at two
    rows outside it. The window starts at the stream position unless start
    is given."""
    start = stream.position if start is None else start
    rows = {}
    position = start
    for token in tokens:
        if isinstance(token, Copy):
            for source in range(position - token.offset, position - token.offset + token.length):
                if source < start:
                    bank = (source >> 3) & 15
                    row = (source % HISTORY_BYTES) >> 7
                    if rows.setdefault(bank, row) != row:
                        raise SystemExit(f"window at {start}: bank {bank} read at rows {rows[bank]} and {row}")
        position += token.output_length
    if start % WINDOW_BYTES or position - start != WINDOW_BYTES or len(tokens) > most:
        raise SystemExit(f"window at {start}: {position - start} bytes from {len(tokens)} tokens")


# -----------------------------------------------------------------------------
# Chains of copies inside one window
# -----------------------------------------------------------------------------

# The window scheduler holds two groups in one window only when the first
# of them, queued, still covers the whole window before. A unit of three
# flits makes that happen: a flit of 64 + head bytes that starts with the
# queue empty, a flit whose first copy, 64 bytes at most, reaches tail bytes
# into the fifth window, and a flit that ends the fifth window. The fifth
# window then holds eight pieces, the copy tail and seven pieces behind it.
CHAIN_UNITS = 320
CHAIN_PIECES = 7

# distinct slot pairs j > s that selects 0, 1 and 2 of RES must compare
CHAIN_PAIRS = (80, 180, 480)


def chain_pieces(stream, start, tail, block, linked):
    """Seven pieces from slot tail to the end of the window at start. Most
    copies read an earlier part of the window, half of them the piece before
    at an offset skewed towards 1, the others at a random offset or at the
    window start. The other copies read the block outside the window, and
    the rest are literals. In a linked unit every piece reads the piece
    before."""

    def outside(slot, length):
        return Copy(length, start + slot - block_source(stream, block, length))

    cuts = sorted(stream.random.sample(range(tail + 1, WINDOW_BYTES), CHAIN_PIECES - 1))
    tokens = []
    slots = [tail] + cuts
    previous = tail
    for slot, end in zip(slots, cuts + [WINDOW_BYTES]):
        length = end - slot
        choice = stream.random.random()
        if linked:
            tokens.append(Copy(length, stream.random.randint(1, previous)))
        elif choice < 0.3:
            tokens.append(Copy(length, stream.random.randint(1, stream.random.randint(1, previous))))
        elif choice < 0.4:
            tokens.append(Copy(length, slot))
        elif choice < 0.65:
            tokens.append(Copy(length, stream.random.randint(1, slot)))
        elif choice < 0.8:
            tokens.append(outside(slot, length))
        else:
            tokens.append(Literal(stream.random_bytes(length)))
        previous = length

    # A flit whose literals do not fit takes outside copies for the longest
    for flit, room in ((range(0, 3), FLIT_BYTES - COPY_BYTES), (range(3, 7), FLIT_BYTES)):
        while sum(len(tokens[index].encode()) for index in flit) > room:
            index = max(flit, key=lambda item: len(tokens[item].encode()))
            tokens[index] = outside(slots[index], tokens[index].output_length)
    return tokens


def chain_unit(stream, linked):
    """Three flits that give five windows, the last of eight pieces. Returns
    the tokens of the last window, with the copy tail as a copy of its own."""
    start = stream.position
    window = start + 4 * WINDOW_BYTES
    block = external_block(stream, window)
    head = stream.random.randint(1, 25)
    tail = stream.random.randint(1, head)
    length = 2 * WINDOW_BYTES - head + tail
    far = external_block(stream, start)
    stream.tokens([Copy(2 * WINDOW_BYTES, start - far - stream.random.randint(0, 64)),
                   Literal(stream.random_bytes(head))])
    offset = window - block_source(stream, block, tail)
    pieces = chain_pieces(stream, window, tail, block, linked)
    stream.tokens([Copy(length, offset)] + pieces[:3])
    stream.tokens(pieces[3:])
    return [Copy(tail, offset)] + pieces


def next_slots(tokens):
    """The slot that each slot of a window reads when that lies in the window,
    else the slot itself, as the RES stage follows it."""
    following = []
    piece_start = 0
    for token in tokens:
        for slot in range(piece_start, piece_start + token.output_length):
            if isinstance(token, Copy) and token.offset <= piece_start:
                following.append(piece_start - token.offset + (slot - piece_start) % token.offset)
            else:
                following.append(slot)
        piece_start += token.output_length
    return following


def chain_stream(stream, units):
    """Chain units, every second one linked, after a one-byte literal flit
    that leaves the scheduler queue empty. For each select of RES the
    generator collects the pairs of a slot and the slot that the select
    compares, as slots x, f^4(x), f^6(x) and f^7(x) of the next-slot map f
    give them, and stops unless chains of every length from 1 to 7 hops
    appear and each select compares enough distinct pairs."""
    stream.literal_fill((-stream.position - 1) % WINDOW_BYTES)
    stream.tokens([Literal(stream.random_bytes(1))])
    compared = [set(), set(), set()]
    lengths = set()
    for index in range(units):
        window = stream.position + 4 * WINDOW_BYTES
        tokens = chain_unit(stream, linked=index % 2 == 0)
        check_window(stream, tokens, most=8, start=window)
        following = next_slots(tokens)
        for slot in range(WINDOW_BYTES):
            path = [slot]
            while following[path[-1]] != path[-1]:
                path.append(following[path[-1]])
            lengths.add(len(path) - 1)
            reached = [path[min(hops, len(path) - 1)] for hops in (0, 4, 6, 7)]
            for select, pair in zip((2, 1, 0), zip(reached, reached[1:])):
                if pair[0] != pair[1]:
                    compared[select].add(pair)
    if not set(range(1, 8)) <= lengths:
        raise SystemExit(f"chain units: chains of {sorted(lengths)} hops only")

    for select, (pairs, need) in enumerate(zip(compared, CHAIN_PAIRS)):
        if len(pairs) < need:
            raise SystemExit(f"chain units: select {select} compares {len(pairs)} slot pairs, "
                             f"fewer than {need}")


def case_workload(seed):
    # Every copy reads at one offset, so the copies of a window read one
    # contiguous range and never meet on a bank at different rows.
    stream = Stream(seed)
    stream.literal_fill(WORKLOAD_OFFSET + 31)
    for mix in WORKLOAD_MIXES:
        for index in range(375):
            lengths = mix[index % len(mix)]
            stream.add(stream.encoder.copy_flit(lengths, WORKLOAD_OFFSET), from_encoder=True)

    # one more four-copy flit ends the output on a window boundary
    total = WINDOW_BYTES + (-stream.position % WINDOW_BYTES)
    lengths = [(total + index) // 4 for index in range(4)]
    stream.add(stream.encoder.copy_flit(lengths, WORKLOAD_OFFSET), from_encoder=True)

    # copy on copy, one window a flit
    for _ in range(CHAIN_FLITS):
        stream.tokens(chain_tokens(stream))

    # copies that read other copies of the window, one stream an arrangement
    for group, arrangement in enumerate(ARRANGEMENTS, 1):
        stream.group = group
        for _ in range(ARRANGEMENT_FLITS):
            tokens = arrangement(stream)
            check_window(stream, tokens)
            stream.tokens(tokens)
    stream.group = 0
    return stream


def case_random(seed):
    stream = Stream(seed)
    generator = random.Random(seed + 1)
    stream.compress(text(generator, 24000))
    stream.compress(cache_lines(generator, 300))
    for _ in range(900):
        if stream.random.random() < 0.03:
            stream.empty()
        else:
            stream.random_flit(reserved_share=0.05)
    stream.compress(text(generator, 6000), max_tokens=4)
    return stream


def case_overlap(seed):
    stream = Stream(seed)
    stream.literal_fill(64)

    # short offsets, most of them shorter than the copy
    for _ in range(500):
        stream.random_flit(max_offset=40, copy_share=0.8)

    # the 30, 2, 2, 3 stream, sources a few windows back
    stream.literal_fill(256)
    for _ in range(400):
        offsets = [stream.random.randint(64, 224) for _ in range(4)]
        stream.tokens([Copy(length, offset) for length, offset in zip((30, 2, 2, 3), offsets)])

    # windows of short pieces that read each other in chains
    chain_stream(stream, CHAIN_UNITS)

    # one-byte literal flits, then a one-byte copy at offset 5
    for _ in range(8):
        for _ in range(8):
            stream.tokens([Literal(stream.random_bytes(1))])
        stream.tokens([Copy(1, 5)])
    return stream


def case_replay(seed):
    stream = Stream(seed)
    generator = random.Random(seed + 1)
    stream.literal_fill(128)
    while len(stream.flits) < 420:
        choice = stream.random.random()
        if choice < 0.15:
            stream.empty()
        elif choice < 0.3:
            stream.compress(text(generator, 120), max_tokens=4)
        else:
            stream.random_flit(max_offset=2048)
    return stream


def case_credits(seed):
    stream = Stream(seed)
    stream.literal_fill(64)
    while len(stream.flits) < 400:
        if stream.random.random() < 0.2:
            stream.empty()
        else:
            stream.random_flit(max_offset=512, max_length=16)
    return stream


def case_longoffset(seed):
    stream = Stream(seed)
    stream.literal_fill(HISTORY_BYTES + 640)

    # copies at the two longest offsets
    for offset in (16000, HISTORY_BYTES):
        for length in (1, 7, 8, 9, 31, 32, 33, 63, 64):
            stream.tokens([Copy(length, offset)])
        for _ in range(16):
            stream.tokens([Copy(stream.random.randint(1, MAX_COPY), offset) for _ in range(4)])

    # A literal writes the start of an 8-byte word, and the copy right after it
    # reads the same physical word 16384 bytes back.
    for start in range(1, 8):
        for length in (1, 8 - start, 16):
            tokens = []
            misalignment = stream.position % 8
            if misalignment:
                tokens.append(Literal(stream.random_bytes(8 - misalignment)))
            tokens.append(Literal(stream.random_bytes(start)))
            tokens.append(Copy(length, HISTORY_BYTES))
            stream.tokens(tokens)
    return stream


def case_malformed(seed):
    stream = Stream(seed, hist_size=4096)

    def normal():
        stream.tokens([Literal(stream.random_bytes(5)), Literal(stream.random_bytes(3))])

    # UNWRITTEN alone, then with BEYOND_SIZE
    stream.tokens([Copy(6, 1)])
    normal()
    stream.tokens([Copy(4, stream.written() + 1)])
    normal()
    stream.tokens([Literal(stream.random_bytes(10)), Copy(7, 5000), Literal(b"ok")])
    normal()
    stream.tokens([Copy(3, stream.written()), Copy(3, stream.written() + 4)])
    normal()

    # BEYOND_SIZE alone once more than 5000 bytes are written, then with
    # UNWRITTEN at the largest offset
    stream.literal_fill(5200)
    stream.tokens([Copy(9, 4096), Copy(9, 4097)])
    normal()
    stream.tokens([Copy(12, HISTORY_BYTES), Literal(b"abc")])
    normal()

    # OVERRUN by a literal and by a copy header at bytes 30 and 31
    for header_at in (30, 31):
        run = header_at - 1
        prefix = Literal(stream.random_bytes(run))
        body = prefix.encode()
        stream.add(body + bytes([2]) + stream.random_bytes(FLIT_BYTES - len(body) - 1))
        normal()
        stream.add(body + bytes([0x85]) + stream.random_bytes(FLIT_BYTES - len(body) - 1))
        normal()
    stream.add(bytes([0x7F]) + stream.random_bytes(FLIT_BYTES - 1))
    normal()

    # the legal neighbours of the overrun cases
    stream.tokens([Literal(stream.random_bytes(29)), Literal(b"z")])
    stream.tokens([Literal(stream.random_bytes(28)), Copy(2, 3)])
    stream.tokens([Literal(stream.random_bytes(26)), Copy(2, 3), Literal(b"y")])

    # From an idle block: one-byte literals, then a 48-byte literal that
    # overruns, and a flit of ten literal bytes right behind
    for singles in (4, 8, 12):
        body = b"".join(Literal(stream.random_bytes(1)).encode() for _ in range(singles))
        stream.add(body + bytes([0x30]) + stream.random_bytes(FLIT_BYTES - len(body) - 1))
        stream.tokens([Literal(stream.random_bytes(10))])

    # Bursts from an idle block: lead flits that keep the parser busy, a flit
    # whose overrunning token starts the group after four or eight tokens,
    # and a normal flit
    starts = [(4, position, False) for position in range(8, 32)]
    starts += [(8, position, False) for position in range(16, 32)]
    starts += [(count, position, True) for count in (4, 8) for position in (30, 31)]
    for count, position, copy_header in starts:
        for _ in range(OVERRUN_LEADS):
            stream.tokens([Literal(stream.random_bytes(1)) for _ in range(8)])
        body = b"".join(token.encode() for token in group_tokens(stream, count, position))
        if copy_header:
            header = 0x80 | stream.random.randrange(64)
        else:
            header = stream.random.randint(FLIT_BYTES - position, 0x7F)
        stream.add(body + bytes([header]) + stream.random_bytes(FLIT_BYTES - position - 1))
        stream.tokens([Literal(stream.random_bytes(10))])
    return stream


OVERRUN_LEADS = 3


def group_tokens(stream, count, size):
    """count tokens of size bytes in all, literals and short copies mixed, so
    that the flit stays within a few output words."""
    sizes = [2] * count
    while sum(sizes) < size:
        sizes[stream.random.randrange(count)] += 1
    tokens = []
    for token_size in sizes:
        if token_size == COPY_BYTES and stream.random.random() < 0.5:
            tokens.append(Copy(stream.random.randint(1, 8), stream.random.randint(1, 64)))
        else:
            tokens.append(Literal(stream.random_bytes(token_size - 1)))
    return tokens


def case_regs(seed):
    # Offsets stay within 1024 so any HIST_SIZE of 1024 or more decodes alike.
    stream = Stream(seed)
    stream.literal_fill(64)
    while len(stream.flits) < 120:
        stream.random_flit(max_offset=1024)
    return stream


def case_resets(seed):
    stream = Stream(seed)
    stream.literal_fill(32)
    while len(stream.flits) < 200:
        if stream.random.random() < 0.1:
            stream.empty()
        else:
            stream.random_flit(max_offset=1024)
    return stream


def case_drains(seed):
    # Every copy of a conflict flit reads the same bank lane at another row,
    # so that its window leaves AGEN in several sub-windows. Offsets stay
    # within 1024 so any HIST_SIZE of 1024 or more decodes alike.
    stream = Stream(seed)
    stream.literal_fill(1024)
    while len(stream.flits) < 1200:
        choice = stream.random.random()
        if choice < 0.6:
            length = stream.random.choice((4, 8))
            rows = stream.random.sample(range(1, 8), 4)
            stream.tokens([Copy(length, 128 * row + length * index) for index, row in enumerate(rows)])
        elif choice < 0.7:
            stream.empty()
        else:
            stream.random_flit(max_offset=1024)
    return stream


CASES = {
    "workload":   case_workload,
    "random":     case_random,
    "overlap":    case_overlap,
    "replay":     case_replay,
    "credits":    case_credits,
    "longoffset": case_longoffset,
    "malformed":  case_malformed,
    "regs":       case_regs,
    "resets":     case_resets,
    "drains":     case_drains,
}


# -----------------------------------------------------------------------------
# Independent check
# -----------------------------------------------------------------------------

def plain_decode(flits, hist_size):
    """Byte-by-byte decode on a flat list, written apart from lzd_model."""
    out = []
    sticky = 0
    info = []
    for flit in flits:
        first = len(out)
        raised = 0
        index = 0
        while index < 32:
            header = flit[index]
            if header == 0:
                break
            if header < 0x80:
                if index + 1 + header > 32:
                    raised |= 1
                    break
                out.extend(flit[index + 1:index + 1 + header])
                index += 1 + header
                continue
            if index + 3 > 32:
                raised |= 1
                break
            count = (header & 0x3F) + 1
            back = ((flit[index + 1] & 0x3F) * 256 + flit[index + 2]) + 1
            zero = False
            if back > min(len(out), 16384):
                raised |= 2
                zero = True
            if back > hist_size:
                raised |= 4
                zero = True
            for _ in range(count):
                out.append(0 if zero else out[len(out) - back])
            index += 3
        sticky |= raised
        info.append((first, len(out) - first, raised))
    return bytes(out), info, sticky


def check(name, stream):
    output, results, sticky = decode_stream(stream.flits, stream.hist_size)
    plain_output, plain_info, plain_sticky = plain_decode(stream.flits, stream.hist_size)
    info = [(result.first, len(result.output), result.status) for result in results]
    if output != plain_output or info != plain_info or sticky != plain_sticky:
        for index, (model, plain) in enumerate(zip(info, plain_info)):
            if model != plain:
                raise SystemExit(f"{name}: flit {index} decodes as {model}, plain decoder {plain}")
        for position, (model, plain) in enumerate(zip(output, plain_output)):
            if model != plain:
                flit = max(index for index, item in enumerate(info) if item[0] <= position)
                raise SystemExit(f"{name}: byte {position} (flit {flit}) is {model:02x}, "
                                 f"plain decoder {plain:02x}")
        raise SystemExit(f"{name}: model and plain decoder differ")
    if bytes(stream.encoder.stream) != output:
        raise SystemExit(f"{name}: encoder history differs from the decoded output")
    if len(stream.flits) > MAX_FLITS:
        raise SystemExit(f"{name}: {len(stream.flits)} flits, more than {MAX_FLITS}")
    for flit in stream.flits:
        if len(flit) != FLIT_BYTES:
            raise SystemExit(f"{name}: flit of {len(flit)} bytes")
    return output, results, sticky


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def write_case(directory, name, stream, output, results, sticky):
    base = os.path.join(directory, name)
    with open(base + ".flits.hex", "w") as handle:
        for flit in stream.flits:
            handle.write(bytes(reversed(flit)).hex() + "\n")
    with open(base + ".bytes.hex", "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in output))
    with open(base + ".flitinfo.hex", "w") as handle:
        for result, group in zip(results, stream.groups):
            handle.write(f"{result.first:08x}{len(result.output):04x}{result.status:02x}{group:02x}\n")
    with open(base + ".params.hex", "w") as handle:
        for value in (len(stream.flits), len(output), stream.hist_size, sticky):
            handle.write(f"{value:08x}\n")


def status_text(bits):
    names = [name for bit, name in ((OVERRUN, "OVERRUN"), (UNWRITTEN, "UNWRITTEN"),
                                    (BEYOND_SIZE, "BEYOND_SIZE")) if bits & bit]
    return ",".join(names) or "-"


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("out", nargs="?", default=os.path.join(here, "..", "tests", "cases"))
    parser.add_argument("--case", action="append", dest="names", choices=list(CASES))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-only", action="store_true")
    arguments = parser.parse_args()
    arguments.names = arguments.names or list(CASES)

    if not arguments.check_only:
        os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        if name not in CASES:
            raise SystemExit(f"unknown case {name}")
        stream = CASES[name](arguments.seed * 1000 + list(CASES).index(name))
        output, results, sticky = check(name, stream)
        if not arguments.check_only:
            write_case(arguments.out, name, stream, output, results, sticky)
        print(f"{name:<11} {len(stream.flits):5d} flits {len(output):7d} bytes "
              f"HIST_SIZE {stream.hist_size:5d} status {status_text(sticky)}")


if __name__ == "__main__":
    main()
