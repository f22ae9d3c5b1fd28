import ipaddress
import random

from tx_gso_model import JUMBO_OPTION, ones_sum, internet_checksum, pseudo_header

PROTOCOL = {"hbh": 0, "tcp": 6, "udp": 17, "routing": 43, "fragment": 44,
            "esp": 50, "ah": 51, "none": 59, "dstopt": 60}
ETHERTYPE = {"ipv6": 0x86DD, "ipv4": 0x0800}

VXLAN_PORT = 4789
GENEVE_PORT = 6081


def ip6(text):
    return ipaddress.IPv6Address(text).packed


def ip4(text):
    return ipaddress.IPv4Address(text).packed


def mac(text):
    return bytes(int(part, 16) for part in text.split(":"))


def header(kind, **fields):
    fields["kind"] = kind
    return fields


def pad_options(options, size):
    """Fill an options area to size bytes with Pad1 or PadN."""
    options = bytes(options)
    room = size - len(options)
    if room == 1:
        return options + b"\x00"
    if room > 1:
        return options + bytes([1, room - 2]) + bytes(room - 2)
    return options


# encoders, each given the header that follows

def next_ethertype(following):
    if following is None:
        return 0
    if following["kind"] == "vlan":
        return following.get("tpid", 0x8100)
    return ETHERTYPE.get(following["kind"], 0)


def next_protocol(following):
    if following is None:
        return PROTOCOL["none"]
    return PROTOCOL.get(following["kind"], 0xFD)


def encode(item, following):
    kind = item["kind"]
    if kind == "eth":
        ethertype = item.get("type", next_ethertype(following))
        return item.get("dst", mac("02:00:5e:10:00:01")) + item.get("src", mac("02:00:5e:10:00:02")) \
            + ethertype.to_bytes(2, "big")
    if kind == "vlan":
        ethertype = item.get("type", next_ethertype(following))
        tci = (item.get("pcp", 0) << 13) | item.get("vid", 100)
        return tci.to_bytes(2, "big") + ethertype.to_bytes(2, "big")
    if kind == "ipv6":
        first = (6 << 28) | (item.get("traffic_class", 0) << 20) | item.get("flow", 0x12345)
        return first.to_bytes(4, "big") + item.get("plen", 0).to_bytes(2, "big") \
            + bytes([item.get("next", next_protocol(following)), item.get("hop_limit", 64)]) \
            + item.get("src", ip6("2001:db8:10::1")) + item.get("dst", ip6("2001:db8:20::1"))
    if kind in ("hbh", "dstopt"):
        size = item.get("size", 8)
        if kind == "hbh" and "jumbo_length" in item:
            default = bytes([JUMBO_OPTION, 4]) + (item["jumbo_length"] or 0).to_bytes(4, "big")
        elif kind == "hbh":
            default = bytes([0x05, 0x02, 0x00, 0x00])
        else:
            default = b""
        body = pad_options(item.get("options", default), size - 2)
        return bytes([item.get("next", next_protocol(following)), size // 8 - 1]) + body
    if kind == "routing":
        routing_type = item.get("type", 4)
        addresses = item.get("addresses", [ip6("2001:db8:20::1")])
        segments_left = item.get("segments_left", 0)
        if routing_type == 4:
            last_entry = len(addresses) - 1
            fixed = bytes([routing_type, segments_left, last_entry, 0, 0, 0])
        else:
            fixed = bytes([routing_type, segments_left, 0, 0, 0, 0])
        body = fixed + b"".join(addresses)
        return bytes([item.get("next", next_protocol(following)), (len(body) + 2) // 8 - 1]) + body
    if kind == "fragment":
        field = (item.get("offset", 0) << 3) | item.get("more", 1)
        return bytes([item.get("next", next_protocol(following)), 0]) + field.to_bytes(2, "big") \
            + item.get("ident", 0x1A2B3C4D).to_bytes(4, "big")
    if kind == "esp":
        return item.get("spi", 0x00001001).to_bytes(4, "big") + item.get("sequence", 1).to_bytes(4, "big")
    if kind == "ah":
        icv = item.get("icv", bytes(range(0x40, 0x4C)))
        return bytes([item.get("next", next_protocol(following)), (12 + len(icv)) // 4 - 2, 0, 0]) \
            + item.get("spi", 0x00002002).to_bytes(4, "big") + item.get("sequence", 1).to_bytes(4, "big") + icv
    if kind == "udp":
        return item.get("sport", 49152).to_bytes(2, "big") + item.get("dport", VXLAN_PORT).to_bytes(2, "big") \
            + bytes(4)
    if kind == "vxlan":
        return bytes([0x08, 0, 0, 0]) + item.get("vni", 0x001234).to_bytes(3, "big") + b"\x00"
    if kind == "geneve":
        options = item.get("options", b"")
        words = item.get("option_words", len(options) // 4)
        options = options.ljust(4 * words, b"\x00")
        return bytes([words & 0x3F, item.get("flags", 0)]) + item.get("protocol", 0x6558).to_bytes(2, "big") \
            + item.get("vni", 0x00ABCD).to_bytes(3, "big") + b"\x00" + options
    if kind == "ipv4":
        options = item.get("options", b"")
        ihl = item.get("ihl", 5 + len(options) // 4)
        flags = item.get("flags_fragment", 0x4000)
        return bytes([0x40 | ihl, item.get("tos", 0)]) + bytes(2) \
            + item.get("ident", 0x5A00).to_bytes(2, "big") + flags.to_bytes(2, "big") \
            + bytes([item.get("ttl", 64), item.get("protocol", next_protocol(following))]) + bytes(2) \
            + item.get("src", ip4("192.0.2.10")) + item.get("dst", ip4("198.51.100.20")) + options
    if kind == "tcp":
        options = item.get("options", b"")
        data_offset = item.get("data_offset", 5 + len(options) // 4)
        return item.get("sport", 40000).to_bytes(2, "big") + item.get("dport", 5201).to_bytes(2, "big") \
            + item.get("sequence", 0x10000000).to_bytes(4, "big") + item.get("ack", 0x20000000).to_bytes(4, "big") \
            + bytes([data_offset << 4, item.get("flags", 0x18)]) + item.get("window", 0x01F5).to_bytes(2, "big") \
            + bytes(2) + item.get("urgent", 0).to_bytes(2, "big") + options
    if kind == "raw":
        return item["bytes"]
    raise ValueError(kind)


def jumbo_header(length=None, options=None, size=8, **fields):
    """Hop-by-hop header with the Jumbo Payload option (RFC 2675, section 2).

    With length None the build fills in the Jumbo Payload Length, the bytes from this header to the end.
    options replaces the option bytes, to build the headers that a flagged super-packet must not carry.
    """
    if options is not None:
        return header("hbh", options=options, size=size, jumbo=True, **fields)
    return header("hbh", jumbo_length=length, size=size, jumbo=True, **fields)


def add_jumbo(chain, hop_by_hop=None, inner_length=0, behind=0):
    """Make the inner IPv6 header of a chain a jumbogram, with payload length 0 and the hop-by-hop header at J.

    behind places the hop-by-hop header that many headers further on, and inner_length None keeps the
    payload length that the build fills in, to build chains that a flagged super-packet must not use.
    """
    chain = [dict(item) for item in chain]
    inner = max(number for number, item in enumerate(chain) if item["kind"] == "ipv6")
    if not any(item["kind"] in ("vxlan", "geneve") for item in chain[:inner]):
        raise ValueError("the chain has no inner IPv6 header")
    if inner_length is not None:
        chain[inner]["plen"] = inner_length
    chain.insert(inner + 1 + behind, hop_by_hop or jumbo_header())
    return chain


def tcp_timestamps(value=0x01020304, echo=0x00A0B0C0):
    return bytes([1, 1, 8, 10]) + value.to_bytes(4, "big") + echo.to_bytes(4, "big")


def build(chain, payload, template_lengths=True):
    """Assemble a super-packet and fill its length and checksum fields as a host stack would."""
    parts = []
    offsets = []
    offset = 0
    for index, item in enumerate(chain):
        following = chain[index + 1] if index + 1 < len(chain) else None
        part = encode(item, following)
        parts.append(part)
        offsets.append(offset)
        offset += len(part)
    packet = bytearray(b"".join(parts) + bytes(payload))
    total = len(packet)

    # lengths of the super-packet
    tunnelled = False
    inner_ip = None
    for item, start in zip(chain, offsets):
        kind = item["kind"]
        if kind in ("vxlan", "geneve"):
            tunnelled = True
        if not template_lengths:
            continue
        if kind == "ipv6" and "plen" not in item:
            packet[start + 4:start + 6] = ((total - start - 40) & 0xFFFF).to_bytes(2, "big")
        if kind == "udp":
            packet[start + 4:start + 6] = item.get("length", (total - start) & 0xFFFF).to_bytes(2, "big")
        if kind == "ipv4":
            packet[start + 2:start + 4] = item.get("total_length", (total - start) & 0xFFFF).to_bytes(2, "big")
        if kind == "hbh" and item.get("jumbo_length", 0) is None:
            packet[start + 4:start + 8] = (total - start).to_bytes(4, "big")
        if tunnelled and kind in ("ipv4", "ipv6"):
            inner_ip = (item, start)

    # checksums
    for item, start in zip(chain, offsets):
        kind = item["kind"]
        if kind == "ipv4":
            ihl = packet[start] & 0x0F
            value = item.get("checksum", internet_checksum(packet[start:start + 4 * ihl]))
            packet[start + 10:start + 12] = value.to_bytes(2, "big")
        if kind in ("tcp", "udp") and inner_ip is not None and start > inner_ip[1]:
            ip_item, ip_start = inner_ip
            if ip_item["kind"] == "ipv4":
                source = packet[ip_start + 12:ip_start + 16]
                destination = packet[ip_start + 16:ip_start + 20]
            else:
                source = packet[ip_start + 8:ip_start + 24]
                destination = packet[ip_start + 24:ip_start + 40]

            # partial checksum over the pseudo-header without length, as left for offload
            protocol = PROTOCOL[kind]
            value = item.get("checksum", ones_sum(pseudo_header(source, destination, 0, protocol)))
            place = start + (16 if kind == "tcp" else 6)
            packet[place:place + 2] = value.to_bytes(2, "big")
        elif kind == "udp":
            packet[start + 6:start + 8] = item.get("checksum", 0).to_bytes(2, "big")
    return bytes(packet), offsets


def header_size(chain):
    return sum(len(encode(item, chain[i + 1] if i + 1 < len(chain) else None)) for i, item in enumerate(chain))


def payload_bytes(size, seed):
    return random.Random(seed).randbytes(size)


# common chains

OUTER_SRC = ip6("2001:db8:10::1")
OUTER_DST = ip6("2001:db8:20::1")
INNER_SRC = ip6("2001:db8:100::a")
INNER_DST = ip6("2001:db8:200::b")
INNER4_SRC = ip4("192.0.2.10")
INNER4_DST = ip4("198.51.100.20")


def outer_front(tunnel=1, sport=49152, outer_vlans=(), outer_extensions=()):
    chain = [header("eth", dst=mac("02:00:5e:10:00:01"), src=mac("02:00:5e:10:00:02"))]
    for tpid, vid in outer_vlans:
        chain.append(header("vlan", tpid=tpid, vid=vid))
    chain.append(header("ipv6", src=OUTER_SRC, dst=OUTER_DST, flow=0x5A5A5, hop_limit=64))
    chain.extend(outer_extensions)
    chain.append(header("udp", sport=sport, dport=VXLAN_PORT if tunnel == 1 else GENEVE_PORT))
    return chain


def reference_chain(tcp_flags=0x18, sequence=0x10000000, sport=49152, vni=0x001234):
    """Outer Ethernet, IPv6, UDP, VXLAN, inner Ethernet, IPv6, TCP with timestamps (156 bytes)."""
    return outer_front(sport=sport) + [
        header("vxlan", vni=vni),
        header("eth", dst=mac("02:00:5e:20:00:0b"), src=mac("02:00:5e:20:00:0a")),
        header("ipv6", src=INNER_SRC, dst=INNER_DST, flow=0x0BEEF, hop_limit=64),
        header("tcp", sport=40000, dport=5201, sequence=sequence, flags=tcp_flags,
               options=tcp_timestamps()),
    ]


def extension(name, destination, index=0):
    """One IPv6 extension header by short name, and the IPv6 destination it implies."""
    intermediate = ip6("2001:db8:ffff::%x" % (index + 1))
    if name == "hbh":
        return header("hbh"), destination
    if name == "hbh16":
        return header("hbh", size=16), destination
    if name == "hbh_jumbo":
        return header("hbh", options=bytes([0xC2, 4]) + (0x00012000).to_bytes(4, "big")), destination
    if name == "dstopt":
        return header("dstopt"), destination
    if name == "dstopt16":
        return header("dstopt", size=16), destination
    if name.startswith("rt"):
        routing_type = int(name[2])
        segments_left = int(name[5:])
        if routing_type == 4 and segments_left == 0:
            return header("routing", type=4, segments_left=0, addresses=[destination]), destination
        if routing_type == 4:
            return header("routing", type=4, segments_left=segments_left,
                          addresses=[destination, intermediate]), intermediate
        if routing_type == 2:
            return header("routing", type=2, segments_left=segments_left, addresses=[destination]), intermediate
        return header("routing", type=routing_type, segments_left=segments_left,
                      addresses=[intermediate, destination]), destination if segments_left == 0 else intermediate
    if name == "frag":
        return header("fragment", offset=0, more=1), destination
    if name == "ah":
        return header("ah"), destination
    if name == "esp":
        return header("esp"), destination
    raise ValueError(name)


def geneve_options(words, seed=0):
    """GENEVE TLVs filling words 4-byte words, options of at most 32 words each."""
    generator = random.Random(seed)
    options = b""
    left = words
    while left:
        size = min(left, 32)
        data_words = size - 1
        options += (0x0104).to_bytes(2, "big") + bytes([generator.randrange(0x80), data_words])
        options += generator.randbytes(4 * data_words)
        left -= size
    return options


def make_chain(tunnel=1, geneve_words=0, geneve_protocol=0x6558, outer_vlans=0, outer_ext=(),
               inner_vlans=0, inner_ip=6, ipv4_options=0, inner_ext=(), transport="tcp",
               tcp_option_words=3, tcp_flags=0x18, sequence=0x10000000, ident=0x5A00,
               sport=49152, vni=0x001234, outer_type=None, inner_type=None,
               ipv4_fragment=0x4000, ipv4_protocol=None, seed=0):
    """A tunnelled chain from a short description; stops after ESP, which hides the rest."""
    chain = [header("eth", dst=mac("02:00:5e:10:00:01"), src=mac("02:00:5e:10:00:02"))]
    if outer_type is not None:
        chain[0]["type"] = outer_type
    for number in range(outer_vlans):
        tpid = 0x88A8 if number == 0 and outer_vlans > 1 else 0x8100
        chain.append(header("vlan", tpid=tpid, vid=100 + number, pcp=number & 7))
    outer = header("ipv6", src=OUTER_SRC, dst=OUTER_DST, flow=0x5A5A5)
    chain.append(outer)
    destination = OUTER_DST
    for number, name in enumerate(outer_ext):
        item, address = extension(name, destination, number)
        outer["dst"] = address
        chain.append(item)
        if name == "esp":
            return chain
    chain.append(header("udp", sport=sport, dport=VXLAN_PORT if tunnel == 1 else GENEVE_PORT))
    if tunnel == 1:
        chain.append(header("vxlan", vni=vni))
    else:
        chain.append(header("geneve", vni=vni, protocol=geneve_protocol,
                            options=geneve_options(geneve_words, seed), option_words=geneve_words))
    chain.append(header("eth", dst=mac("02:00:5e:20:00:0b"), src=mac("02:00:5e:20:00:0a")))
    if inner_type is not None:
        chain[-1]["type"] = inner_type
    for number in range(inner_vlans):
        chain.append(header("vlan", tpid=0x8100, vid=200 + number))
    if inner_ip == 4:
        options = b""
        if ipv4_options:
            options = ipv4_option_bytes(ipv4_options)
        item = header("ipv4", src=INNER4_SRC, dst=INNER4_DST, options=options, ident=ident,
                      flags_fragment=ipv4_fragment)
        if ipv4_protocol is not None:
            item["protocol"] = ipv4_protocol
        chain.append(item)
    else:
        inner = header("ipv6", src=INNER_SRC, dst=INNER_DST, flow=0x0BEEF)
        chain.append(inner)
        destination = INNER_DST
        for number, name in enumerate(inner_ext):
            item, address = extension(name, destination, number + 8)
            inner["dst"] = address
            chain.append(item)
            if name == "esp":
                return chain
    if transport == "tcp":
        options = b""
        if tcp_option_words >= 3:
            options = tcp_timestamps() + bytes([1]) * (4 * (tcp_option_words - 3))
        elif tcp_option_words:
            options = bytes([2, 4, 0x05, 0xB4]) + bytes([1]) * (4 * (tcp_option_words - 1))
        chain.append(header("tcp", sequence=sequence, flags=tcp_flags, options=options))
    elif transport == "udp":
        chain.append(header("udp", sport=50000, dport=4791))
    return chain


def ipv4_option_bytes(words):
    """Router alert, then a timestamp option filling the remaining words."""
    options = bytes([0x94, 0x04, 0x00, 0x00])
    if words > 1:
        size = 4 * (words - 1)
        stamps = (size - 4) // 4
        options += bytes([0x44, size, size + 1, 0])
        options += b"".join((0x00100000 + n).to_bytes(4, "big") for n in range(stamps))
    return options
