# ============================================================================
# test_parts.py : scanner, lane units, frames, framing and packets
# ============================================================================

import random
import struct
import zlib

import deflate_writer as dw
from cheju_model import codes
from cheju_model.card import ObjectIn, decode, run_card
from cheju_model.frames import build_frames, object_frames, parse_frame
from cheju_model.framing import run_framing
from cheju_model.host import object_packets, packet_words
from cheju_model.lane import parse_units, run_lane
from cheju_model.scanner import prefilter_at, prefilter_positions, scan, validate


# ----------------------------------------------------------------------------
# Scanner
# ----------------------------------------------------------------------------
def test_prefilter_matches_reference():
    rng = random.Random(7)
    data = rng.randbytes(6000)
    slow = [p for p in range(len(data) * 8) if prefilter_at(data, p)]
    assert prefilter_positions(data) == slow
    assert 3 <= 10000 * len(slow) / (len(data) * 8) <= 20


def test_every_true_dynamic_block_validates():
    rng = random.Random(8)
    text = bytes(rng.choice(b"abcdefgh ") for _ in range(200000))
    engine = zlib.compressobj(6, zlib.DEFLATED, 31, 8)
    stream = engine.compress(text) + engine.flush()
    lane = run_lane(stream)
    starts = [block[1] for block in lane.blocks if block[0] == "dynamic"]
    assert len(starts) >= 3
    passes = set(prefilter_positions(stream))
    for start in starts:
        assert start in passes
        assert validate(stream, start)[0]


def test_scan_gap_when_queue_overflows():
    # Many complete headers packed close together swamp both validators
    header = dw.BitWriter()
    tokens = dw.greedy_tokens(b"header " * 40)
    dw.write_header(header, 0, 2)
    dw.write_table_header(header, *dw.block_lengths(tokens))
    chunk = header.getvalue()
    data = chunk * 400
    result = scan([data])
    assert result.objects[0].gaps > 0
    assert result.gaps == result.objects[0].gaps


def test_seg_min_rule():
    stream = open_case("multi_member.gz")
    near = scan([stream], seg_min=1024).objects[0].segments
    far = scan([stream], seg_min=8192).objects[0].segments
    assert len(near) > len(far)
    for segments, seg_min in ((near, 1024), (far, 8192)):
        assert all(b - a >= 8 * seg_min for a, b in zip(segments, segments[1:]))


def open_case(name):
    import os
    from conftest import CASES
    with open(os.path.join(CASES, name), "rb") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Lane units
# ----------------------------------------------------------------------------
def test_unit_encoding():
    writer = dw.BitWriter()
    literals = list(b"abc")
    dw.fixed_block(writer, literals + [(258, 3)], 1)
    data = b"abc" + b"abc" * 86
    stream = dw.gzip_member(writer.getvalue(), data)
    units = run_lane(stream, base=800).units
    assert units[0] == 0x198                        # MEMBER_START
    assert units[1:4] == [0x61, 0x62, 0x63]
    assert units[4:7] == [0x100, 0x02, 0xFF]        # distance 3, length 258
    assert units[7] == 0x180                        # EOB
    assert units[8] == 0x1A0                        # MEMBER_END
    assert bytes(units[9:13]) == struct.pack("<I", zlib.crc32(data))
    assert units[-1] == 0x1A8                       # OBJECT_DONE
    tokens = parse_units(units)
    assert tokens[4] == ("match", 258, 3)


def test_error_payload_is_stream_position():
    stream = open_case("bad_hlit.gz")
    units = run_lane(stream, base=0x12345678).units
    assert units[-6] == 0x1B0
    assert units[-5] == codes.ST_BAD_COUNTS
    assert int.from_bytes(bytes(units[-4:]), "little") == 0x12345678 + 83


def test_distance_32768_unit():
    stream = open_case("dist_32768.gz")
    units = run_lane(stream).units
    assert 0x17F in units
    index = units.index(0x17F)
    assert units[index + 1] == 0xFF


def test_hit_after_member_header():
    result, trace = decode(open_case("multi_member.gz"))
    assert result.status == codes.ST_OK
    hits = [line for line in trace if line.endswith("hit")]
    assert hits
    for line in hits:
        start = int(line.split()[7])
        assert (start - 80) % 8 == 0


def test_pass_of_false_segment():
    for name in ("literal_headers.gz", "stored_headers.gz"):
        result, trace = decode(open_case(name))
        assert result.status == codes.ST_OK
        assert any(line.endswith("pass") for line in trace)


# ----------------------------------------------------------------------------
# Pass points inside blocks and member headers
# ----------------------------------------------------------------------------
def units_before_pass(units):
    return units[:units.index(codes.unit_ctl(codes.CTL_PASS))]


def test_pass_inside_fixed_block_symbols():
    writer = dw.BitWriter()
    dw.fixed_block(writer, list(b"abc") + [(258, 3)], 1)
    data = b"abc" * 87
    stream = dw.gzip_member(writer.getvalue(), data)
    match = 80 + 3 + 3 * 8
    distance = match + 8

    # A target inside the length symbol comes before the distance symbol
    units = run_lane(stream, targets=[(match + 2, 6)]).units
    assert units_before_pass(units) == [0x198, 0x61, 0x62, 0x63]
    assert units[4:6] == [0x190, 6]

    # A target inside the distance symbol comes before the end-of-block code
    units = run_lane(stream, targets=[(distance + 1, 6)]).units
    assert units_before_pass(units)[-3:] == [0x100, 0x02, 0xFF]


def test_pass_inside_stored_block():
    data = bytes(range(40))
    writer = dw.BitWriter()
    dw.stored_block(writer, data, 1)
    stream = dw.gzip_member(writer.getvalue(), data)
    first_byte = 80 + 8 + 32
    units = run_lane(stream, targets=[(first_byte + 8 * 10 + 3, 2)]).units
    assert units_before_pass(units) == [0x198] + list(data[:11])


def test_pass_inside_member_name():
    writer = dw.BitWriter()
    dw.fixed_block(writer, list(b"body"), 1)
    header = dw.gzip_header(name=b"a member name")
    stream = header + writer.getvalue() + struct.pack("<II", zlib.crc32(b"body"), 4)
    units = run_lane(stream, targets=[(80 + 8 * 4 + 5, 3)]).units
    assert units[:3] == [0x190, 3, 0x198]


def test_target_in_code_lengths_of_a_rejected_table_is_passed():
    tokens = dw.greedy_tokens(b"a table whose literal/length code is incomplete")
    lit_lengths, dist_lengths = dw.block_lengths(tokens)
    used = [symbol for symbol in range(256) if lit_lengths[symbol]]
    lit_lengths[used[0]] = 0
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 2)
    dw.write_table_header(writer, lit_lengths, dist_lengths)
    lengths_end = 80 + writer.count
    stream = dw.gzip_member(writer.getvalue() + bytes(64), b"")
    result = run_lane(stream, targets=[(lengths_end - 1, 4), (lengths_end, 5)])
    assert result.error[0] == codes.ST_BAD_LITLEN_CODE
    assert result.error[1] < lengths_end - 1
    assert result.passed == [4]
    assert result.units[-8:-6] == [0x190, 4]


def test_empty_distance_code_at_the_end_is_a_truncation():
    literals = list(b"an empty distance code and a length at the end")
    lit_lengths, _ = dw.block_lengths(literals + [(5, 4)])
    codes_lit = dw.canonical_codes(lit_lengths)
    writer = dw.BitWriter()
    dw.write_header(writer, 1, 2)
    dw.write_table_header(writer, lit_lengths, [0])
    for byte in literals:
        writer.code(codes_lit[byte], lit_lengths[byte])
    writer.code(codes_lit[259], lit_lengths[259])
    end = 80 + writer.count
    stream = dw.gzip_header() + writer.getvalue() + bytes(8)
    assert run_lane(stream, end=end).error == (codes.ST_TRUNCATED, end)
    assert run_lane(stream, end=end + 1).error == (codes.ST_BAD_SYMBOL, end)


def test_truncation_in_cut_object_reports_framing_status():
    stream = open_case("trunc_block.gz")
    card = run_card([ObjectIn(5, stream, status=codes.ST_FRAME_LOSS)])
    assert card.objects[0].status == codes.ST_FRAME_LOSS
    assert card.objects[0].error_offset != codes.NO_OFFSET


def test_sequence_and_lane_continue_across_objects():
    objects = [ObjectIn(index, open_case("text_l6_m8.gz")) for index in range(5)]
    card = run_card(objects)
    seqs = [int(line.split()[1]) for line in card.trace]
    assert sorted(seqs) == list(range(len(seqs)))
    for line in card.trace:
        fields = line.split()
        assert int(fields[3]) == int(fields[1]) % 8


# ----------------------------------------------------------------------------
# Frames and framing
# ----------------------------------------------------------------------------
def test_frame_padding_and_fcs():
    frames = build_frames([(7, b"\x1f\x8b" + bytes(18), False)], 1484)
    assert len(frames) == 1
    assert len(frames[0]) == 64
    frame, reason = parse_frame(frames[0])
    assert reason is None and frame.payload == b"\x1f\x8b" + bytes(18)
    assert frame.first and frame.last
    bad = bytearray(frames[0])
    bad[30] ^= 1
    assert parse_frame(bytes(bad)) == (None, "fcs")


def items_for(obj_id, stream, size=500, drop=()):
    frames = object_frames(obj_id, stream, size)
    return [{"frame": frame.to_bytes(), "lost": index in drop}
            for index, frame in enumerate(frames)]


def test_framing_rules():
    stream = open_case("text_l6_m8.gz")
    ok = run_framing(items_for(1, stream))
    assert [(o.id, o.status, o.data == stream) for o in ok.objects] == [(1, 0, True)]

    middle = run_framing(items_for(2, stream, drop=(3,)) + items_for(3, stream))
    assert [(o.id, o.status) for o in middle.objects] == [
        (2, codes.ST_FRAME_LOSS), (3, codes.ST_OK)]
    assert middle.counters["FRAMES_DISCARDED"] > 0

    first_lost = run_framing(items_for(4, stream, drop=(0,)))
    assert [(o.id, o.status, len(o.data)) for o in first_lost.objects] == [
        (4, codes.ST_FRAME_LOSS, 0)]

    last_lost = run_framing(items_for(5, stream, drop=(len(stream) // 500,))
                            + [{"idle": 200000}])
    assert [(o.id, o.status) for o in last_lost.objects] == [(5, codes.ST_FRAME_LOSS)]

    paused = run_framing(items_for(6, stream, drop=(len(stream) // 500,))
                         + [{"idle": 200000, "paused": True}])
    assert paused.objects == []

    link = run_framing(items_for(7, stream)[:4] + [{"link_down": True}, {"link_up": True}]
                       + items_for(7, stream)[4:] + items_for(8, stream))
    assert [(o.id, o.status) for o in link.objects] == [
        (7, codes.ST_LINK_DOWN), (8, codes.ST_OK)]
    assert link.events == [(codes.EVT_LINK_DOWN, 7),
                           (codes.EVT_LINK_UP, codes.NO_OBJECT)]

    flush = run_framing(items_for(9, stream)[:3] + [{"flush": True}]
                        + items_for(9, stream)[3:] + items_for(10, stream))
    assert [(o.id, o.status) for o in flush.objects] == [
        (9, codes.ST_FLUSH), (10, codes.ST_OK)]


def test_flush_event_names_open_object():
    stream = open_case("text_l6_m8.gz")
    cut = run_framing([{"flush": True}] + items_for(13, stream)[:3] + [{"flush": True}]
                      + items_for(14, stream))
    assert cut.events == [(codes.EVT_FLUSH, codes.NO_OBJECT), (codes.EVT_FLUSH, 13)]
    assert [(o.id, o.status) for o in cut.objects] == [(13, codes.ST_FLUSH), (14, codes.ST_OK)]

    between = run_framing(items_for(15, stream) + [{"flush": True}])
    assert between.events == [(codes.EVT_FLUSH, codes.NO_OBJECT)]

    early = run_framing(items_for(16, stream)[:1] + [{"flush": True, "started": False}])
    assert early.events == [(codes.EVT_FLUSH, codes.NO_OBJECT)]
    assert [(o.id, o.status) for o in early.objects] == [(16, codes.ST_FLUSH)]

    wide = run_framing(items_for(0xFFFFFFFE, stream)[:2] + [{"flush": True},
                                                             {"flush": True}])
    assert wide.events == [(codes.EVT_FLUSH, 0xFFFFFFFE), (codes.EVT_FLUSH, codes.NO_OBJECT)]


def test_short_last_frame_padding_discarded():
    stream = open_case("empty.gz")
    result = run_framing(items_for(11, stream))
    assert result.objects[0].data == stream
    card = run_card(result.objects)
    assert card.objects[0].status == codes.ST_OK


# ----------------------------------------------------------------------------
# Host packets
# ----------------------------------------------------------------------------
def test_packets_after_crc_mismatch():
    result, _ = decode(open_case("bad_crc_first_of_two.gz"), obj_id=3)
    packets = object_packets(result)
    kinds = [kind for kind, _ in packets]
    assert kinds[0] == codes.PK_OBJECT_START and kinds[-1] == codes.PK_OBJECT_END
    assert kinds.count(codes.PK_MEMBER_END) == 1
    data = b"".join(payload for kind, payload in packets if kind == codes.PK_DATA)
    assert data == result.output and len(data) == 25000
    assert all(len(payload) <= 1020 for kind, payload in packets if kind == codes.PK_DATA)
    status = struct.unpack("<IIII", packets[-1][1])[1]
    assert status == codes.ST_BAD_CRC
    words = packet_words(packets[-1])
    assert words[0] == (codes.PK_OBJECT_END << 28) | 16


def test_speculative_lane_matches_head_lane():
    stream = open_case("text_l6_m8.gz")
    head = run_lane(stream)
    starts = [block[1] for block in head.blocks if block[0] == "dynamic"][1:]
    assert starts
    for start in starts:
        with_target = run_lane(stream, targets=[(start, 9)])
        assert with_target.terminal == "hit" and with_target.hit_slot == 9
        cut = len(with_target.units) - 2
        speculative = run_lane(stream, start, obj_start=False)
        assert speculative.units == head.units[cut:]


def test_mutated_streams_agree_with_zlib():
    from cheju_model.reference import inflate
    rng = random.Random(99)
    bases = []
    for level, strategy in ((1, 0), (6, 0), (6, zlib.Z_FIXED), (0, 0), (6, zlib.Z_RLE)):
        data = bytes(rng.choice(b"abcdefgh \n") for _ in range(rng.randint(200, 3000)))
        engine = zlib.compressobj(level, zlib.DEFLATED, 31, 8, strategy)
        bases.append(engine.compress(data) + engine.flush())
    for _ in range(300):
        stream = bytearray(rng.choice(bases))
        if rng.random() < 0.7:
            index = rng.randrange(10, len(stream))
            stream[index] ^= 1 << rng.randrange(8)
        else:
            stream = stream[:rng.randrange(len(stream))]
        result, _ = decode(bytes(stream))
        reference = inflate(bytes(stream))
        assert (result.status == codes.ST_OK) == reference.ok
        if reference.ok:
            assert result.output == reference.output
        else:
            assert result.output.startswith(reference.partial)


def test_corrupt_frame_counts_fcs_error():
    stream = open_case("one_byte.gz")
    items = items_for(12, stream, size=8)
    items[1]["corrupt"] = True
    result = run_framing(items)
    assert result.counters["RX_FCS_ERRORS"] == 1
    assert [(o.id, o.status) for o in result.objects] == [(12, codes.ST_FRAME_LOSS)]


# ----------------------------------------------------------------------------
# Lane cycle view
# ----------------------------------------------------------------------------
def lane_tokens(stream):
    return run_lane(stream, tokens=True, stats=True)


def test_lane_tokens_carry_every_cycle():
    stream = open_case("text_l6_m8.gz")
    lane = lane_tokens(stream)
    assert lane.tokens[0][0] == "lane_start"
    assert lane.tokens[-1][1] == len(lane.units)
    assert abs(sum(token[2] for token in lane.tokens) - sum(step[1] for step in lane.steps)) < 1e-6
    ends = [token[1] for token in lane.tokens]
    assert ends == sorted(ends)


def test_lane_header_and_table_costs():
    from cheju_model import lane as lane_module
    data = zlib.decompress(open_case("text_l6_m8.gz"), 31)[:20000]
    engine = zlib.compressobj(6, zlib.DEFLATED, -15)
    body = engine.compress(data) + engine.flush()
    header = dw.gzip_header(name=b"cycles.bin")
    lane = lane_tokens(dw.gzip_member(body, data, header))
    costs = {kind: cycles for kind, _, cycles, _ in lane.tokens if kind != "literal"}
    assert costs["member_header"] == (lane_module.CYCLE_HEADER_BASE
                                      + lane_module.CYCLE_HEADER_BYTE * len(header))
    assert costs["trailer"] == lane_module.CYCLE_TRAILER
    build = [token for token in lane.tokens if token[0] == "table_build"]
    assert len(build) == 1
    detail = build[0][3]
    expected = (lane_module.TABLE_BASE + lane_module.TABLE_CL_LENGTH * detail["cl_lengths"]
                + lane_module.TABLE_CL_SYMBOL * detail["cl_symbols"]
                + lane_module.TABLE_LENGTH * detail["lengths"]
                + lane_module.TABLE_NONZERO * detail["nonzero"])
    assert abs(build[0][2] - expected) < 1e-9


def test_fixed_tables_built_once_until_a_dynamic_block():
    writer = dw.BitWriter()
    text = b"fixed tables are cached between fixed blocks " * 40
    tokens = dw.greedy_tokens(text)
    dw.fixed_block(writer, tokens, False)
    dw.fixed_block(writer, tokens, False)
    dw.dynamic_block(writer, tokens, False)
    dw.fixed_block(writer, tokens, True)
    lane = lane_tokens(dw.gzip_member(writer.getvalue(), text * 4))
    assert lane.terminal == "done"
    kinds = [token[0] for token in lane.tokens
             if token[0] in ("fixed_build", "fixed_cached", "table_build")]
    assert kinds == ["fixed_build", "fixed_cached", "table_build", "fixed_build"]


def test_stored_data_moves_in_words():
    from cheju_model import lane as lane_module
    data = bytes(range(256)) * 40
    engine = zlib.compressobj(0, zlib.DEFLATED, 31)
    lane = lane_tokens(engine.compress(data) + engine.flush())
    stored = [token[2] for token in lane.tokens if token[0] == "stored_byte"]
    assert len(stored) == len(data)
    assert sum(stored) == len(data) * lane_module.CYCLE_STORED == len(data) / 4


def test_lane_cycle_check_catches_a_slow_class():
    import lane_cycles
    chosen = [item for item in lane_cycles.streams()
              if item[0] in ("literals_fixed", "many_blocks", "header_fields")]

    def stamps(extra):
        runs = {}
        for name, data in chosen:
            lane = run_lane(data, tokens=True)
            clock = 0.0
            start = 0
            run = {"stamps": [], "units": list(lane.units), "end": None}
            for kind, end, cycles, _ in lane.tokens:
                clock += cycles + extra.get(kind, 0)
                run["stamps"].extend([int(round(clock))] * (end - start))
                start = end
            run["end"] = [int(round(clock)), 0, 0]
            runs[name] = run
        return runs

    _, misses = lane_cycles.compare(chosen, stamps({}))
    assert misses == []
    _, misses = lane_cycles.compare(chosen, stamps({"literal_long": 1.5, "trailer": 20}))
    assert "literal_8_9" in misses and "trailer" in misses and "literals_fixed" in misses
    broken = stamps({})
    broken["many_blocks"]["units"][100] ^= 1
    try:
        lane_cycles.compare(chosen, broken)
    except lane_cycles.Incomplete:
        pass
    else:
        raise AssertionError("differing units were not reported")
