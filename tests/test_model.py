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
    assert len(frames) == 4 * len(groups)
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
