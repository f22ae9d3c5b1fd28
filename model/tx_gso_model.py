from dataclasses import dataclass, field, replace

LANES = 64
HDR_BYTES = 192
TCP_FLAGS_RESET = 0x007F76F6
MSS_MIN = 64
MSS_MAX = 9000

COUNTER_NAMES = ("SP_IN", "SEG_OUT", "PASS_WHOLE", "DESC_ERR",
                 "PAR_IN", "PAR_BANK", "PAR_TMPL", "POISONED")

INJECT_BANK = 1
INJECT_TMPL = 2
INJECT_REC = 4

ETH_VLAN = (0x8100, 0x88A8)
ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
IPV6_EXTENSIONS = (0, 43, 60)
PROTO_TCP = 6
PROTO_UDP = 17
GENEVE_ETHERNET = 0x6558
JUMBO_OPTION = 0xC2
JUMBO_HEADER = 8
BASE_LIMIT = 65535
JUMBO_LIMIT = 524288
REVISIONS = ("base", "final")


def parity_bit(byte):
    return (bin(byte).count("1") & 1) ^ 1


def ones_sum(data, start=0):
    if len(data) & 1:
        data = bytes(data) + b"\x00"
    total = start
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def internet_checksum(data, start=0):
    return ~ones_sum(data, start) & 0xFFFF


def pseudo_header(source, destination, length, protocol):
    if len(source) == 4:
        return bytes(source) + bytes(destination) + bytes([0, protocol]) + length.to_bytes(2, "big")
    return bytes(source) + bytes(destination) + length.to_bytes(4, "big") + bytes([0, 0, 0, protocol])


# descriptor

@dataclass
class Descriptor:
    mss: int = 1344
    length: int = 0
    tunnel: int = 1
    csum_outer: int = 1
    csum_inner: int = 1
    csum_ipv4: int = 1
    jumbo: int = 0
    reserved: int = 0

    def encode(self):
        value = self.mss & 0x3FFF
        value |= (self.length & 0xFFFFF) << 14
        value |= (self.tunnel & 3) << 34
        value |= (self.csum_outer & 1) << 36
        value |= (self.csum_inner & 1) << 37
        value |= (self.csum_ipv4 & 1) << 38
        value |= (self.jumbo & 1) << 39
        value |= (self.reserved & 0xFFFFFF) << 40
        return value

    @classmethod
    def decode(cls, value):
        return cls(mss=value & 0x3FFF,
                   length=(value >> 14) & 0xFFFFF,
                   tunnel=(value >> 34) & 3,
                   csum_outer=(value >> 36) & 1,
                   csum_inner=(value >> 37) & 1,
                   csum_ipv4=(value >> 38) & 1,
                   jumbo=(value >> 39) & 1,
                   reserved=(value >> 40) & 0xFFFFFF)


def jumbo_set(desc, revision):
    """The jumbo flag counts only in the final revision. Base refuses it."""
    if revision not in REVISIONS:
        raise ValueError(revision)
    return revision == "final" and bool(desc.jumbo)


def descriptor_error(desc, hdr_bytes=HDR_BYTES, revision="base"):
    if desc.mss < MSS_MIN or desc.mss > MSS_MAX:
        return "mss"
    limit = JUMBO_LIMIT if jumbo_set(desc, revision) else BASE_LIMIT
    if desc.length == 0 or desc.length > limit + hdr_bytes:
        return "length"
    if desc.tunnel in (0, 3):
        return "tunnel"
    if desc.csum_outer and not desc.csum_inner:
        return "csum_outer"
    if desc.jumbo and revision == "base":
        return "jumbo"
    return None


# header walk

@dataclass
class Walk:
    outcome: str = "segment"
    reason: str = ""
    header_length: int = 0
    headers: list = field(default_factory=list)
    outer_ipv6: int = -1
    outer_destination: bytes = b""
    outer_udp: int = -1
    inner_ip: int = -1
    inner_version: int = 0
    inner_destination: bytes = b""
    transport: int = -1
    transport_protocol: int = 0
    jumbo: int = -1

    @property
    def segment_length(self):
        """Hs, the header length of each segment: H less the hop-by-hop header that is removed."""
        return self.header_length - (JUMBO_HEADER if self.jumbo >= 0 else 0)


def walk(window, length, tunnel, hdr_bytes=HDR_BYTES, pass_all=False, jumbo=False):
    """Walk the header chain of a super-packet and classify it.

    With jumbo set (final revision only) the chain must hold an inner IPv6 jumbogram whose hop-by-hop
    header at J carries the Jumbo Payload option alone, and every walk that would pass whole is a
    descriptor error instead.
    """
    # bytes that never arrived read as zero
    data = bytes(window[:hdr_bytes]).ljust(hdr_bytes + 16, b"\x00")
    result = Walk()
    depth_limit = hdr_bytes // 16
    offset = 0
    kind = "outer_eth"
    this_header = None

    def stop(outcome, reason):
        # a flagged super-packet is stored rotated from its first beat and cannot leave whole
        if jumbo and outcome == "pass":
            outcome = "error"
        result.outcome = outcome
        result.reason = reason
        return result

    while True:
        if len(result.headers) == depth_limit:
            return stop("pass", "depth")
        result.headers.append((kind, offset))
        word = data[offset:offset + 14]

        # length and next type
        next_kind = None
        problem = None
        jumbo_option = False
        destination = None
        if kind in ("outer_eth", "inner_eth", "outer_vlan", "inner_vlan"):
            size = 4 if kind.endswith("vlan") else 14
            ethertype = int.from_bytes(word[size - 2:size], "big")
            outer = kind.startswith("outer")
            if ethertype in ETH_VLAN:
                next_kind = "outer_vlan" if outer else "inner_vlan"
            elif ethertype == ETH_IPV6:
                next_kind = "outer_ipv6" if outer else "inner_ipv6"
            elif ethertype == ETH_IPV4 and not outer and jumbo:
                problem = "jumbo_inner_ipv4"
            elif ethertype == ETH_IPV4 and not outer:
                next_kind = "inner_ipv4"
            else:
                problem = "ethertype"
        elif kind in ("outer_ipv6", "inner_ipv6", "outer_ext", "inner_ext"):
            outer = kind.startswith("outer")
            if kind.endswith("ipv6"):
                size = 40
                next_header = word[6]
                if outer:
                    result.outer_ipv6 = offset
                    result.outer_destination = data[offset + 24:offset + 40]
                else:
                    result.inner_ip = offset
                    result.inner_version = 6
                    result.inner_destination = data[offset + 24:offset + 40]
                    if jumbo:
                        result.jumbo = offset + 40
            elif jumbo and offset == result.jumbo:
                # the header at J: exactly 8 bytes holding the Jumbo Payload option alone
                size = (word[1] + 1) * 8
                next_header = word[0]
                payload_length = int.from_bytes(word[4:8], "big")
                if word[1:4] != bytes([0, JUMBO_OPTION, 4]):
                    problem = "jumbo_header"
                elif payload_length != length - offset or payload_length <= BASE_LIMIT:
                    problem = "jumbo_payload_length"
            else:
                size = (word[1] + 1) * 8
                next_header = word[0]
                if this_header == 0 and word[2] == JUMBO_OPTION:
                    jumbo_option = True
                if this_header == 43 and word[3] != 0:
                    if word[2] in (2, 4):
                        destination = data[offset + 8:offset + 24]
                    else:
                        problem = "routing"
            if jumbo and kind == "inner_ipv6" and get16(word, 4) != 0:
                problem = "jumbo_inner_length"
            elif jumbo and kind == "inner_ipv6" and next_header != 0:
                problem = "jumbo_inner_next_header"
            elif next_header in IPV6_EXTENSIONS:
                next_kind = "outer_ext" if outer else "inner_ext"
            elif outer and next_header == PROTO_UDP:
                next_kind = "outer_udp"
            elif not outer and next_header == PROTO_TCP:
                next_kind = "tcp"
            elif not outer and next_header == PROTO_UDP:
                next_kind = "inner_udp"
            else:
                problem = "next_header"
            following_header = next_header
        elif kind == "outer_udp":
            size = 8
            result.outer_udp = offset
            next_kind = "vxlan" if tunnel == 1 else "geneve"
        elif kind == "vxlan":
            size = 8
            next_kind = "inner_eth"
        elif kind == "geneve":
            size = 8 + 4 * (word[0] & 0x3F)
            next_kind = "inner_eth"
            if int.from_bytes(word[2:4], "big") != GENEVE_ETHERNET:
                problem = "geneve_protocol"
        elif kind == "inner_ipv4":
            ihl = word[0] & 0x0F
            size = 4 * ihl
            result.inner_ip = offset
            result.inner_version = 4
            result.inner_destination = data[offset + 16:offset + 20]
            if ihl < 5:
                problem = "ihl"
            elif word[6] & 0x20 or ((word[6] & 0x1F) << 8 | word[7]):
                problem = "ipv4_fragment"
            elif word[9] == PROTO_TCP:
                next_kind = "tcp"
            elif word[9] == PROTO_UDP:
                next_kind = "inner_udp"
            else:
                problem = "protocol"
        elif kind == "tcp":
            data_offset = word[12] >> 4
            size = 4 * max(data_offset, 5)
            if data_offset < 5:
                problem = "data_offset"
        elif kind == "inner_udp":
            size = 8
            if jumbo:
                problem = "jumbo_inner_udp"
        else:
            raise ValueError(kind)

        # bounds come first, then the jumbo option, then the header's own fields
        end = offset + size
        if end > hdr_bytes or end >= length:
            return stop("pass", "bounds")
        if jumbo_option:
            return stop("error", "jumbo_option")
        if problem:
            return stop("pass", problem)
        if destination is not None:
            if kind == "outer_ext":
                result.outer_destination = destination
            else:
                result.inner_destination = destination

        if kind in ("tcp", "inner_udp"):
            result.transport = offset
            result.transport_protocol = PROTO_TCP if kind == "tcp" else PROTO_UDP
            result.header_length = end
            if pass_all:
                return stop("pass", "pass_all")
            return result

        if kind.endswith("ipv6") or kind.endswith("ext"):
            this_header = following_header
        offset = end
        kind = next_kind


# segment rewrite

def flags_mask(tcp_flags, index, count):
    first = tcp_flags & 0xFF
    middle = (tcp_flags >> 8) & 0xFF
    last = (tcp_flags >> 16) & 0xFF
    if count == 1:
        return first | last
    if index == 0:
        return first
    if index == count - 1:
        return last
    return middle


def put16(frame, offset, value):
    frame[offset:offset + 2] = (value & 0xFFFF).to_bytes(2, "big")


def put32(frame, offset, value):
    frame[offset:offset + 4] = (value & 0xFFFFFFFF).to_bytes(4, "big")


def get16(frame, offset):
    return int.from_bytes(frame[offset:offset + 2], "big")


def get32(frame, offset):
    return int.from_bytes(frame[offset:offset + 4], "big")


def inner_source(frame, info):
    if info.inner_version == 4:
        return frame[info.inner_ip + 12:info.inner_ip + 16]
    return frame[info.inner_ip + 8:info.inner_ip + 24]


def outer_pseudo(frame, info, length):
    source = frame[info.outer_ipv6 + 8:info.outer_ipv6 + 24]
    return pseudo_header(source, info.outer_destination, length, PROTO_UDP)


def inner_pseudo(frame, info, length):
    return pseudo_header(inner_source(frame, info), info.inner_destination,
                         length, info.transport_protocol)


def checksum_offset(info):
    return info.transport + (16 if info.transport_protocol == PROTO_TCP else 6)


def segment_view(info):
    """The walk result at segment offsets, where every offset behind J is 8 lower."""
    if info.jumbo < 0:
        return info
    return replace(info, header_length=info.segment_length, transport=info.transport - JUMBO_HEADER, jumbo=-1)


def segment_header(stream, info):
    """The Hs header bytes that every segment starts with, the hop-by-hop header at J removed and relinked."""
    if info.jumbo < 0:
        return bytes(stream[:info.header_length])
    start = info.jumbo
    header = bytearray(stream[:start]) + bytearray(stream[start + JUMBO_HEADER:info.header_length])
    header[info.inner_ip + 6] = stream[start]
    return bytes(header)


def build_segment(header, payload, info, desc, index, count, tcp_flags):
    frame = bytearray(header) + bytearray(payload)
    size = len(frame)
    l4 = info.transport

    # lengths
    put16(frame, info.outer_ipv6 + 4, size - (info.outer_ipv6 + 40))
    put16(frame, info.outer_udp + 4, size - info.outer_udp)
    if info.inner_version == 4:
        put16(frame, info.inner_ip + 2, size - info.inner_ip)
        put16(frame, info.inner_ip + 4, get16(frame, info.inner_ip + 4) + index)
    else:
        put16(frame, info.inner_ip + 4, size - (info.inner_ip + 40))
    if info.transport_protocol == PROTO_UDP:
        put16(frame, l4 + 4, size - l4)

    # sequence and flags
    if info.transport_protocol == PROTO_TCP:
        put32(frame, l4 + 4, get32(frame, l4 + 4) + index * desc.mss)
        frame[l4 + 13] &= flags_mask(tcp_flags, index, count)

    # inner transport checksum
    if desc.csum_inner:
        put16(frame, checksum_offset(info), 0)
        value = internet_checksum(frame[l4:], ones_sum(inner_pseudo(frame, info, size - l4)))
        if info.transport_protocol == PROTO_UDP and value == 0:
            value = 0xFFFF
        put16(frame, checksum_offset(info), value)

    # inner ipv4 header checksum
    if desc.csum_ipv4 and info.inner_version == 4:
        ihl = frame[info.inner_ip] & 0x0F
        put16(frame, info.inner_ip + 10, 0)
        put16(frame, info.inner_ip + 10, internet_checksum(frame[info.inner_ip:info.inner_ip + 4 * ihl]))

    # outer udp checksum
    udp = info.outer_udp
    put16(frame, udp + 6, 0)
    if desc.csum_outer:
        value = internet_checksum(frame[udp:], ones_sum(outer_pseudo(frame, info, size - udp)))
        put16(frame, udp + 6, value if value else 0xFFFF)
    return frame


def verify_checksums(frame, tunnel, hdr_bytes=HDR_BYTES, check_outer=True, check_inner=True, check_ipv4=True):
    """Return the names of the checksums of a segment that do not verify."""
    info = walk(frame, len(frame), tunnel, hdr_bytes)
    if info.outcome != "segment":
        return ["walk"]
    failed = []
    size = len(frame)
    udp = info.outer_udp
    if check_outer and get16(frame, udp + 6) != 0:
        if ones_sum(frame[udp:], ones_sum(outer_pseudo(frame, info, size - udp))) != 0xFFFF:
            failed.append("outer_udp")
    if check_inner:
        l4 = info.transport
        if ones_sum(frame[l4:], ones_sum(inner_pseudo(frame, info, size - l4))) != 0xFFFF:
            failed.append("inner_transport")
    if check_ipv4 and info.inner_version == 4:
        ihl = frame[info.inner_ip] & 0x0F
        if ones_sum(frame[info.inner_ip:info.inner_ip + 4 * ihl]) != 0xFFFF:
            failed.append("inner_ipv4")
    return failed


# streams

@dataclass
class IngressBeat:
    data: bytes
    keep: int
    par: int
    last: bool
    desc: int = 0
    gap: int = 0


@dataclass
class EgressBeat:
    data: bytes
    keep: int
    par: int
    last: bool
    first: bool


@dataclass
class Frame:
    length: int
    ingress_beat: int
    pass_whole: bool = False
    short_last: bool = False
    header_beat: bool = False
    headers: int = 0


def kept_bytes(beat):
    return bytes(byte if beat.keep >> lane & 1 else 0 for lane, byte in enumerate(beat.data))


def lane_parity(data):
    value = 0
    for lane, byte in enumerate(data):
        value |= parity_bit(byte) << lane
    return value


def make_ingress_beat(chunk, last, desc=0, gap=0, bad_lanes=0):
    """Pack up to 64 bytes; null lanes carry data 0 and good parity unless marked bad."""
    keep = (1 << len(chunk)) - 1
    data = bytes(chunk).ljust(LANES, b"\x00")
    return IngressBeat(data=data, keep=keep, par=lane_parity(data) ^ bad_lanes,
                       last=last, desc=desc, gap=gap)


def pack_frame(data, bad_bytes=(), poisoned=False):
    """Egress beats of one frame: null lanes carry data 0 and parity 1."""
    beats = []
    for start in range(0, len(data), LANES):
        chunk = bytes(data[start:start + LANES])
        keep = (1 << len(chunk)) - 1
        padded = chunk.ljust(LANES, b"\x00")
        par = lane_parity(padded)
        for offset in bad_bytes:
            if start <= offset < start + LANES:
                par ^= 1 << (offset - start)
        beats.append(EgressBeat(data=padded, keep=keep, par=par,
                                last=start + LANES >= len(data), first=start == 0))
    if poisoned:
        good = lane_parity(beats[-1].data)
        beats[-1].par = good ^ ((1 << LANES) - 1)
    return beats


# block model

@dataclass
class Result:
    egress: list
    frames: list
    counters: dict
    notes: list


class TxGso:
    def __init__(self, hdr_bytes=HDR_BYTES, pass_all=False, tcp_flags=TCP_FLAGS_RESET, inject=0, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(revision)
        self.revision = revision
        self.hdr_bytes = hdr_bytes
        self.pass_all = pass_all
        self.tcp_flags = tcp_flags
        self.inject = inject
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.egress = []
        self.frames = []
        self.notes = []

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def run(self, beats):
        group = []
        first_index = 0
        for index, beat in enumerate(beats):
            if not group:
                first_index = index
            group.append(beat)
            if beat.last:
                self.super_packet(group, first_index)
                group = []
        if group:
            raise ValueError("ingress ends inside a super-packet")
        return Result(self.egress, self.frames, dict(self.counters), self.notes)

    def emit(self, data, frame, bad_bytes=(), poisoned=False):
        self.egress.extend(pack_frame(data, bad_bytes, poisoned))
        self.frames.append(frame)
        self.count("SEG_OUT")
        if poisoned:
            self.count("POISONED")

    def super_packet(self, beats, first_index):
        self.count("SP_IN")

        # ingress parity, kept lanes only
        bad_bytes = set()
        for number, beat in enumerate(beats):
            failing = (beat.par ^ lane_parity(beat.data)) & beat.keep
            if failing:
                self.count("PAR_IN")
                for lane in range(LANES):
                    if failing >> lane & 1:
                        bad_bytes.add(number * LANES + lane)

        desc = Descriptor.decode(beats[0].desc)
        error = descriptor_error(desc, self.hdr_bytes, self.revision)
        if error:
            self.count("DESC_ERR")
            self.notes.append(("desc_error", first_index, error))
            return

        # length mismatch
        expected = -(-desc.length // LANES)
        tail = desc.length % LANES
        tail_keep = (1 << (tail if tail else LANES)) - 1
        mismatch = None
        for number, beat in enumerate(beats):
            if number < expected - 1 and beat.last:
                mismatch = number
                break
            if number == expected - 1:
                if not beat.last or beat.keep != tail_keep:
                    mismatch = number
                break

        # the walk sees only kept lanes, so an early in_tlast leaves zeros behind it
        stream = b"".join(kept_bytes(beat) for beat in beats)
        info = walk(stream, desc.length, desc.tunnel, self.hdr_bytes, self.pass_all,
                    jumbo_set(desc, self.revision))
        if info.outcome == "error":
            self.count("DESC_ERR")
            self.notes.append(("desc_error", first_index, info.reason))
            return
        if mismatch is not None:
            self.count("DESC_ERR")
        if self.inject and info.outcome != "segment":
            raise NotImplementedError("injection is modelled on a segmented super-packet only")

        if info.outcome == "pass":
            self.pass_whole(beats, first_index, bad_bytes, mismatch, info)
        else:
            self.segment(stream, beats, first_index, bad_bytes, mismatch, desc, info)

    def pass_whole(self, beats, first_index, bad_bytes, mismatch, info):
        self.count("PASS_WHOLE")
        self.notes.append(("pass_whole", first_index, info.reason))
        end = len(beats) - 1 if mismatch is None else mismatch
        data = bytearray()
        for number in range(end + 1):
            beat = beats[number]
            lanes = bin(beat.keep).count("1")
            data += beat.data[:lanes]

            # bank rows carry pass-whole frames, so their failing lanes count there too
            if any(number * LANES + lane in bad_bytes for lane in range(lanes)):
                self.count("PAR_BANK")
        frame = Frame(length=len(data), ingress_beat=first_index + end, pass_whole=True)
        self.emit(data, frame, bad_bytes, poisoned=mismatch is not None)

    def segment(self, stream, beats, first_index, bad_bytes, mismatch, desc, info):
        # payload offsets are received offsets (H), egress offsets start at Hs
        header_length = info.header_length
        sent_length = info.segment_length
        payload_length = desc.length - header_length
        mss = desc.mss
        count = -(-payload_length // mss)
        header = segment_header(stream, info)
        view = segment_view(info)
        header_error = any(offset < header_length for offset in bad_bytes)

        inject_bank = self.inject & INJECT_BANK
        inject_template = self.inject & (INJECT_TMPL | INJECT_REC)
        self.inject = 0

        previous_beat = -1
        for index in range(count):
            start = index * mss
            stop = min(start + mss, payload_length)
            last_beat = (header_length + stop - 1) // LANES
            if mismatch is not None and last_beat >= mismatch:
                break
            payload = stream[header_length + start:header_length + stop]
            frame_bytes = build_segment(header, payload, view, desc, index, count, self.tcp_flags)

            # payload bytes that keep bad parity, at their egress offsets
            egress_bad = set()
            for offset in bad_bytes:
                if header_length + start <= offset < header_length + stop:
                    egress_bad.add(offset - header_length - start + sent_length)
            if inject_bank and index == 0:
                row = sent_length // LANES
                for lane in range(LANES):
                    offset = row * LANES + lane
                    if sent_length <= offset < len(frame_bytes):
                        egress_bad.add(offset)

            # rows read from the bank with a failing payload lane
            rows = {offset // LANES for offset in egress_bad}
            self.count("PAR_BANK", len(rows))

            poisoned = header_error or any(header_length + start <= offset < header_length + stop
                                           for offset in bad_bytes)
            if inject_template:
                self.count("PAR_TMPL")
                poisoned = True
            frame = Frame(length=len(frame_bytes), ingress_beat=first_index + last_beat,
                          short_last=index > 0 and last_beat == previous_beat,
                          header_beat=count == 1 and last_beat <= (header_length - 1) // LANES,
                          headers=len(info.headers))
            self.emit(frame_bytes, frame, egress_bad, poisoned)
            previous_beat = last_beat


def run_case(beats, hdr_bytes=HDR_BYTES, pass_all=False, tcp_flags=TCP_FLAGS_RESET, inject=0, revision="base"):
    return TxGso(hdr_bytes, pass_all, tcp_flags, inject, revision).run(beats)
