import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases  # noqa: E402
import packets as pk  # noqa: E402
import tx_gso_model as model  # noqa: E402
from tx_gso_model import Descriptor  # noqa: E402


def beats_of(data, desc, **options):
    case = gen_cases.Case("scratch", "", "")
    case.add(data, desc, **options)
    return case.beats


def run(data, desc, **options):
    return model.run_case(beats_of(data, desc), **options)


def frame_bytes(result, number):
    position = 0
    for index, frame in enumerate(result.frames):
        count = -(-frame.length // model.LANES)
        if index == number:
            beats = result.egress[position:position + count]
            return b"".join(beat.data[:bin(beat.keep).count("1")] for beat in beats)
        position += count
    raise IndexError(number)


def reference(payload, seed=1, **chain_options):
    data, _ = pk.build(pk.reference_chain(**chain_options), pk.payload_bytes(payload, seed))
    return data


# checksums, figures from RFC 1071 "Computing the Internet Checksum", section 3

def test_rfc1071_example():
    data = bytes([0x00, 0x01, 0xF2, 0x03, 0xF4, 0xF5, 0xF6, 0xF7])
    assert model.ones_sum(data) == 0xDDF2
    assert model.internet_checksum(data) == 0x220D


def test_ipv4_header_checksum_by_hand():
    # 4500 + 0073 + 0000 + 4000 + 4011 + c0a8 + 0001 + c0a8 + 00c7 = 0x2479c, folded 0x479e
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    assert model.ones_sum(header) == 0x479E
    assert model.internet_checksum(header) == 0xB861


def test_odd_parity():
    assert model.parity_bit(0x00) == 1
    assert model.parity_bit(0x01) == 0
    assert model.parity_bit(0xFF) == 1


# header walk

def test_reference_header_length():
    data = reference(1000)
    info = model.walk(data, len(data), 1)
    assert info.outcome == "segment"
    assert info.header_length == 156
    assert len(info.headers) == 7
    assert (info.outer_ipv6, info.outer_udp, info.inner_ip, info.transport) == (14, 54, 84, 124)


def test_deepest_chain_fills_window():
    chain = gen_cases.deepest_chain()
    data, _ = pk.build(chain, bytes(10))
    info = model.walk(data, len(data), 1)
    assert model.HDR_BYTES == 192
    assert info.outcome == "segment"
    assert len(info.headers) == 12
    assert info.header_length == 192


def walk_kind(entry, length=None):
    label, chain, tunnel, payload = entry[:4]
    if len(entry) > 4:
        chain = gen_cases.patched(chain, entry[4])
    data, _ = pk.build(chain, pk.payload_bytes(payload, 3))
    return model.walk(data, len(data) if length is None else length, tunnel)


PASS_REASONS = {
    "fragment header": "next_header",
    "inner fragment header": "next_header",
    "ESP": "next_header",
    "inner ESP": "next_header",
    "AH": "next_header",
    "inner AH": "next_header",
    "outer IPv4": "ethertype",
    "inner ARP": "ethertype",
    "IPv4 protocol 47": "protocol",
    "IPv4 MF": "ipv4_fragment",
    "IPv4 offset": "ipv4_fragment",
    "GENEVE protocol 0x0800": "geneve_protocol",
    "routing type 0 with Segments Left 1": "routing",
    "inner routing type 3 with Segments Left 1": "routing",
    "No Next Header": "next_header",
    "TCP data offset 4": "data_offset",
    "IPv4 IHL 4": "ihl",
    "GENEVE with 10 option words": "bounds",
    "GENEVE with 63 option words": "bounds",
    "TCP header starting 12 bytes before the window's end": "bounds",
    "13 headers": "depth",
}


@pytest.mark.parametrize("entry", gen_cases.pass_whole_kinds(), ids=lambda entry: entry[0])
def test_pass_whole_rule(entry):
    info = walk_kind(entry)
    assert info.outcome == "pass"
    assert info.reason == PASS_REASONS[entry[0]]


@pytest.mark.parametrize("length", [100, 150, 156])
def test_pass_whole_on_length(length):
    data = reference(0)
    info = model.walk(data[:length], length, 1)
    assert (info.outcome, info.reason) == ("pass", "bounds")


@pytest.mark.parametrize("place", [0, 1], ids=["inner", "outer"])
def test_longest_extension_header_passes_whole(place):
    chain = gen_cases.longest_extension_chains()[place]
    data, offsets = pk.build(chain, pk.payload_bytes(600, 5))
    start = offsets[next(n for n, item in enumerate(chain) if item["kind"] == "dstopt")]
    assert data[start + 1] == 255
    assert pk.header_size(chain) == 156 + 2048

    # (255 + 1) * 8 bytes, not the 0 that an 8-bit sum gives
    info = model.walk(data, len(data), 1)
    assert (info.outcome, info.reason) == ("pass", "bounds")
    assert info.headers[-1] == ("inner_ext" if place == 0 else "outer_ext", start)
    result = run(data, Descriptor(length=len(data)))
    assert len(result.frames) == 1 and result.frames[0].pass_whole
    assert frame_bytes(result, 0) == data


@pytest.mark.parametrize("units", [0, 1, 17, 254])
def test_extension_header_length_units(units):
    chain = pk.reference_chain()
    chain.insert(len(chain) - 1, pk.header("dstopt", size=8 * (units + 1),
                                           options=gen_cases.long_options(b"", 8 * units + 6)))
    data, _ = pk.build(chain, bytes(100))
    info = model.walk(data, len(data), 1, hdr_bytes=4096)
    assert info.outcome == "segment"
    assert info.transport == 124 + 8 * (units + 1)


def test_one_payload_byte_segments():
    data = reference(1)
    assert model.walk(data, len(data), 1).outcome == "segment"


def test_window_edge():
    chain = pk.make_chain(tunnel=2, geneve_words=9)
    data, _ = pk.build(chain, bytes(100))
    assert model.walk(data, len(data), 2).header_length == 192
    chain = pk.make_chain(tunnel=2, geneve_words=10)
    data, _ = pk.build(chain, bytes(100))
    assert model.walk(data, len(data), 2).reason == "bounds"
    assert model.walk(data, len(data), 2, hdr_bytes=256).header_length == 196


def test_depth_edge():
    chain = pk.make_chain(outer_vlans=3, inner_vlans=3)
    data, _ = pk.build(chain, bytes(100))
    info = model.walk(data, len(data), 1)
    assert pk.header_size(chain) <= 192
    assert (info.outcome, info.reason, len(info.headers)) == ("pass", "depth", 12)
    assert model.walk(data, len(data), 1, hdr_bytes=256).header_length == 180


def test_pass_all():
    data = reference(3000)
    info = model.walk(data, len(data), 1, pass_all=True)
    assert (info.outcome, info.reason) == ("pass", "pass_all")
    result = run(data, Descriptor(length=len(data)), pass_all=True)
    assert len(result.frames) == 1 and result.frames[0].pass_whole
    assert frame_bytes(result, 0) == data


def test_routing_final_destination():
    chain = pk.make_chain(inner_ext=("rt4sl1",), tcp_option_words=2)
    data, _ = pk.build(chain, pk.payload_bytes(2000, 4))
    info = model.walk(data, len(data), 1)
    assert info.inner_destination == pk.INNER_DST
    assert data[info.inner_ip + 24:info.inner_ip + 40] != pk.INNER_DST

    # the segment checksum must verify against the final destination typed in here
    result = run(data, Descriptor(length=len(data), mss=1000))
    segment = frame_bytes(result, 1)
    l4 = info.transport
    pseudo = model.pseudo_header(pk.INNER_SRC, pk.INNER_DST, len(segment) - l4, 6)
    assert model.ones_sum(segment[l4:], model.ones_sum(pseudo)) == 0xFFFF


# descriptor checks

@pytest.mark.parametrize("fields, reason", [
    (dict(mss=0), "mss"),
    (dict(mss=63), "mss"),
    (dict(mss=9001), "mss"),
    (dict(length=0), "length"),
    (dict(length=65535 + 192 + 1), "length"),
    (dict(tunnel=0), "tunnel"),
    (dict(tunnel=3), "tunnel"),
    (dict(csum_outer=1, csum_inner=0), "csum_outer"),
    (dict(jumbo=1), "jumbo"),
])
def test_descriptor_error(fields, reason):
    desc = Descriptor(**dict(dict(mss=1344, length=5000, tunnel=1), **fields))
    assert model.descriptor_error(desc) == reason
    assert model.Descriptor.decode(desc.encode()) == desc


def test_descriptor_limits_accepted():
    for fields in (dict(mss=64), dict(mss=9000), dict(length=65535 + 192), dict(tunnel=2),
                   dict(csum_outer=0, csum_inner=1), dict(csum_outer=0, csum_inner=0)):
        desc = Descriptor(**dict(dict(mss=1344, length=5000, tunnel=1), **fields))
        assert model.descriptor_error(desc) is None


def test_jumbo_option():
    chain = pk.make_chain(inner_ext=("hbh_jumbo",))
    data, _ = pk.build(chain, bytes(3000))
    info = model.walk(data, len(data), 1)
    assert (info.outcome, info.reason) == ("error", "jumbo_option")
    result = run(data, Descriptor(length=len(data)))
    assert result.counters["DESC_ERR"] == 1 and not result.frames


def test_length_mismatch_early():
    data = reference(3 * 1344 + 500)
    result = run(data[:56 * 64], Descriptor(length=len(data)))
    assert [frame.length for frame in result.frames] == [1500, 1500]
    assert result.counters["DESC_ERR"] == 1


def test_length_mismatch_late_and_keep():
    data = reference(3 * 1344 + 500)
    desc = Descriptor(length=len(data))
    assert len(run(data + bytes(64), desc).frames) == 3
    assert len(run(data[:-10], desc).frames) == 3
    assert run(data[:-10], desc).counters["DESC_ERR"] == 1
    assert run(data, desc).counters["DESC_ERR"] == 0


def test_early_tlast_reads_zero_in_walk():
    data = reference(3 * 1344 + 500)
    desc = Descriptor(length=len(data))

    # the TCP data offset (byte 136) never arrives, so it reads 0 instead of 8
    info = model.walk(data[:128], len(data), 1)
    assert (info.outcome, info.reason) == ("pass", "data_offset")
    assert model.walk(data, len(data), 1).outcome == "segment"

    # lanes beyond in_tkeep carry the real bytes here, and the walk must not see them
    beats = beats_of(data[:130], desc)
    last = beats[-1]
    last.data = data[128:192]
    last.par = model.lane_parity(last.data)
    result = model.run_case(beats)
    assert len(result.frames) == 1 and result.frames[0].pass_whole
    assert result.frames[0].length == 130 and result.frames[0].headers == 0
    assert frame_bytes(result, 0) == data[:130]
    assert result.egress[-1].data[2:] == bytes(62)
    counters = result.counters
    assert (counters["PASS_WHOLE"], counters["DESC_ERR"], counters["POISONED"]) == (1, 1, 1)


def test_early_tlast_after_complete_chain():
    data = reference(20 * 64)
    result = run(data[:170], Descriptor(length=len(data), mss=64))
    info = model.walk(data[:170], len(data), 1)
    assert (info.outcome, info.header_length) == ("segment", 156)
    assert result.frames == []
    counters = [result.counters[name] for name in ("SP_IN", "DESC_ERR", "PASS_WHOLE", "SEG_OUT")]
    assert counters == [1, 1, 0, 0]


def test_pass_whole_mismatch_is_poisoned():
    chain = pk.make_chain(outer_ext=("esp",))
    data, _ = pk.build(chain, bytes(3000 - pk.header_size(chain)))
    result = run(data[:30 * 64 + 20], Descriptor(length=len(data)))
    assert result.frames[0].length == 30 * 64 + 20
    last = result.egress[-1]
    assert last.last and last.keep == (1 << 20) - 1
    assert last.par ^ model.lane_parity(last.data) == (1 << 64) - 1
    assert result.counters["POISONED"] == 1 and result.counters["DESC_ERR"] == 1


# segmentation

def test_segment_count_and_sizes():
    data = reference(48 * 1344)
    result = run(data, Descriptor(length=len(data)))
    assert len(result.frames) == 48
    assert {frame.length for frame in result.frames} == {1500}
    assert len(result.egress) == 48 * 24
    assert result.counters["SEG_OUT"] == 48


def test_short_last_segment():
    data = reference(1364)
    result = run(data, Descriptor(length=len(data)))
    assert [frame.length for frame in result.frames] == [1500, 176]
    assert [frame.short_last for frame in result.frames] == [False, True]
    assert result.frames[0].ingress_beat == result.frames[1].ingress_beat == 23


def test_udp_short_last_from_stress():
    chain = pk.make_chain(outer_vlans=1, inner_ip=4, transport="udp")
    data, _ = pk.build(chain, pk.payload_bytes(362, 44))
    result = run(data, Descriptor(mss=70, length=len(data), tunnel=1, csum_inner=1))
    assert [frame.length for frame in result.frames] == [186] * 5 + [128]
    assert result.frames[-1].short_last
    assert result.frames[-1].ingress_beat == result.frames[-2].ingress_beat == 7


def test_udp_shared_beats_end_in_shared_beats():
    case = gen_cases.Case("scratch", "", "")
    gen_cases.add_udp_shared_beats(case, 9500)
    result = model.run_case(case.beats)
    ends = [index for index, beat in enumerate(case.beats) if beat.last]
    last_frames = {}
    for frame in result.frames:
        last_frames[min(end for end in ends if end >= frame.ingress_beat)] = frame
    assert len(last_frames) == len(ends)
    assert all(frame.short_last or frame.header_beat for frame in last_frames.values())
    assert not any(frame.pass_whole for frame in result.frames)


@pytest.mark.parametrize("payload, segments, header_beat", [
    (1, 1, True), (36, 1, True), (37, 1, False), (64, 1, False), (65, 2, False), (200, 4, False),
])
def test_header_beat_flag(payload, segments, header_beat):
    data = reference(payload)
    result = run(data, Descriptor(length=len(data), mss=64))
    assert len(result.frames) == segments
    assert [frame.header_beat for frame in result.frames] == [header_beat] + [False] * (segments - 1)
    assert {frame.headers for frame in result.frames} == {7}


def test_header_beat_flag_deepest_chain():
    data, _ = pk.build(gen_cases.deepest_chain(), pk.payload_bytes(64, 8))
    result = run(data, Descriptor(length=len(data), mss=64))
    assert [(frame.header_beat, frame.headers) for frame in result.frames] == [(False, 12)]
    result = run(data[:-1], Descriptor(length=len(data) - 1, mss=64))
    assert [(frame.header_beat, frame.headers) for frame in result.frames] == [(False, 12)]
    data, _ = pk.build(gen_cases.deepest_chain("udp"), pk.payload_bytes(16, 8))
    result = run(data, Descriptor(length=len(data), mss=64))
    assert [(frame.header_beat, frame.headers) for frame in result.frames] == [(True, 12)]


def test_backlog_header_groups():
    case = gen_cases.case_backlog_header()
    result = model.run_case(case.beats)
    frames = result.frames
    assert len(gen_cases.BACKLOG_CHAINS) == 4
    groups = [(headers, rows) for headers in (7, 7, 9, 12) for rows in gen_cases.BACKLOG_ROWS]
    assert len(frames) > 4 * len(groups)
    starts = [0] + [index + 1 for index, beat in enumerate(case.beats) if beat.last][:-1]
    for number, (headers, rows) in enumerate(groups):
        before, first, second = frames[4 * number + 1:4 * number + 4]
        assert not frames[4 * number].header_beat and not before.header_beat
        assert -(-before.length // model.LANES) == rows
        assert (first.header_beat, first.headers) == (True, headers)
        assert (second.header_beat, second.headers) == (True, headers)
        assert first.length < second.length

        # the header-beat super-packets follow the one before with no idle cycle
        start = before.ingress_beat + 1
        assert case.beats[before.ingress_beat].last and start in starts
        assert start <= first.ingress_beat < start + 3 and case.beats[start].gap == 0
        assert case.beats[first.ingress_beat].last and case.beats[first.ingress_beat + 1].gap == 0


def packet_spans(beats):
    """(first, last) ingress beats of each super-packet."""
    spans = []
    first = 0
    for index, beat in enumerate(beats):
        if beat.last:
            spans.append((first, index))
            first = index + 1
    return spans


def test_backlog_hold_groups():
    case = gen_cases.case_backlog_header()
    frames = model.run_case(case.beats).frames[4 * 44:]
    spans = packet_spans(case.beats)[3 * 44:]
    groups = []
    for headers in (7, 7, 9, 12):
        groups += [(headers, beats, True, 0) for beats in gen_cases.HOLD_ONLY_BEATS]
        groups += [(headers, beats, False, 0) for beats in gen_cases.HOLD_PAIR_BEATS]
    groups += [(7, beats, beats == 24, gap) for gap in gen_cases.HOLD_GAPS for beats in (24, 14)]
    assert len(spans) == 3 * len(groups) + 3 * 3 * len(gen_cases.HOLD_WHOLE_BEATS)
    position = 0
    for number, (headers, beats, only, gap) in enumerate(groups):
        (first, last), short, longer = spans[3 * number:3 * number + 3]
        assert last - first + 1 == beats
        assert case.beats[first].gap >= 40
        count = 1 if only else 2
        owned = frames[position:position + count]
        position += count
        assert all(frame.ingress_beat == last and not frame.header_beat for frame in owned)
        if not only:
            # the last beat closes segment 0 and a short last segment of 1 or 40 bytes
            assert owned[1].short_last and owned[1].length - gen_cases.REFERENCE_HEADER in (1, 40)
        pair = frames[position:position + 2]
        position += 2
        assert [(frame.header_beat, frame.headers) for frame in pair] == [(True, headers)] * 2
        assert pair[0].ingress_beat == short[1] and pair[1].ingress_beat == longer[1]
        assert short[0] == last + 1 and case.beats[short[0]].gap == gap
        assert case.beats[longer[0]].gap == 0

    # a pass-whole frame between a long single segment and a short super-packet
    spans = spans[3 * len(groups):]
    frames = frames[position:]
    groups = [(beats, whole, gap, size) for beats, whole in gen_cases.HOLD_WHOLE_BEATS
              for gap, size in enumerate((157, 192, 175))]
    assert len(frames) == len(spans) == 3 * len(groups)
    for number, (beats, whole, gap, size) in enumerate(groups):
        (first, last), (whole_first, whole_last), (short_first, short_last) = spans[3 * number:3 * number + 3]
        segment, passed, short = frames[3 * number:3 * number + 3]
        assert last - first + 1 == beats and case.beats[first].gap >= 40 and not segment.header_beat
        assert whole_first == last + 1 and whole_last - whole_first + 1 == whole and case.beats[whole_first].gap == 0
        assert passed.pass_whole and passed.length == whole * model.LANES
        assert short_first == whole_last + 1 and case.beats[short_first].gap == gap
        assert (short.header_beat, short.headers, short.length) == (True, 7, size)


def test_mismatch_latency_groups():
    case = gen_cases.case_mismatch_latency()
    result = model.run_case(case.beats)
    spans = packet_spans(case.beats)
    runs = gen_cases.DROPPED_RUNS
    assert len(spans) == 2 * 72 + 2 * 9 + 3 * 6 + 2 * 4 + 3 * 3 + sum(2 * (len(beats) + 2) for _, _, beats in runs)
    assert result.counters["DESC_ERR"] == 72 + 9 + 2 * 6 + 4 + 3 + sum(2 * len(beats) for _, _, beats in runs)
    assert result.counters["SP_IN"] == len(spans)
    assert not any(frame.pass_whole or frame.header_beat for frame in result.frames)

    # an early in_tlast cut beats after the closing beat of segment 0: the segments closed before it are sent
    header = gen_cases.REFERENCE_HEADER
    early = [(mss, cut) for mss in gen_cases.MISMATCH_MSS for cut in gen_cases.MISMATCH_CUTS for _ in range(3)]
    for number, (mss, cut) in enumerate(early):
        (first, last), (after, _) = spans[2 * number:2 * number + 2]
        expected = -(-(header + 4 * mss + 100) // model.LANES)
        assert last - first == gen_cases.close_beat(mss) + cut < expected - 1
        assert case.beats[first].gap == 40 and case.beats[after].gap in (0, 2)
        sent = [frame.length for frame in result.frames if first <= frame.ingress_beat <= last]
        closed = [k for k in range(4) if (header + (k + 1) * mss - 1) // model.LANES < last - first]
        assert sent == [header + mss] * len(closed) and (cut == 0) == (not closed)

    # a 199-byte single segment behind a mismatch at mss 9,000 and behind a whole segment and a mismatch
    tail = spans[2 * 72 + 2 * 9 + 3 * 6:]
    lengths = lambda span: [frame.length for frame in result.frames if span[0] <= frame.ingress_beat <= span[1]]
    for number in range(4):
        cut, short = tail[2 * number:2 * number + 2]
        assert cut[1] - cut[0] == 173 and lengths(cut) == [header + 9000]
        assert case.beats[short[0]].gap == number and lengths(short) == [199] and short[1] - short[0] == 3
    for number in range(3):
        whole, cut, short = tail[8 + 3 * number:8 + 3 * number + 3]
        assert whole[1] - whole[0] == 143 and lengths(whole) == [header + 9000]
        assert cut[0] == whole[1] + 1 and cut[1] - cut[0] == 9 and lengths(cut) == []
        assert case.beats[short[0]].gap == number and lengths(short) == [199]

    check_dropped_runs(case, result, spans[2 * 72 + 2 * 9 + 3 * 6 + 2 * 4 + 3 * 3:], runs)


def check_dropped_runs(case, result, spans, runs):
    """Each run: the 87-beat segment, super-packets that send nothing, and four segments whose first is closed by
    beat 23, all after 0 or 1 idle cycles but the first."""
    header = gen_cases.REFERENCE_HEADER
    lengths = lambda span: [frame.length for frame in result.frames if span[0] <= frame.ingress_beat <= span[1]]
    closing = lambda span: [frame.ingress_beat - span[0] for frame in result.frames
                            if span[0] <= frame.ingress_beat <= span[1]]
    position = 0
    for mss, payload, beats in runs:
        for gap in (0, 1):
            lead, *dropped, last = spans[position:position + len(beats) + 2]
            position += len(beats) + 2
            assert lead[1] - lead[0] == 86 and lengths(lead) == [5558] and case.beats[lead[0]].gap == 100
            for span, count in zip(dropped, beats):
                desc = Descriptor.decode(case.beats[span[0]].desc)
                assert (desc.mss, desc.length) == (mss, header + payload) and case.beats[span[0]].gap == gap
                assert span[1] - span[0] + 1 == count and count - 1 < (header + mss - 1) // model.LANES
                assert lengths(span) == []
            assert lengths(last) == [1500, 1500, 1500, 1400] and closing(last)[0] == 23
            assert case.beats[last[0]].gap == gap
    assert position == len(spans)


def frames_within(result, span):
    return [frame for frame in result.frames if span[0] <= frame.ingress_beat <= span[1]]


def check_close_mismatch(beats, result):
    """Each run: three segments cut by an in_tlast on the beat after the one that closes segment 0, then at once a
    single segment ending in a header beat."""
    header = gen_cases.REFERENCE_HEADER
    spans = packet_spans(beats)
    runs = [(count, short, size) for count in gen_cases.CLOSE_BEATS for short in gen_cases.CLOSE_SHORT
            for size in gen_cases.HEADER_BEAT_SIZES]
    assert len(spans) == 2 * len(runs)
    assert result.counters["DESC_ERR"] == len(runs) and result.counters["SP_IN"] == len(spans)
    for number, (count, short, size) in enumerate(runs):
        cut, single = spans[2 * number:2 * number + 2]
        desc = Descriptor.decode(beats[cut[0]].desc)
        assert desc.mss == count * model.LANES - header - short and desc.length == header + 3 * desc.mss
        assert cut[1] - cut[0] == count and beats[cut[0]].gap == 40
        assert [(frame.length, frame.ingress_beat - cut[0]) for frame in frames_within(result, cut)] \
            == [(header + desc.mss, count - 1)]
        assert single[0] == cut[1] + 1 and single[1] - single[0] == 2 and beats[single[0]].gap == 0
        assert [(frame.header_beat, frame.headers, frame.length) for frame in frames_within(result, single)] \
            == [(True, 7, header + size)]


def check_queued_pass(beats, result, hdr_bytes):
    """Each run: a super-packet whose last beat closes both its segments, at once a pass-whole frame of length
    HDR_BYTES + 200 cut on beat 0, 1 or 2, and at once a single segment ending in a header beat."""
    header = gen_cases.REFERENCE_HEADER
    spans = packet_spans(beats)
    runs = [(last, size) for last in gen_cases.QUEUED_LAST_BEATS for size in gen_cases.QUEUED_SIZES]
    assert len(spans) == 3 * len(runs)
    assert {result.counters[name] for name in ("PASS_WHOLE", "DESC_ERR", "POISONED")} == {len(runs)}
    for number, (last, size) in enumerate(runs):
        before, passed, single = spans[3 * number:3 * number + 3]
        assert before[1] - before[0] == 29 and beats[before[0]].gap == 40
        assert [(frame.length, frame.short_last, frame.ingress_beat) for frame in frames_within(result, before)] \
            == [(1912, False, before[1]), (157, True, before[1])]
        assert passed == (before[1] + 1, before[1] + 1 + last) and beats[passed[0]].gap == 0
        assert Descriptor.decode(beats[passed[0]].desc).length == hdr_bytes + 200
        assert bin(beats[passed[1]].keep).count("1") == 56
        if last > 0:
            # the inner IPv6 next header of the reference chain is byte 90
            assert beats[passed[0] + 1].data[90 - model.LANES] == 57
        assert [(frame.pass_whole, frame.length) for frame in frames_within(result, passed)] \
            == [(True, (last + 1) * model.LANES - 8)]
        assert single[0] == passed[1] + 1 and single[1] - single[0] == 2 and beats[single[0]].gap == 0
        assert [(frame.header_beat, frame.headers, frame.length) for frame in frames_within(result, single)] \
            == [(True, 7, header + size)]


def test_close_mismatch_groups():
    case = gen_cases.case_close_mismatch()
    check_close_mismatch(case.beats, model.run_case(case.beats))


def test_queued_pass_groups():
    case = gen_cases.case_queued_pass()
    check_queued_pass(case.beats, model.run_case(case.beats), model.HDR_BYTES)


def test_status_idle_trials():
    case = gen_cases.case_status_idle()
    beats = case.beats
    result = model.run_case(beats)
    spans = packet_spans(beats)
    gaps = gen_cases.STATUS_GAPS
    assert min(gaps) >= gen_cases.STATUS_TRIAL_GAP > max(gen_cases.STATUS_IDLES)

    # the trials as the bench finds them: a first beat after the trial gap
    starts = [first for first, _ in spans if first == 0 or beats[first].gap >= gen_cases.STATUS_TRIAL_GAP]
    assert len(starts) == (1 + len(gen_cases.STATUS_IDLES)) * len(gaps)

    singles = [(gap, None) for gap in gaps] + [(gap, idle) for idle in gen_cases.STATUS_IDLES for gap in gaps]
    position = 0
    for gap, idle in singles:
        first = spans[position][0]
        assert first == starts[singles.index((gap, idle))] and beats[first].gap == gap
        count = 1 if idle is None else 3
        group = spans[position:position + count]
        position += count
        for number, (start, end) in enumerate(group[:2] if idle is not None else group):
            assert start == end and bin(beats[start].keep).count("1") == 40
            assert beats[start].data[12:14] == bytes([0x08, 0x06])
            assert number == 0 or beats[start].gap == 0
            assert [(frame.pass_whole, frame.length) for frame in frames_within(result, (start, end))] \
                == [(True, 40)]
        if idle is not None:
            long = group[2]
            assert long[0] == group[1][1] + 1 and beats[long[0]].gap == idle
            assert [frame.pass_whole for frame in frames_within(result, long)] == [False] * 3
    assert position == len(spans)


def test_many_segments_beyond_1024():
    case = gen_cases.case_many_segments()
    result = model.run_case(case.beats)
    starts = [0] + [index + 1 for index, beat in enumerate(case.beats) if beat.last][:-1]
    groups = {start: [] for start in starts}
    for number, frame in enumerate(result.frames):
        groups[max(start for start in starts if start <= frame.ingress_beat)].append(number)
    assert [len(frames) for frames in groups.values()] == [1024, 3, 1010, 3, 1026, 3, 1026, 3, 1025, 3]
    assert result.counters["SEG_OUT"] == len(result.frames) and result.counters["DESC_ERR"] == 0

    # legal descriptors, four of them at the base length limit
    lengths = [model.Descriptor.decode(case.beats[start].desc).length for start in starts[::2]]
    assert max(lengths) == 65535 + model.HDR_BYTES and lengths.count(max(lengths)) == 4
    assert all(model.descriptor_error(model.Descriptor.decode(case.beats[start].desc)) is None
               for start in starts)

    # segments 1,023 to 1,025 of the inner IPv4 TCP super-packet
    tcp = groups[starts[6]]
    first = frame_bytes(result, tcp[0])
    info = model.walk(first, len(first), 1)
    assert (info.header_length, info.inner_ip, info.transport) == (124, 84, 104)
    for index, size, mask in ((1023, 188, 0x76), (1024, 188, 0x76), (1025, 127, 0x7F)):
        segment = frame_bytes(result, tcp[index])
        assert len(segment) == size
        assert int.from_bytes(segment[108:112], "big") == (0xFFFF8000 + index * 64) & 0xFFFFFFFF
        assert int.from_bytes(segment[88:90], "big") == 0x8000 + index
        assert int.from_bytes(segment[86:88], "big") == size - 84
        assert segment[117] == 0xFF & mask
        assert model.verify_checksums(segment, 1) == []

    # identification of the inner UDP super-packet at the limit, which wraps at segment 512
    udp = groups[starts[4]]
    for index, identification in ((511, 0xFFFF), (512, 0x0000), (1024, 0x0200), (1025, 0x0201)):
        segment = frame_bytes(result, udp[index])
        assert int.from_bytes(segment[88:90], "big") == identification
        assert model.verify_checksums(segment, 1, check_outer=False) == []
    assert len(frame_bytes(result, udp[-1])) == 112 + 15


def test_sequence_and_flags():
    data = reference(3 * 1000, tcp_flags=0xFF, sequence=0xFFFFFC00)
    result = run(data, Descriptor(length=len(data), mss=1000))
    sequences = [int.from_bytes(frame_bytes(result, k)[128:132], "big") for k in range(3)]
    flags = [frame_bytes(result, k)[137] for k in range(3)]
    assert sequences == [0xFFFFFC00, 0xFFFFFFE8, 0x000003D0]
    assert flags == [0xF6, 0x76, 0x7F]


def test_one_segment_flag_mask():
    data = reference(500, tcp_flags=0xFF)
    result = run(data, Descriptor(length=len(data)), tcp_flags=0x00A5C3F0)
    assert frame_bytes(result, 0)[137] == 0xF0 | 0xA5


def test_ipv4_identification_and_lengths():
    chain = pk.make_chain(inner_ip=4, transport="udp", ident=0xFFFF)
    data, _ = pk.build(chain, pk.payload_bytes(2500, 5))
    info = model.walk(data, len(data), 1)
    result = run(data, Descriptor(length=len(data), mss=1000, csum_outer=0))
    for k in range(3):
        segment = frame_bytes(result, k)
        ip = info.inner_ip
        assert int.from_bytes(segment[ip + 4:ip + 6], "big") == (0xFFFF + k) & 0xFFFF
        assert int.from_bytes(segment[ip + 2:ip + 4], "big") == len(segment) - ip
        assert int.from_bytes(segment[info.transport + 4:info.transport + 6], "big") == len(segment) - info.transport
        assert segment[info.outer_udp + 6:info.outer_udp + 8] == bytes(2)
        assert model.verify_checksums(segment, 1, check_outer=False) == []


def test_kept_checksums():
    chain = pk.make_chain(inner_ip=4)
    data, _ = pk.build(chain, pk.payload_bytes(2500, 6))
    info = model.walk(data, len(data), 1)
    result = run(data, Descriptor(length=len(data), mss=1000, csum_outer=0, csum_inner=0, csum_ipv4=0))
    segment = frame_bytes(result, 1)
    assert segment[info.transport + 16:info.transport + 18] == data[info.transport + 16:info.transport + 18]
    assert segment[info.inner_ip + 10:info.inner_ip + 12] == data[info.inner_ip + 10:info.inner_ip + 12]


def test_outer_checksum_with_kept_ipv4_checksum():
    chain = pk.make_chain(inner_ip=4)
    data, _ = pk.build(chain, pk.payload_bytes(2500, 7))
    result = run(data, Descriptor(length=len(data), mss=1000, csum_ipv4=0))
    segment = frame_bytes(result, 2)
    assert model.verify_checksums(segment, 1) == ["inner_ipv4"]


def test_altered_checksum_is_caught():
    data = reference(3000)
    result = run(data, Descriptor(length=len(data)))
    segment = bytearray(frame_bytes(result, 1))
    assert model.verify_checksums(segment, 1) == []
    segment[124 + 17] ^= 0x01
    assert model.verify_checksums(segment, 1) == ["outer_udp", "inner_transport"]
    segment[124 + 17] ^= 0x01
    segment[54 + 6] ^= 0x80
    assert model.verify_checksums(segment, 1) == ["outer_udp"]


# parity

def test_header_parity_error_poisons_every_segment():
    data = reference(2 * 1344 + 500)
    result = model.run_case(beats_of(data, Descriptor(length=len(data)), bad_bytes={30}))
    assert result.counters["PAR_IN"] == 1
    assert result.counters["POISONED"] == 3
    every_lane = (1 << 64) - 1
    for beat in result.egress:
        failing = beat.par ^ model.lane_parity(beat.data)
        assert failing == (every_lane if beat.last else 0)


def test_null_lane_parity_not_checked():
    data = reference(2 * 1344 + 501)
    result = model.run_case(beats_of(data, Descriptor(length=len(data)), bad_null_lanes=1 << 63))
    assert result.counters["PAR_IN"] == 0
    last = result.egress[-1]
    assert last.data[63] == 0 and last.par >> 63 & 1 == 1


def test_bank_injection_row():
    data = reference(2 * 1344 + 500)
    result = model.run_case(beats_of(data, Descriptor(length=len(data))), inject=model.INJECT_BANK)
    failing = result.egress[2].par ^ model.lane_parity(result.egress[2].data)
    assert failing == ((1 << 64) - 1) ^ ((1 << 28) - 1)
    assert result.counters["PAR_BANK"] == 1 and result.counters["POISONED"] == 0


def test_generator_files(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    case = gen_cases.case_flags()
    case.write()
    lines = (tmp_path / "flags" / "ingress.hex").read_text().splitlines()
    assert lines[0].startswith("//") and "gen_cases.py" in lines[0]
    assert all(len(line) == 180 for line in lines[1:])
    assert int(lines[-1], 16) == 0x80 << 640
    counters = (tmp_path / "flags" / "counters.hex").read_text().splitlines()[1:]
    assert [int(value, 16) for value in counters] == [3, 9, 0, 0, 0, 0, 0, 0]


def test_frames_file_fields(tmp_path, monkeypatch):
    monkeypatch.setattr(gen_cases, "CASES", tmp_path)
    case = gen_cases.Case("frames", "", "")
    case.add_reference(payload=20, mss=64, seed=1)
    case.add_reference(payload=1364, seed=2)
    case.add_chain(pk.make_chain(outer_ext=("esp",)), 300, seed=3)
    case.add_chain(gen_cases.deepest_chain(), 100, mss=64, seed=4)
    case.write()
    lines = (tmp_path / "frames" / "frames.hex").read_text().splitlines()
    assert lines[0].startswith("//") and lines[-1] == "f" * 16
    fields = []
    for line in lines[1:-1]:
        value = int(line, 16)
        assert len(line) == 16 and value >> 46 & ((1 << 15) - 1) == 0
        fields.append((value >> 63, value >> 62 & 1, value >> 61 & 1, value >> 40 & 0x3F,
                       value >> 20 & 0xFFFFF, value & 0xFFFFF))
    assert fields == [
        (0, 0, 1, 7, 176, 2),
        (0, 0, 0, 7, 1500, 26),
        (1, 0, 0, 7, 176, 26),
        (0, 1, 0, 0, 362, 32),
        (0, 0, 0, 12, 256, 36),
        (0, 0, 0, 12, 228, 37),
    ]


# final revision: inner BIG TCP

EXAMPLE = gen_cases.EXAMPLE_LENGTH
EXAMPLE_SEQUENCE = gen_cases.EXAMPLE_SEQUENCE


def jumbo_example(seed=21):
    return gen_cases.sized(gen_cases.jumbo_reference(sequence=EXAMPLE_SEQUENCE), EXAMPLE, seed)


def run_final(data, desc, bad_bytes=(), **options):
    return model.run_case(beats_of(data, desc, bad_bytes=bad_bytes), revision="final", **options)


def flagged(length, mss=1344, tunnel=1):
    return Descriptor(mss=mss, length=length, tunnel=tunnel, jumbo=1)


def failing_lanes(beat):
    return beat.par ^ model.lane_parity(beat.data)


def frame_beats(result, number):
    position = sum(-(-frame.length // model.LANES) for frame in result.frames[:number])
    return result.egress[position:position + -(-result.frames[number].length // model.LANES)]


@pytest.mark.parametrize("revision, jumbo, length, reason", [
    ("base", 1, 5000, "jumbo"),
    ("final", 1, 524288 + 192, None),
    ("final", 1, 524288 + 192 + 1, "length"),
    ("final", 1, 0, "length"),
    ("final", 0, 65535 + 192, None),
    ("final", 0, 65535 + 192 + 1, "length"),
    ("base", 0, 65535 + 192 + 1, "length"),
])
def test_final_descriptor_limits(revision, jumbo, length, reason):
    desc = Descriptor(mss=1344, length=length, tunnel=1, jumbo=jumbo)
    assert model.descriptor_error(desc, revision=revision) == reason


def test_worked_example_walk():
    data = jumbo_example()
    info = model.walk(data, len(data), 1, jumbo=True)
    assert (info.outcome, info.jumbo, info.header_length, info.segment_length) == ("segment", 124, 164, 156)
    assert (info.inner_ip, info.transport, len(info.headers)) == (84, 132, 8)
    assert data[124:132] == bytes.fromhex("0600c20400030cc4")
    assert int.from_bytes(data[128:132], "big") == 199876 == EXAMPLE - 124
    assert model.ones_sum(data[124:132]) == 0xD4CB
    assert model.get16(data, 90) == 0x0040
    assert EXAMPLE - 164 == 199836 and EXAMPLE % 64 == 0 and EXAMPLE // 64 == 3125

    # the base walk refuses the same super-packet, and the flag alone changes nothing else
    assert model.walk(data, len(data), 1).reason == "jumbo_option"


def test_segment_header_removes_and_relinks():
    data = jumbo_example()
    info = model.walk(data, len(data), 1, jumbo=True)
    header = model.segment_header(data, info)
    assert len(header) == 156
    assert header[:90] == data[:90] and header[91:124] == data[91:124]
    assert header[90] == data[124] == 6
    assert header[124:] == data[132:164]
    view = model.segment_view(info)
    assert (view.header_length, view.transport, view.jumbo) == (156, 124, -1)


# rows of the worked example: mss, k, first and last received payload (beat, lane), R, segment bytes, beats,
# last keep, outer lengths, inner payload length, sequence offset
EXAMPLE_ROWS = [
    (1344, 0, (2, 36), (23, 35), 8, 1500, 24, 28, 1446, 1376, 0),
    (1344, 1, (23, 36), (44, 35), 8, 1500, 24, 28, 1446, 1376, 1344),
    (1344, 148, (3110, 36), (3124, 63), 8, 1080, 17, 56, 1026, 956, 198912),
    (9000, 0, (2, 36), (143, 11), 8, 9156, 144, 4, 9102, 9032, 0),
    (9000, 1, (143, 12), (283, 51), 48, 9156, 144, 4, 9102, 9032, 9000),
    (9000, 22, (3096, 20), (3124, 63), 56, 1992, 32, 8, 1938, 1868, 198000),
]


@pytest.fixture(scope="module")
def example_results():
    data = jumbo_example()
    return data, {mss: run_final(data, flagged(EXAMPLE, mss)) for mss in (1344, 9000)}


@pytest.mark.parametrize("row", EXAMPLE_ROWS, ids=lambda row: "mss%d_k%d" % row[:2])
def test_worked_example_segment(example_results, row):
    mss, k, first, last, rotation, size, beats, keep, outer, inner, sequence = row
    data, results = example_results
    result = results[mss]
    assert len(result.frames) == {1344: 149, 9000: 23}[mss]
    assert result.frames[-1].length - 156 == {1344: 924, 9000: 1836}[mss]
    segment = frame_bytes(result, k)
    sent = frame_beats(result, k)

    # payload placement: the first payload byte leaves on lane 28 of row 2
    start = first[0] * 64 + first[1]
    assert start == 164 + k * mss and (k * mss + 8) % 64 == rotation
    assert (first[1] - rotation) % 64 == 28
    assert segment[156:] == data[start:last[0] * 64 + last[1] + 1]
    assert result.frames[k].ingress_beat == last[0]

    assert (len(segment), len(sent), bin(sent[-1].keep).count("1")) == (size, beats, keep)
    assert model.get16(segment, 18) == model.get16(segment, 58) == outer
    assert model.get16(segment, 88) == inner
    assert model.get16(segment, 90) == 0x0640
    assert model.get32(segment, 128) == (EXAMPLE_SEQUENCE + sequence) & 0xFFFFFFFF
    assert model.verify_checksums(segment, 1) == []


def test_worked_example_counters(example_results):
    _, results = example_results
    for mss, count in ((1344, 149), (9000, 23)):
        counters = results[mss].counters
        assert (counters["SP_IN"], counters["SEG_OUT"], counters["DESC_ERR"]) == (1, count, 0)
        assert not any(failing_lanes(beat) for beat in results[mss].egress)

    # segment 3 at mss 9,000 ends on received lane 3 of beat 565, which the bench times it from
    assert (164 + 4 * 9000 - 1) == 565 * 64 + 3
    assert results[9000].frames[3].ingress_beat == 565


def test_final_equals_base_with_flag_clear():
    for make in gen_cases.all_cases():
        case = make()
        options = dict(pass_all=case.pass_all, tcp_flags=case.tcp_flags, inject=case.inject)
        base = model.run_case(case.beats, **options)
        final = model.run_case(case.beats, revision="final", **options)
        assert final.egress == base.egress, case.name
        assert final.frames == base.frames, case.name
        assert final.counters == base.counters, case.name


def error_id(kind):
    return kind["label"].replace(" ", "_")


@pytest.mark.parametrize("kind", gen_cases.jumbo_error_kinds(), ids=error_id)
def test_jumbo_error(kind):
    data = gen_cases.sized(kind["chain"], kind["length"], 22)
    desc = Descriptor(mss=1344, length=kind["length"], tunnel=kind["tunnel"], jumbo=kind["jumbo"])
    reason = model.descriptor_error(desc, revision="final")
    if reason is None:
        info = model.walk(data, len(data), kind["tunnel"], jumbo=bool(kind["jumbo"]))
        reason = info.reason
        assert info.outcome == "error"
    assert reason == kind["reason"]

    # sent whole or cut short, it is dropped whole and counted once
    for sent in (data, data[:gen_cases.CUT_BEATS * model.LANES]):
        result = run_final(sent, desc)
        assert result.frames == []
        assert (result.counters["SP_IN"], result.counters["DESC_ERR"]) == (1, 1)


def test_jumbo_errors_would_segment_when_fixed():
    # the same chains with the fault taken out segment, so each fault is the only one
    least = 124 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(gen_cases.jumbo_reference(), least, 23)
    assert len(run_final(data, flagged(least, 9000)).frames) == 8
    assert model.walk(data[:-1], least - 1, 1, jumbo=True).reason == "jumbo_payload_length"
    twelve = pk.add_jumbo(pk.make_chain(outer_vlans=3, inner_vlans=1, tcp_option_words=0))
    data = gen_cases.sized(twelve, least + 100, 24)
    info = model.walk(data, least + 100, 1, jumbo=True)
    assert (info.outcome, len(info.headers)) == ("segment", 12)


def test_jumbo_parity_on_compared_byte():
    data = jumbo_example()
    desc = flagged(EXAMPLE)

    # 0xC5 with bad parity: the compare fails on the byte as received
    changed = bytearray(data)
    changed[131] = 0xC5
    result = run_final(bytes(changed), desc, bad_bytes={131})
    assert result.frames == []
    assert (result.counters["DESC_ERR"], result.counters["PAR_IN"], result.counters["POISONED"]) == (1, 1, 0)

    # 0xC4 with bad parity: the compare holds and every segment is poisoned
    result = run_final(data, desc, bad_bytes={131})
    assert len(result.frames) == 149
    assert (result.counters["DESC_ERR"], result.counters["PAR_IN"], result.counters["POISONED"]) == (0, 1, 149)
    assert result.counters["PAR_BANK"] == 0


@pytest.mark.parametrize("offset", [90, 124, 125, 136, 163])
def test_jumbo_header_parity_poisons_every_segment(offset):
    least = 124 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(gen_cases.jumbo_reference(), least + 3000, 25)
    result = run_final(data, flagged(least + 3000, 9000), bad_bytes={offset})
    assert len(result.frames) == 8
    assert result.counters["POISONED"] == 8 and result.counters["PAR_IN"] == 1
    for number in range(8):
        beats = frame_beats(result, number)
        assert [failing_lanes(beat) for beat in beats] == [0] * (len(beats) - 1) + [(1 << 64) - 1]


def test_jumbo_payload_parity_moves_with_the_payload():
    least = 124 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(gen_cases.jumbo_reference(), least + 3000, 26)
    offset = 164 + 9000 + 77
    result = run_final(data, flagged(least + 3000, 9000), bad_bytes={offset})
    assert [frame_bytes(result, 1)[156 + 77]] == [data[offset]]
    beats = frame_beats(result, 1)
    row, lane = divmod(156 + 77, 64)
    assert failing_lanes(beats[row]) == 1 << lane
    assert failing_lanes(beats[-1]) == (1 << 64) - 1
    counters = result.counters
    assert (counters["PAR_IN"], counters["PAR_BANK"], counters["POISONED"]) == (1, 1, 1)


def test_jumbo_bank_injection_row():
    data = jumbo_example()
    result = run_final(data, flagged(EXAMPLE), inject=model.INJECT_BANK)
    assert failing_lanes(result.egress[2]) == ((1 << 64) - 1) ^ ((1 << 28) - 1)
    assert result.counters["PAR_BANK"] == 1 and result.counters["POISONED"] == 0

    # H = 192 and Hs = 184: the first payload byte is in row 2 of the segment, not row 3
    chain = pk.add_jumbo(pk.make_chain(inner_ext=("rt4sl1",), tcp_option_words=0))
    length = 124 + gen_cases.LEAST_JUMBO + 100
    data = gen_cases.sized(chain, length, 35)
    result = run_final(data, flagged(length, 9000), inject=model.INJECT_BANK)
    assert [failing_lanes(beat) for beat in result.egress[:4]] == [0, 0, ((1 << 64) - 1) ^ ((1 << 56) - 1), 0]


def test_jumbo_template_injection():
    least = 124 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(gen_cases.jumbo_reference(), least + 500, 27)
    result = run_final(data, flagged(least + 500, 9000), inject=model.INJECT_TMPL)
    assert (result.counters["PAR_TMPL"], result.counters["POISONED"], len(result.frames)) == (8, 8, 8)


def test_jumbo_option_order():
    padded = pk.jumbo_header(options=gen_cases.padn_then_jumbo(0x12345), size=16)
    chain = pk.add_jumbo(pk.reference_chain(), hop_by_hop=padded, inner_length=None)
    data = gen_cases.sized(chain, 5000, 28)
    info = model.walk(data, len(data), 1)
    assert (info.outcome, info.header_length) == ("segment", 172)

    # flag clear: the header, Jumbo Payload option included, is sent in every segment
    result = run_final(data, Descriptor(mss=1344, length=len(data)))
    assert len(result.frames) == 4
    for number in range(4):
        segment = frame_bytes(result, number)
        assert segment[124:140] == data[124:140]
        assert model.verify_checksums(segment, 1) == []

    # flag set: the same header is a descriptor error
    flagged_chain = gen_cases.jumbo_reference(
        hop_by_hop=pk.jumbo_header(options=gen_cases.padn_then_jumbo(gen_cases.LEAST_JUMBO + 8), size=16))
    length = 132 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(flagged_chain, length, 29)
    assert model.walk(data, length, 1, jumbo=True).reason == "jumbo_header"
    assert run_final(data, flagged(length)).counters["DESC_ERR"] == 1


def test_jumbo_pass_all():
    least = 124 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(gen_cases.jumbo_reference(), least, 30)
    result = run_final(data, flagged(least), pass_all=True)
    assert result.frames == []
    assert (result.counters["DESC_ERR"], result.counters["PASS_WHOLE"]) == (1, 0)
    data = reference(3000)
    result = run_final(data, Descriptor(length=len(data)), pass_all=True)
    assert len(result.frames) == 1 and result.frames[0].pass_whole


def test_jumbo_length_mismatch():
    least = 124 + gen_cases.LEAST_JUMBO
    data = gen_cases.sized(gen_cases.jumbo_reference(), least + 4000, 31)
    desc = flagged(least + 4000)

    # in_tlast on beat 624: segments whose last payload byte lies before it are sent
    result = run_final(data[:40000], desc)
    last_beats = [frame.ingress_beat for frame in result.frames]
    assert len(result.frames) == 29 and max(last_beats) < 624 and (164 + 30 * 1344 - 1) // 64 >= 624
    assert result.counters["DESC_ERR"] == 1
    assert all(model.verify_checksums(frame_bytes(result, k), 1) == [] for k in range(29))

    # no in_tlast on the expected last beat: the last segment closes in it and is dropped
    result = run_final(data + bytes(200), desc)
    assert len(result.frames) == -(-(least + 4000 - 164) // 1344) - 1
    assert result.counters["DESC_ERR"] == 1


def test_jumbo_longest():
    length = gen_cases.JUMBO_LENGTH_LIMIT
    data = gen_cases.sized(gen_cases.jumbo_reference(sequence=0xFFFF0000), length, 32)
    result = run_final(data, flagged(length, 64))
    assert len(result.frames) == 8193 and length == 524480
    assert {frame.length for frame in result.frames[:-1]} == {156 + 64}
    assert result.frames[-1].length == 156 + 28
    for k in (0, 1023, 1024, 8191, 8192):
        segment = frame_bytes(result, k)
        assert model.get32(segment, 128) == (0xFFFF0000 + 64 * k) & 0xFFFFFFFF
        assert model.get16(segment, 88) == len(segment) - 124
        assert segment[156:] == data[164 + 64 * k:164 + 64 * k + 64]
        assert model.verify_checksums(segment, 1) == []
    assert result.frames[-1].ingress_beat == 8194


def test_jumbo_chains():
    lengths = set()
    flags = set()
    for spec, mss, checksums in gen_cases.jumbo_chain_specs():
        chain = pk.add_jumbo(pk.make_chain(**spec))
        tunnel = spec.get("tunnel", 1)
        length = gen_cases.jumbo_offset(chain) + gen_cases.LEAST_JUMBO + 500
        data = gen_cases.sized(chain, length, 33)
        info = model.walk(data, length, tunnel, jumbo=True)
        assert info.outcome == "segment", spec
        assert info.jumbo == info.inner_ip + 40 and info.segment_length == info.header_length - 8
        assert model.walk(data, length, tunnel).reason == "jumbo_option"
        lengths.add(info.header_length)
        flags.add(checksums)
        outer, inner, ipv4 = checksums
        desc = Descriptor(mss=mss, length=length, tunnel=tunnel, csum_outer=outer, csum_inner=inner,
                          csum_ipv4=ipv4, jumbo=1)
        result = run_final(data, desc)
        assert len(result.frames) == -(-(length - info.header_length) // mss)
        for k in (0, len(result.frames) - 1):
            segment = frame_bytes(result, k)
            assert model.verify_checksums(segment, tunnel, check_outer=outer, check_inner=inner) == []
    assert min(lengths) == 152 and max(lengths) == 192
    assert flags == set(gen_cases.CHECKSUM_FLAGS)


def test_jumbo_inner_routing_destination():
    chain = pk.add_jumbo(pk.make_chain(inner_ext=("rt2sl1",), tcp_option_words=2))
    length = 124 + gen_cases.LEAST_JUMBO + 8 + 24
    data = gen_cases.sized(chain, length, 34)
    info = model.walk(data, length, 1, jumbo=True)
    assert (info.jumbo, info.transport, info.header_length) == (124, 156, 184)
    result = run_final(data, flagged(length, 8000))
    segment = frame_bytes(result, 1)
    pseudo = model.pseudo_header(pk.INNER_SRC, pk.INNER_DST, len(segment) - 148, 6)
    assert model.ones_sum(segment[148:], model.ones_sum(pseudo)) == 0xFFFF
    assert segment[90] == 43 and segment[124:148] == data[132:156]


# the runs with dropped super-packets at the end of jumbo_window_320, four super-packets each
WINDOW_DROPPED_RUNS = 2 * len(gen_cases.DROPPED_PAIRS) + gen_cases.DROPPED_RANDOM


def test_window_320_dropped_runs():
    case = gen_cases.case_jumbo_window_320()
    result = model.run_case(case.beats, hdr_bytes=320, revision="final")
    spans = packet_spans(case.beats)[-4 * WINDOW_DROPPED_RUNS:]
    directed = 4 * 2 * len(gen_cases.DROPPED_PAIRS)
    check_dropped_runs(case, result, spans[:directed], gen_cases.DROPPED_PAIRS)

    frames = lambda span: [frame for frame in result.frames if span[0] <= frame.ingress_beat <= span[1]]
    data = lambda span: b"".join(beat.data[:bin(beat.keep).count("1")] for beat in case.beats[span[0]:span[1] + 1])
    for number in range(gen_cases.DROPPED_RANDOM):
        lead, *dropped, last = spans[directed + 4 * number:directed + 4 * number + 4]
        assert 40 <= lead[1] - lead[0] + 1 <= 140 and case.beats[lead[0]].gap == 100
        assert len(frames(lead)) == 1 and not frames(lead)[0].pass_whole
        for span in dropped:
            desc = Descriptor.decode(case.beats[span[0]].desc)
            header = model.walk(data(span), desc.length, desc.tunnel, hdr_bytes=320).header_length
            assert -(-header // model.LANES) <= span[1] - span[0] < (header + desc.mss - 1) // model.LANES
            assert desc.length > header + desc.mss and frames(span) == [] and case.beats[span[0]].gap in (0, 1)
        sent = frames(last)
        assert 2 <= len(sent) <= 4 and sent[0].length == 1520 and case.beats[last[0]].gap in (0, 1)


@pytest.mark.parametrize("hdr_bytes", [256, 320])
def test_window_latency_runs(hdr_bytes):
    case = gen_cases.case_jumbo_window(hdr_bytes, "")
    closing = gen_cases.Case("probe", "", "", revision="final", hdr_bytes=hdr_bytes)
    gen_cases.add_close_mismatch(closing, 17000 + hdr_bytes)
    queued = gen_cases.Case("probe", "", "", revision="final", hdr_bytes=hdr_bytes)
    gen_cases.add_queued_pass(queued, 17500 + hdr_bytes, hdr_bytes)

    # both sets of runs lie in the case in this order, each starting a super-packet
    wanted = closing.beats + queued.beats
    starts = [index for index, _ in packet_spans(case.beats)]
    assert any(case.beats[start:start + len(wanted)] == wanted for start in starts)
    for part, check in ((closing, check_close_mismatch), (queued, check_queued_pass)):
        result = model.run_case(part.beats, hdr_bytes=hdr_bytes, revision="final")
        if check is check_close_mismatch:
            check(part.beats, result)
        else:
            check(part.beats, result, hdr_bytes)


def test_window_320_five_header_rows():
    case = gen_cases.case_jumbo_window_320()
    result = model.run_case(case.beats, hdr_bytes=320, revision="final")
    spans = packet_spans(case.beats)[-12 - 4 * WINDOW_DROPPED_RUNS:-4 * WINDOW_DROPPED_RUNS]
    frames = result.frames
    for number, (mss, payload) in enumerate([(330, 661)] * 3 + [(200, 601)] * 3):
        (first, last), (short_first, short_last) = spans[2 * number:2 * number + 2]
        data = b"".join(beat.data[:bin(beat.keep).count("1")] for beat in case.beats[first:last + 1])
        info = model.walk(data, len(data), 1, hdr_bytes=320)
        assert (info.header_length, len(info.headers), len(data) - 316) == (316, 9, payload)
        sent = [frame.length - 316 for frame in frames if first <= frame.ingress_beat <= last]
        assert sent == [mss] * (payload // mss) + [1]
        short = [frame for frame in frames if short_first <= frame.ingress_beat <= short_last]
        assert len(short) == 1 and (short[0].header_beat, short[0].headers) == (True, 7)
        assert short[0].length in (157, 192) and case.beats[short_first].gap == number % 3
