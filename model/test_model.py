# -----------------------------------------------------------------------------
# test_model.py   Hand-written token cases for the reference decoder
# -----------------------------------------------------------------------------

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lzd_model import (BAD_ACK, BEYOND_SIZE, CAPTURE_WINDOW, CFG_PERIOD_PS, CORE_PERIOD_PS,  # noqa: E402
                       NO_CREDIT, OVERRUN, UNWRITTEN, Copy, Decoder, Encoder,
                       Literal, StatusCrossing, clear_latency_ps, decode_stream,
                       flit_bytes, parse_flit, read_margin_ps)


def flit(*parts):
    """Raw flit from byte strings, padded with zeros to 32 bytes."""
    body = b"".join(parts)
    assert len(body) <= 32
    return body + bytes(32 - len(body))


def decode(*flits, hist_size=16384):
    return decode_stream(list(flits), hist_size)


# -----------------------------------------------------------------------------
# Normal tokens
# -----------------------------------------------------------------------------

def test_literal_run():
    output, results, status = decode(flit(b"\x03abc"))
    assert output == b"abc"
    assert (results[0].first, results[0].status, status) == (0, 0, 0)


def test_copy_fields():
    # len = b0[5:0] + 1, offset = {b1[5:0], b2} + 1
    tokens, overrun = parse_flit(flit(b"\xbf\x3f\xff"))
    assert tokens == [Copy(64, 16384)] and not overrun
    tokens, _ = parse_flit(flit(b"\x80\x00\x00"))
    assert tokens == [Copy(1, 1)]


def test_copy_reads_back():
    output, _, status = decode(flit(b"\x04abcd", b"\x81\x00\x02"))
    assert output == b"abcdbc"
    assert status == 0


def test_overlap_repeats_last_offset_bytes():
    # offset 2, length 7 repeats "xy"
    output, _, _ = decode(flit(b"\x02xy", b"\x86\x00\x01"))
    assert output == b"xy" + b"xyxyxyx"


def test_offset_one_repeats_one_byte():
    output, _, _ = decode(flit(b"\x01q", b"\xbf\x00\x00"))
    assert output == b"q" * 65


def test_end_byte_ignores_the_rest():
    output, _, status = decode(flit(b"\x01a\x00\x03bcd\x81\x00\x00"))
    assert output == b"a"
    assert status == 0


def test_empty_flit():
    output, results, status = decode(flit(b"\x02hi"), flit(b"\x00\x05junk"), flit(b"\x81\x00\x01"))
    assert output == b"hihi"
    assert [(r.first, len(r.output)) for r in results] == [(0, 2), (2, 0), (2, 2)]
    assert status == 0


def test_tokens_ending_at_byte_32_need_no_end_byte():
    body = b"\x1d" + bytes(range(1, 30)) + b"\x01\xee"
    assert len(body) == 32
    output, _, status = decode(body)
    assert output == bytes(range(1, 30)) + b"\xee"
    assert status == 0


def test_reserved_bits_are_ignored():
    output, _, _ = decode(flit(b"\x02xy", b"\xc1\xc0\x01"))
    assert output == b"xyxy"


def test_copies_chain_across_flits():
    output, _, _ = decode(flit(b"\x03abc"), flit(b"\x82\x00\x02", b"\x81\x00\x05"))
    assert output == b"abc" + b"abc" + b"ab"


def test_copy_reads_an_earlier_copy_of_the_same_window():
    # 8 bytes from 1,600, 5 bytes from 2,048 (the start of the first copy),
    # 19 bytes from 1,620
    written = bytes((position * position + 3 * position) % 251 for position in range(2048))
    decoder = Decoder()
    for start in range(0, 2048, 31):
        chunk = written[start:start + 31]
        decoder.decode_flit(flit(bytes([len(chunk)]), chunk))
    result = decoder.decode_flit(flit(b"\x87\x01\xbf\x84\x00\x07\x92\x01\xb8\x00"))
    assert result.output == written[1600:1608] + written[1600:1605] + written[1620:1639]
    assert (result.first, result.status) == (2048, 0)


def test_history_wraps_at_16384():
    filler = [flit(b"\x1f" + bytes([index % 251]) * 31) for index in range(529)]
    decoder = Decoder()
    for item in filler:
        decoder.decode_flit(item)
    assert decoder.position == 529 * 31
    start = decoder.position - 16384
    expected = bytes((position // 31) % 251 for position in range(start, start + 5))
    result = decoder.decode_flit(flit(b"\x84\x3f\xff"))
    assert result.output == expected
    assert result.status == 0


# -----------------------------------------------------------------------------
# Malformed tokens
# -----------------------------------------------------------------------------

@pytest.mark.parametrize("prefix_run", [27, 28, 29, 30])
def test_literal_overrun(prefix_run):
    # header at byte prefix_run + 1 asks for 3 bytes
    prefix = bytes([prefix_run]) + b"p" * prefix_run
    output, results, status = decode(flit(prefix, b"\x03"))
    fits = prefix_run + 1 + 1 + 3 <= 32
    assert status == (0 if fits else OVERRUN)
    assert output[:prefix_run] == b"p" * prefix_run


@pytest.mark.parametrize("header_at", [30, 31])
def test_copy_header_overrun(header_at):
    prefix = bytes([header_at - 1]) + b"p" * (header_at - 1)
    output, results, status = decode(flit(prefix, b"\x85"))
    assert status == OVERRUN
    assert results[0].status == OVERRUN
    assert output == b"p" * (header_at - 1)


def test_copy_header_at_29_fits():
    prefix = bytes([28]) + b"p" * 28
    output, _, status = decode(flit(prefix, b"\x81\x00\x00"))
    assert status == 0
    assert output == b"p" * 30


def test_literal_header_at_0_beyond_flit():
    output, _, status = decode(flit(b"\x7f"))
    assert (output, status) == (b"", OVERRUN)


@pytest.mark.parametrize("singles", [4, 8, 12])
def test_overrun_after_one_byte_literals(singles):
    body = b"".join(bytes([1, value]) for value in range(singles))
    output, results, status = decode(flit(body, b"\x30", b"\xee" * (31 - len(body))),
                                     flit(b"\x0a", b"k" * 10))
    assert output == bytes(range(singles)) + b"k" * 10
    assert [(r.first, len(r.output), r.status) for r in results] == [(0, singles, OVERRUN), (singles, 10, 0)]


def test_overrun_discards_rest_then_next_flit_is_normal():
    prefix = bytes([29]) + b"p" * 29
    output, results, status = decode(flit(prefix, b"\x02"), flit(b"\x01z"))
    assert output == b"p" * 29 + b"z"
    assert [r.status for r in results] == [OVERRUN, 0]
    assert status == OVERRUN


def test_unwritten_outputs_zeros():
    output, results, status = decode(flit(b"\x02ab", b"\x83\x00\x02"), flit(b"\x01c"))
    assert output == b"ab" + bytes(4) + b"c"
    assert results[0].status == UNWRITTEN


def test_unwritten_counts_bytes_before_the_copy_in_the_same_flit():
    output, _, status = decode(flit(b"\x03abc", b"\x81\x00\x02"))
    assert output == b"abcab"
    assert status == 0


def test_zeros_enter_the_history():
    output, _, _ = decode(flit(b"\x81\x00\x00", b"\x01x", b"\x81\x00\x01"))
    assert output == b"\x00\x00x\x00x"


def test_beyond_size():
    filler = [flit(b"\x1f" + b"f" * 31) for _ in range(140)]
    decoder = Decoder(hist_size=4096)
    for item in filler:
        decoder.decode_flit(item)
    legal = decoder.decode_flit(flit(b"\x82\x0f\xff"))
    beyond = decoder.decode_flit(flit(b"\x82\x10\x00", b"\x01k"))
    assert (legal.output, legal.status) == (b"fff", 0)
    assert (beyond.output, beyond.status) == (b"\x00\x00\x00k", BEYOND_SIZE)


def test_unwritten_and_beyond_size_at_once():
    output, results, status = decode(flit(b"\x01a", b"\x81\x13\x87"), hist_size=4096)
    assert output == b"a\x00\x00"
    assert results[0].status == UNWRITTEN | BEYOND_SIZE


def test_status_is_sticky_over_the_stream():
    output, _, status = decode(flit(b"\x80\x00\x00"), flit(b"\x7f"), flit(b"\x01a"))
    assert status == UNWRITTEN | OVERRUN
    assert output == b"\x00a"


# -----------------------------------------------------------------------------
# Encoder round trip
# -----------------------------------------------------------------------------

def test_flit_bytes_adds_end_byte():
    assert flit_bytes([Literal(b"ab")]) == b"\x02ab" + bytes(29)
    with pytest.raises(ValueError):
        flit_bytes([Literal(b"a" * 31), Copy(1, 1)])


@pytest.mark.parametrize("max_tokens", [None, 4])
def test_encoder_round_trip(max_tokens):
    data = (b"the quick brown fox jumps over the lazy dog " * 40
            + bytes(range(256)) + b"abababababababababab" * 10)
    encoder = Encoder(max_tokens=max_tokens, pad="random", seed=3)
    flits = encoder.compress(data)
    output, _, status = decode_stream(flits)
    assert output == data
    assert status == 0
    assert len(flits) < len(data) // 32
    if max_tokens:
        assert all(len(parse_flit(item)[0]) <= max_tokens for item in flits)


# -----------------------------------------------------------------------------
# STATUS clear
# -----------------------------------------------------------------------------

PHASES = [0.0, 1.0, 170.0, 339.0, 500.0, 677.0]
WRITE_EDGE = 4


def first_core_edge_after(model, time):
    index = 0
    while model.core_edge(index) <= time:
        index += 1
    return index


def clear_edge(model):
    assert len(model.clear_edges) >= 1
    return model.clear_edges[0]


def test_clear_latency_fits_the_earliest_read():
    assert clear_latency_ps() == 2712
    assert read_margin_ps() == 1610


@pytest.mark.parametrize("phase", PHASES)
@pytest.mark.parametrize("late", [False, True])
def test_read_after_ack_reads_cleared(phase, late):
    first = first_core_edge_after(StatusCrossing(core_phase=phase), WRITE_EDGE * CFG_PERIOD_PS)
    model = StatusCrossing(core_phase=phase, late_core={first, first + 1} if late else (),
                           late_cfg={WRITE_EDGE + 1} if late else ())
    model.run(12 * CFG_PERIOD_PS, writes={WRITE_EDGE: NO_CREDIT}, events={2: NO_CREDIT | BAD_ACK})
    assert model.read(WRITE_EDGE) == NO_CREDIT | BAD_ACK
    assert model.read(WRITE_EDGE + 4) == BAD_ACK
    assert model.core_edge(clear_edge(model)) - WRITE_EDGE * CFG_PERIOD_PS <= clear_latency_ps() + CAPTURE_WINDOW


@pytest.mark.parametrize("phase", PHASES)
@pytest.mark.parametrize("offset, kept", [(-1, False), (0, True), (1, True)])
def test_event_at_clear_edge_is_kept(phase, offset, kept):
    probe = StatusCrossing(core_phase=phase).run(12 * CFG_PERIOD_PS, writes={WRITE_EDGE: OVERRUN})
    edge = clear_edge(probe)
    model = StatusCrossing(core_phase=phase)
    model.run(12 * CFG_PERIOD_PS, writes={WRITE_EDGE: OVERRUN}, events={edge + offset: OVERRUN})
    assert bool(model.sticky_after(edge + 2) & OVERRUN) == kept


@pytest.mark.parametrize("phase", PHASES)
def test_two_writes_at_fastest_timing_clear_in_order(phase):
    second = WRITE_EDGE + 4
    between = first_core_edge_after(StatusCrossing(core_phase=phase), (WRITE_EDGE + 1) * CFG_PERIOD_PS)
    model = StatusCrossing(core_phase=phase)
    model.run(16 * CFG_PERIOD_PS, writes={WRITE_EDGE: OVERRUN | UNWRITTEN, second: UNWRITTEN},
              events={2: OVERRUN | UNWRITTEN, between: OVERRUN | UNWRITTEN})
    assert len(model.clear_edges) == 2
    assert model.read(second) == OVERRUN | UNWRITTEN
    assert model.read(second + 4) == OVERRUN


@pytest.mark.parametrize("phase", PHASES)
def test_clear_at_start_edge_keeps_the_event(phase):
    probe = StatusCrossing(core_phase=phase).run(12 * CFG_PERIOD_PS, writes={WRITE_EDGE: OVERRUN})
    edge = clear_edge(probe)
    model = StatusCrossing(core_phase=phase)
    model.run(12 * CFG_PERIOD_PS, writes={WRITE_EDGE: OVERRUN}, events={2: BAD_ACK, edge: OVERRUN},
              starts={edge})
    assert model.sticky_after(edge + 1) == OVERRUN


@pytest.mark.parametrize("phase", PHASES)
@pytest.mark.parametrize("write_to_rise_ps", [3000, 700, 300, 1, -1, -400, -1500, -4000])
def test_core_reset_drops_older_clears(phase, write_to_rise_ps):
    write_time = WRITE_EDGE * CFG_PERIOD_PS
    rise = write_time + write_to_rise_ps
    assert_time = rise - 4 * CORE_PERIOD_PS
    model = StatusCrossing(core_phase=phase)
    rise_edge = first_core_edge_after(model, rise)
    early_event = rise_edge + 4
    model.run(14 * CFG_PERIOD_PS, writes={WRITE_EDGE: NO_CREDIT}, events={2: BAD_ACK, early_event: NO_CREDIT},
              core_resets=[(assert_time, rise)])
    assert model.sticky_after(early_event - 1) == 0
    assert model.sticky_after(early_event) == NO_CREDIT
    if write_to_rise_ps > 0:
        assert model.sticky_after(early_event + 10) == NO_CREDIT
    if write_to_rise_ps <= -4000:
        assert model.sticky_after(early_event + 10) == 0


@pytest.mark.parametrize("phase", PHASES)
@pytest.mark.parametrize("reset_after_ps", [1, 2500, 4999, 12000])
def test_cfg_reset_keeps_bits_and_completed_clear(phase, reset_after_ps):
    write_time = WRITE_EDGE * CFG_PERIOD_PS
    resets = [(write_time + reset_after_ps, write_time + reset_after_ps + 4 * CFG_PERIOD_PS)]
    model = StatusCrossing(core_phase=phase)
    model.run(20 * CFG_PERIOD_PS, writes={WRITE_EDGE: OVERRUN}, events={2: OVERRUN | BAD_ACK},
              cfg_resets=resets)
    assert model.sticky_after(first_core_edge_after(model, 19 * CFG_PERIOD_PS)) == BAD_ACK
    assert len(model.clear_edges) == 2


@pytest.mark.parametrize("phase", PHASES)
@pytest.mark.parametrize("mask_misses_reset", [False, True])
def test_cfg_reset_applies_no_clear(phase, mask_misses_reset):
    model = StatusCrossing(core_phase=phase, mask_misses_reset=mask_misses_reset)
    model.run(20 * CFG_PERIOD_PS, writes={1: OVERRUN}, events={12: OVERRUN | BAD_ACK},
              cfg_resets=[(6.5 * CFG_PERIOD_PS, 10.5 * CFG_PERIOD_PS)])
    assert model.sticky_after(first_core_edge_after(model, 19 * CFG_PERIOD_PS)) == OVERRUN | BAD_ACK


@pytest.mark.parametrize("phase", PHASES)
@pytest.mark.parametrize("cfg_phase", [0.0, 2500.0, 4900.0])
@pytest.mark.parametrize("start", [dict(toggle=1, mask=0x3F, stage1=0, stage2=1, seen=0, status=0x3F),
                                   dict(toggle=0, mask=0x3F, stage1=1, stage2=0, seen=1, status=0x15),
                                   dict(toggle=1, mask=0x2A, stage1=1, stage2=1, seen=1, status=0)])
def test_both_resets_apply_no_unwritten_clear(phase, cfg_phase, start):
    core_rise = 4 * CORE_PERIOD_PS + 10
    model = StatusCrossing(core_phase=phase, cfg_phase=cfg_phase, power_up=start)
    rise_edge = first_core_edge_after(model, core_rise)
    events = {edge: STATUS_ALL for edge in range(rise_edge + 4, rise_edge + 40)}
    model.run(12 * CFG_PERIOD_PS, events=events,
              core_resets=[(0, core_rise)], cfg_resets=[(0, 4 * CFG_PERIOD_PS)])
    assert model.sticky_after(rise_edge + 3) == 0
    for edge in range(rise_edge + 4, rise_edge + 40):
        assert model.sticky_after(edge) == STATUS_ALL


STATUS_ALL = OVERRUN | UNWRITTEN | BEYOND_SIZE | NO_CREDIT | BAD_ACK | (1 << 3)
