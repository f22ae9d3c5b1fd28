tx_gso specification
====================

tx_gso is the transmit generic segmentation offload engine of the DPU, one
instance for each 400GbE port. It takes super-packets of encapsulated IPv6 from
the transmit DMA on a 576-bit stream, walks their headers, and sends one
Ethernet frame for each ``mss`` bytes of payload to the MAC, with every length,
sequence number, identifier and checksum rewritten. It is one hard block in
ASAP7, closed at 1.0 GHz, with 21 SRAM macros. Two revisions share one outline
and one pin placement: base, and final, which adds inner BIG TCP.

The ports, the descriptor, the registers and everything else that is seen from
outside are specified in the interface document. This document specifies the
header walk, the internal organisation, the budgets that follow from it, the
floorplan and the clocking.

Parameters and names
--------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - top module and level
     - ``tx_gso``
   * - revisions
     - ``base``, ``final``
   * - core clock
     - ``clk``, 1.0 GHz, entering at the southwest corner
   * - register clock
     - ``reg_clk``, 100 MHz, asynchronous to ``clk``
   * - modes
     - ``func``; ``shift`` (both clocks at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1)
   * - header window
     - ``HDR_BYTES`` = 192, 256 or 320
   * - template slots
     - floor(64 / (``HDR_BYTES`` / 64)): 21, 16 or 12
   * - walk depth
     - ``HDR_BYTES`` / 16 headers: 12, 16 or 20
   * - scan chains
     - 8 (chain 7 on ``reg_clk``)

Header walker
-------------

The walker finds the header length ``H`` and the offsets that the rewrite
needs. It starts at offset 0 with the outer Ethernet header, and resolves one
header every two cycles. In the first cycle it reads bytes 0 to 13 of the
current header from the window. In the second it decodes type and length, and
computes the next offset and type.

.. list-table:: Headers and the bytes read
   :header-rows: 1

   * - header
     - bytes read
     - length
     - next
   * - outer Ethernet
     - 12, 13 (type)
     - 14
     - 0x8100 or 0x88A8: VLAN; 0x86DD: outer IPv6; else pass whole
   * - VLAN tag
     - 2, 3 (type)
     - 4
     - as the Ethernet header that it follows
   * - outer IPv6
     - 6 (next header)
     - 40
     - 0, 43, 60: extension; 17: outer UDP; else pass whole
   * - IPv6 extension (hop-by-hop 0, routing 43, destination options 60)
     - 0 (next header), 1 (length), 2 (hop-by-hop: first option type;
       routing: routing type), 3 (routing: Segments Left)
     - (byte 1 + 1) * 8
     - as the IPv6 header that it follows
   * - outer UDP
     - none
     - 8
     - descriptor ``tunnel``: VXLAN or GENEVE
   * - VXLAN
     - none
     - 8
     - inner Ethernet
   * - GENEVE
     - 0 (option length), 2, 3 (protocol type)
     - 8 + 4 * (byte 0 & 0x3F)
     - 0x6558: inner Ethernet; else pass whole
   * - inner Ethernet
     - 12, 13 (type)
     - 14
     - VLAN; 0x0800: inner IPv4; 0x86DD: inner IPv6; else pass whole
   * - inner IPv4
     - 0 (IHL), 6, 7 (flags and fragment offset), 9 (protocol)
     - 4 * IHL
     - 6: TCP; 17: inner UDP; else pass whole
   * - inner IPv6
     - 6 (next header)
     - 40
     - 0, 43, 60: extension; 6: TCP; 17: inner UDP; else pass whole
   * - TCP
     - 12 (data offset)
     - 4 * data offset
     - end of walk
   * - inner UDP
     - none
     - 8
     - end of walk

A super-packet passes whole when any of these holds:

- a next-header or type value is not in the table (fragment 44, ESP 50, AH 51
  and No Next Header 59 among them), or GENEVE's protocol type is not 0x6558,
- a routing header has a nonzero Segments Left and a routing type other than 2
  or 4,
- an inner IPv4 header has IHL below 5, the More Fragments flag, or a nonzero
  fragment offset, or a TCP header has a data offset below 5,
- a header ends beyond ``HDR_BYTES`` or beyond ``length``, or ends exactly at
  ``length`` (no payload); when ``in_tlast`` comes early (a length mismatch),
  the bytes received take the place of ``length`` here,
- the chain has more than ``HDR_BYTES`` / 16 headers,
- ``CTRL.PASS_ALL`` is set.

The walk ends with ``H``, the offset of the first payload byte. Because every
header length above is even, every header and the payload start on an even
offset, which the checksum arithmetic relies on.

A routing header of type 2 or 4 with a nonzero Segments Left holds the final
destination at its bytes 8 to 23. The TCP or UDP pseudo-header then takes its
destination from there, for the outer UDP checksum when the header follows the
outer IPv6 header, and for the inner checksum when it follows the inner one.
Otherwise the destination is the IPv6 header's own (bytes 24 to 39). An inner
IPv4 header's options are not parsed, so a source-routed inner IPv4 packet must
not be offered for segmentation.

The walk stops at the first header that ends it. For each header the checks
are made in this order: the depth (a header beyond ``HDR_BYTES`` / 16 passes
whole), the bounds (the header ends beyond ``HDR_BYTES``, or at or beyond
``length``), the Jumbo Payload option, and then the header's own fields and
next type. Bytes beyond ``length`` or beyond the window therefore never change
the outcome. Extension headers are accepted at any position and in any order.
A Jumbo Payload option on any hop-by-hop header that the walk reaches, outer or
inner, is a descriptor error, also with ``CTRL.PASS_ALL`` set. Where one side
has several routing headers with a nonzero Segments Left, the last gives the
final destination.

The walk depth counts every header, VLAN tags and extension headers included.
The reference chain (outer Ethernet, outer IPv6, UDP, VXLAN, inner Ethernet,
inner IPv6, TCP) has seven headers and ``H`` = 156, and its walk takes 14
cycles.

Checksum arithmetic
-------------------

Checksums are 16-bit one's complement sums over big-endian 16-bit words, as in
the Internet standards. Because the payload starts on an even offset, payload
byte ``j`` of a segment is the high byte of its word when ``j`` is even.

The rewrite uses sums that are fixed for the super-packet, computed once when
the walk ends, and adds the per-segment fields to them:

- outer UDP checksum: the outer pseudo-header's addresses and protocol, and the
  header words from the outer UDP header to the inner transport header as they
  are sent, less the rewritten words; then the rewritten words, twice the outer
  UDP length (pseudo-header and header), and the complement of the inner
  pseudo-header's sum, which is what a correct inner segment sums to,
- inner IPv4 header checksum: the header's words less total length,
  identification and checksum, then those two fields,
- inner TCP or UDP checksum: the inner pseudo-header's addresses and protocol,
  the transport header less the rewritten words, the transport length, the
  rewritten words, and the payload sum of the segment.

With ``csum_ipv4`` set, the rewritten inner IPv4 header sums to 0xFFFF and adds
nothing to the outer sum. With ``csum_ipv4`` clear, the header keeps the
template's checksum and its words are added as sent. The outer sum relies on a
correct inner transport checksum, which is why ``csum_outer`` without
``csum_inner`` is a descriptor error. A TCP or IPv4 checksum that computes to 0
is sent as 0x0000; only UDP sends 0xFFFF for it.

Resets
------

Each reset input passes through a synchronizer of two flops with asynchronous
clear (``gso_reset_sync``), bypassed by ``test_mode``, and then through two
plain flops of the same clock before any synchronous reset or clock-gate enable
uses it. The synchronizer's output also forces ``in_tready`` and ``out_tvalid``
low in the cycle in which ``rst_n`` falls. The logic behind the ports is reset
two cycles later, and no transfer can happen in between because both ports are
held idle.

The core side of the register crossing is reset by ``reg_rst_n``, brought into
the ``clk`` domain by its own synchronizer, so that a core reset neither
repeats nor drops an access.
