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

The block is built at ``HDR_BYTES`` = 192, the setting nearest the plan's
estimate of 50,000 cells as placed. The full-size design measures about
61,000 cells after synthesis and 85,000 as placed and routed (base-17), with
13,166 registers. The window moves the size little: 256 bytes gave about
2,200 more synthesized cells than 192, because most of the logic lies in the
payload path (the 576-bit align rotator, the bank write and read registers
and the egress buffer), the segmenter's header rewrite and the checksum
adders, none of which depends on the window (runs/window_size.rst). Nothing
is padded or cut to meet the estimate.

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
  ``length`` (no payload),
- the chain has more than ``HDR_BYTES`` / 16 headers,
- ``CTRL.PASS_ALL`` is set.

The walk ends with ``H``, the offset of the first payload byte. Because every
header length above is even, every header and the payload start on an even
offset, which the checksum arithmetic relies on.

A routing header of type 2 or 4 with a nonzero Segments Left holds the final
destination at its bytes 8 to 23. The TCP or UDP pseudo-header then takes its
destination from there, for the outer UDP checksum when the header follows the
outer IPv6 header, and for the inner checksum when it follows the inner one.
Otherwise the destination is the IPv6 header's own (bytes 24 to 39). Such a
routing header shorter than 24 bytes is malformed, and the checksum that takes
its destination is then undefined. An inner IPv4 header's options are not
parsed, so a source-routed inner IPv4 packet must not be offered for
segmentation.

The walk stops at the first header that ends it. For each header the checks
are made in this order: the depth (a header beyond ``HDR_BYTES`` / 16 passes
whole), the bounds (the header ends beyond ``HDR_BYTES``, or at or beyond
``length``), the Jumbo Payload option, and then the header's own fields and
next type. Bytes beyond ``length`` or beyond the window therefore never change
the outcome. When ``in_tlast`` comes early (a length mismatch), the window
bytes after the last byte received read as zero in the walk. Extension headers are accepted at any position and in any order.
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
uses it. The synchronizer's output forces ``in_tready`` and ``out_tvalid`` low
in the cycle in which ``rst_n`` falls, and the retimed reset keeps them low
until the logic behind the ports has been reset. No transfer can therefore
happen while that logic is in reset, also after a pulse that holds no rising
``clk`` edge, which the synchronizer releases two cycles before the retimed
reset has acted.

The core side of the register crossing is reset by ``reg_rst_n``, brought into
the ``clk`` domain by its own synchronizer, so that a core reset neither
repeats nor drops an access. The register side's flops are cleared by the
output of the ``reg_clk`` synchronizer as ``reg_rst_n`` falls, and released by
its retimed reset, so that no access completes after the fall.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
   * - ``gso_ingress``
     - ``u_ingress``
     - registered ``in_tready``, two-entry skid queue, keep count at its head,
       lane parity check, descriptor check, framing and length check,
       acceptance pacing
   * - ``gso_walker``
     - ``u_walker``
     - header window, header walk, class sums of the header, template row
       writes, parse record queue, template slot ring
   * - ``gso_template``
     - ``u_template``
     - template macros with their pin and read registers
   * - ``gso_aligner``
     - ``u_aligner``
     - align shifter, carry row, bank writes, payload sums, bank ownership,
       segment and piece entries for the reader
   * - ``gso_payload``
     - ``u_payload``
     - the two banks of nine macros with their pin and read registers
   * - ``gso_segmenter``
     - ``u_segmenter``
     - per-segment field preparation, read issue, rewrite of the header row,
       template and record checks
   * - ``gso_merger``
     - ``u_merger``
     - payload row register and its parity check, lane select, keep, poison
   * - ``gso_egress``
     - ``u_egress``
     - output register, skid entry and the registered stall
   * - ``gso_regs``
     - ``u_regs``
     - register port, crossing, configuration and counters

An accepted beat enters the ingress skid queue, and in the same cycle a beat
among the first ``HDR_BYTES`` / 64 of a super-packet is written into the
header window. The aligner takes beats from the head of the queue, rotates
them to their egress lanes and writes them into a payload bank. The walker
walks the window, and when the super-packet segments it writes the header rows
into a template slot and pushes a parse record. The segmenter prepares the
fields of each segment from the record, and once the aligner closes a segment
it reads the template rows and the bank rows in egress order. The merger puts
header and payload lanes together, and the egress stage sends the beat.

Ingress and descriptor check
----------------------------

``in_tready`` is a flop. It is set for the next cycle when the skid queue will
have a free entry and the next beat may be taken:

.. list-table::
   :header-rows: 1

   * - next beat
     - taken when
   * - first beat of a super-packet
     - the walker is idle, so that the header window is free, and no backlog
       hold applies (see below)
   * - beat of a dropped super-packet
     - always
   * - beat before the walk has ended
     - it starts below the least header length, or it is not beat ``E - 1``
       and ends below the least header length plus ``mss``, or it holds a
       byte that the step being read or the step being decoded needs
   * - beat after the walk that holds header bytes
     - always
   * - beat that closes a segment, after the walk
     - at most five rows of earlier segments are left to read, the segment's
       field set can be claimed within five cycles, no closing beat was taken
       in the five cycles before, and the queue will hand the beat to the
       aligner in the next cycle
   * - any other beat
     - always

The closing beat of segment ``k`` is the beat that holds byte
``min(H + (k + 1) * mss, length) - 1``. A beat that closes two segments is
taken on the first segment's terms.

The least header length is the offset of the header being walked plus the
shortest legal chain from that header to the end of the walk, so every byte
below it is a header byte of a super-packet that segments. A beat that ends
below it plus ``mss`` cannot close segment 0. A beat that starts below it holds
header bytes, and closes segment 0 only when it is the last beat, which makes
a single segment whose payload ends in a header beat (the second exception of
the interface document). The aligner writes beats into segment 0 on the same
rule, so the skid queue never holds a beat that the aligner refuses ahead of
one that the walk needs.

.. list-table::
   :header-rows: 1

   * - header being walked
     - shortest rest of the chain, bytes
   * - outer Ethernet
     - 112
   * - outer VLAN tag
     - 102
   * - outer IPv6
     - 98
   * - outer extension header
     - 66
   * - outer UDP
     - 58
   * - VXLAN or GENEVE
     - 50
   * - inner IPv6
     - 48
   * - inner Ethernet
     - 42
   * - inner VLAN tag
     - 32
   * - inner IPv4
     - 28
   * - TCP
     - 20
   * - inner extension header
     - 16
   * - inner UDP
     - 8

A super-packet of at most ``HDR_BYTES`` bytes can be a single segment whose
payload ends in a header beat, and the latency of that segment counts from its
first beat. Its first beat is therefore held while the rows queued ahead of it
could delay its header. A first beat is held when any of these holds:

- the segmenter's backlog flag is set, which it is when more than 16 rows wait
  to be issued, or while a super-packet with a queued end entry still holds a
  written set or its record,
- the previous super-packet's last beat, or one of its closing beats, was
  taken less than seven cycles before and ended a pass-whole frame or a long
  segment, that is one of 18 beats or more when it is the super-packet's only
  segment, or of ``13 - 2 * HDR_BYTES / 64`` beats or more otherwise (7 at
  ``HDR_BYTES`` = 192), counting the beats after the previous closing beat, or
  from the first beat,
- a beat of the previous super-packet that was taken two or more cycles
  before is still in the skid queue.

A first beat whose descriptor is on the port with a ``length`` above
``HDR_BYTES`` is never held.

The flag is registered from the count of rows that wait for the reader, two
cycles before the first beat can be taken. Up to 16 rows are then issued at
least one cycle before the last decode of a walk of seven headers, the
shortest chain that segments, so the header pass after the walk finds the
template port free. The entries made from a last or closing beat reach the
flag within five cycles of it, and the hold after a long segment covers those
cycles, also when the last beat that follows closes nothing, as a beat with a
length mismatch does. The rows of an only segment are its beats, and 17 of
them, issued from the third cycle after the last beat, end one cycle before
they could delay row 0 of the short super-packet. A later segment adds its header rows, and a short last
segment closed by the same beat adds its own after the rows of its
predecessor, where the header pass can meet them, so the limit for these is
seven beats at three header rows and two fewer for each further header row.
A pass-whole frame's rows enter the count only with its piece entry, after its
last beat, and the frame holds a bank, so the hold follows every pass-whole
frame. A frame that is taken whole while no bank is free keeps its beats in the
skid queue until a bank frees, and the first beat behind it is held until they
have left.

Because ``in_tready`` is a flop, a first beat offered in the cycle after the
last beat is held before its descriptor can be seen, and a long super-packet
is then taken one cycle late. The egress is busy with the rows that caused the
hold, except for back-to-back super-packets of 18 to 23 beats, which the
walker paces (section Header walker).

The skid entries hold the ingress keep bits as they arrive, and the kept
lanes of a beat are counted at the head of the queue, in the cycle in which
the aligner takes the beat. No adder lies between the ports and the first
register, and the count costs no cycle.

The descriptor check of the interface document is made on the first beat. A
super-packet with a descriptor error found there is taken at the full rate
and dropped, without a walk. The length check runs on every beat, and the
mismatch beat is marked for the aligner. ``DESC_ERR`` counts a super-packet
once, at the first of its errors, whether found on the first beat, at the
mismatch beat or by the walk.

Header walker
~~~~~~~~~~~~~

The window holds ``HDR_BYTES`` bytes in flops, masked by ``in_tkeep``, with
the result of each byte's ingress parity check. A walk step reads bytes 0 to
13 of the current header through a shifter of 16-bit words, which takes one
cycle, and decodes them in the next. A step starts once the bytes that its
decode uses have arrived: 14 for an Ethernet or TCP header, 12 for IPv4, 7 for
IPv6, 4 for a VLAN tag, an extension header or GENEVE, and none for UDP and
VXLAN. These bytes lie inside the shortest header of the type, so the walk
never waits for a byte at or above the least header length. Bytes after the
end of a super-packet that ended early read as zero.

The walker tells the ingress the end of the bytes that it needs, for the step
being read and, in the decode cycle, for the next step. The ingress takes a
beat before the walk has ended on this ground only when the beat holds such a
byte, never the beat after it. A beat asked for by the decode is taken in the
cycle in which the next step is read, so the walk waits one cycle for it. At
``HDR_BYTES`` = 192 only beat 2 can be waited for, because beats 0 and 1 lie
below the least header length of 112. At the larger windows a walk can wait
once for each beat from 2 on.

A routing header with a nonzero Segments Left sets the pseudo-header
destination. When a chain holds several, the last one before the transport
header is used. ``CTRL.PASS_ALL`` and ``TCP_FLAGS`` are read when the first
beat of a super-packet is taken. With ``CTRL.PASS_ALL`` set the walk still
runs, so that a Jumbo Payload option is a descriptor error, and every other
walk passes whole.

The walk result goes to the aligner once, as soon as the aligner can take
it. When the record queue or the slot ring is full, the walker keeps the
record and waits, and the result is not offered again. The bounds of the
checksum classes are registered with the last decode, and the header pass
starts with the record push, one cycle after the last decode when the queue
has room.
A first beat is taken only when the walker is idle. A super-packet shorter
than its walk therefore holds ingress for the walk and the header pass that
follows it:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - walk of ``n`` headers
     - ``2 * n``
   * - record and first header row
     - 1
   * - other header rows, ``ceil(H / 64) - 1``
     - ``ceil(H / 64) - 1``
   * - row sum, accumulation and sums into the record
     - 3
   * - walker idle
     - 1
   * - next first beat taken
     - 1

For the reference chain (7 headers, 3 header rows) this is 22 cycles. When the
last beat closes the only segment after the walk, it is held for the segment's
fields and taken in the cycle that the next first beat would have had, so
back-to-back reference super-packets of 4 to 17 beats (up to 1,088 bytes) are
bound by the walker at one every 23 cycles. From 18 to 23 beats (up to 1,472
bytes) the next first beat is held one cycle for the backlog, and they are
taken one every 24 cycles.

Template store
--------------

.. list-table::
   :header-rows: 1

   * - ``HDR_BYTES``
     - rows per slot
     - slots
     - rows used
   * - 192
     - 3
     - 21
     - 63
   * - 256
     - 4
     - 16
     - 64
   * - 320
     - 5
     - 12
     - 60

Row ``r`` of slot ``s`` is at address ``s * HDR_BYTES / 64 + r`` in all three
macros. A row holds 64 header bytes:

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - contents
   * - ``u_data_lo``
     - 255:0
     - bytes 0 to 31, byte ``i`` in bits ``8*i+7:8*i``
   * - ``u_data_hi``
     - 255:0
     - bytes 32 to 63
   * - ``u_parity``
     - 15:0
     - odd parity of each 32-bit word, bit ``i`` over bytes ``4*i`` to
       ``4*i+3``
   * - ``u_parity``
     - 27:16
     - spare, written 0

A slot is taken when the parse record is pushed and freed when the last
segment of the super-packet, or its end entry, has been read. Only the rows
that hold header bytes, ``ceil(H / 64)``, are written and read. The walker
writes them from the window after the walk, and a template read always has
the port before a write.

Parse record
~~~~~~~~~~~~

The parse record does not fit in the twelve spare bits of a row at
``HDR_BYTES`` = 192 (33 bits for three rows), so it is kept in flops: a queue
of two records between the walker and the segmenter, each with one parity bit
that makes the whole record even. The walk fields are pushed when the walk
ends, and the sums follow when the header pass has ended. The segmenter checks
the parity each time it prepares a segment from the record.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - contents
   * - ``h``
     - 9
     - header length ``H``
   * - ``o6``, ``ou``, ``ip``, ``l4``
     - 9 each
     - offsets of the outer IPv6, outer UDP, inner IP and transport headers
   * - ``v4``, ``udp``
     - 1 each
     - inner IPv4, inner UDP
   * - ``csum``
     - 3
     - ``csum_ipv4``, ``csum_inner``, ``csum_outer``
   * - ``id``, ``ipsum``
     - 16 each
     - inner IPv4 identification and header checksum of the template
   * - ``seq``, ``b12``, ``b13``
     - 32, 8, 8
     - TCP sequence number, bytes 12 and 13 of the TCP header
   * - ``mss``, ``pay``
     - 14, 17
     - ``mss`` and the payload length ``length - H``
   * - ``flags``
     - 24
     - ``TCP_FLAGS`` of the super-packet
   * - ``slot``
     - 5
     - template slot
   * - ``sa``, ``sb``, ``sd``, ``se``, ``sh``
     - 16 each
     - class sums, see below
   * - ``herr``
     - 1
     - an ingress parity error in the first ``H`` bytes
   * - parity
     - 1
     - even parity of the record

The header pass sums the header words in five classes, each a one's
complement sum of the big-endian words. The rewritten words are those of the
table of rewritten fields, in their template values.

.. list-table::
   :header-rows: 1

   * - sum
     - words
   * - ``sa``
     - outer source address, outer pseudo-header destination, and the words
       from the outer UDP header to the inner IP header less the outer UDP
       length and checksum
   * - ``sb``
     - the inner IP header and its extension headers, less the rewritten words
       and the inner IPv4 header checksum
   * - ``sd``
     - inner source address and pseudo-header destination
   * - ``se``
     - the transport header less its rewritten words
   * - ``sh``
     - the first ``H`` bytes

Payload banks and the align shifter
-----------------------------------

A bank row is 576 bits: data lanes 0 to 63, lane ``i`` in column ``i / 8``,
and the 64 stored parity bits in column 8. Row ``r`` of a bank holds egress
beat ``r`` of its segment, so a segment's rows below ``H / 64`` are never
written except by segment 0, whose rows are its ingress beats. A bank holds
one segment or one piece of a pass-whole frame. The aligner takes a bank for a
new segment once the reader has issued the last read of the bank's previous
segment and that read has left the macro.

The aligner hands its entries to the reader through a queue of four. A
segment or piece entry holds its bank, so at most two of them are queued. An
end entry, which closes a super-packet with a length mismatch, holds no bank,
and a run of short super-packets that end early can queue several of them
behind a segment that is still being read. The write stage therefore holds
any step that makes an entry while the queue is full, as it holds a step that
waits for a bank. The step moves in the cycle after the reader pops an entry.

Segment ``k`` is rotated by ``R = (k * mss) mod 64`` lanes: input lane
``i`` goes to output lane ``(i - R) mod 64``. Lanes below ``R`` complete the
row held in the carry register, and the others start the next row, which the
carry holds until the next beat. With ``R`` = 0 a beat is a whole row and the
carry stays empty. A beat that closes segment ``k`` and starts segment ``k +
1`` passes the shifter twice. A third step writes the carry first when the
closing segment's last bytes are in it.

Segment 0 needs no rotation and is written from the first beat while the walk
runs. The aligner adds up every row of a segment as it is written, and segment
0's payload sum is that sum less ``sh``. A row's sum is carried into the
segment's sum with its end-around carry at every row.

Segment pipeline
----------------

Cycle ``A`` is the cycle in which the last payload beat of a segment is taken.

.. list-table::
   :header-rows: 1

   * - cycle
     - aligner
     - reader
   * - ``A``
     - beat into the skid queue
     -
   * - ``A + 1``
     - rotation
     -
   * - ``A + 2``
     - merge with the carry, bank write registers, row sum partials, entry
       into the reader's queue
     -
   * - ``A + 3``
     - bank written, payload sum of the segment
     - row 0 issued to the template and bank pins
   * - ``A + 4``
     -
     - macro read, inner checksum: field sum plus payload sum
   * - ``A + 5``
     -
     - read registers, inner checksum folded and complemented
   * - ``A + 6``
     -
     - header fields of row 0 rewritten, payload parity checked
   * - ``A + 7``
     -
     - header and payload lanes selected into the egress register
   * - ``A + 8``
     -
     - first header beat valid on egress

The budget is three cycles from acceptance to the bank write and the entry,
and five cycles of tail from the issue of row 0 to the first beat. Row ``r``
is issued at ``A + 3 + r`` and rewritten at ``A + 6 + r``. When the segment's
last bytes spill into the carry row, a third aligner step writes that row at
``A + 3``. The entry is then made at ``A + 2`` with the carry row counted,
and the payload sum follows at ``A + 4``, so the inner checksum is one cycle
later. It is still in time, because it lies in row 1 or later:

.. list-table::
   :header-rows: 1

   * - chain
     - ``H``
     - header rows
     - checksum row
     - checksum rewritten
     - checksum ready, carry row
   * - Ethernet, IPv6, UDP, VXLAN, Ethernet, IPv4, UDP
     - 112
     - 2
     - 1 (byte 110)
     - ``A + 7``
     - ``A + 7``
   * - reference
     - 156
     - 3
     - 2 (byte 140)
     - ``A + 8``
     - ``A + 7``
   * - longest
     - ``HDR_BYTES``
     - ``HDR_BYTES`` / 64
     - 1 or later
     - ``A + 7`` or later
     - ``A + 7``

Without a carry row the checksum is in its register at the end of ``A + 5``.
The shortest header has the least slack, none with a carry row, because its
checksum is the first field after row 0. Row 0 of every chain holds the outer
lengths and the outer UDP checksum, which need the complete field set at
``A + 6``.

Every field of a segment is prepared ahead in one of two field sets, by a
field engine that takes six cycles for each segment: a start, in which the
record fields (offsets, slot, flags) enter the set, then payload length,
lengths, partial sums, the IPv4 and pseudo-header sums with the class sums,
and the outer UDP checksum, which writes the computed fields. Only the fourth
step waits for the class sums. A set is claimed with the issue of row 0. It
can be claimed while it is filled when its last write will land within two
cycles (the engine is at the third or fourth step with the class sums in the
record or arriving, or at the fifth), because row 0 is rewritten three cycles
after its issue. The inner checksum starts once the set is written and the
segment's payload sum is in the reader's queue. It takes two cycles, so it is
in its register in time for a row whose issue is at most one cycle before the
start. A row after row 0 of a segment with ``csum_inner`` is therefore issued
only when the checksum has started, starts in that cycle, or will start in
the next one. The start needs the segment's entry at the head of the queue,
which the issue of the last row removes, so the last row waits until the
checksum has started or starts in its cycle. This wait matters only for a set
claimed while it is filled, for example a short last segment read right after
its predecessor. Otherwise row ``r + 1`` is issued in the cycle after row
``r``, so the segment's beats follow each other, and the next segment's row 0
follows its predecessor's last row by one cycle.

The field engine numbers the segments of a super-packet with an 11-bit index
(``e_k``). Segment 0 loads the payload length, sequence number and
identification from the record, takes the first mask of ``TCP_FLAGS``, and
adds the complement of ``sh`` to its partial sum. Every later segment
continues from the one before it. With the shortest header (``H`` = 112) and
``mss`` = 64, the base length limit gives at most
ceil((65,535 + ``HDR_BYTES`` - 112) / 64) segments, which is 1,026, 1,027 or
1,028 for the three header windows, so the index does not wrap inside a
super-packet.

The ingress holds the closing beat of a segment until its header can leave
within 8 cycles. The ready flag is registered two cycles ahead of the
acceptance, so it looks five cycles ahead of the issue. It is set when at
most five rows of earlier segments are left to read, no super-packet with a
queued end entry holds a written set or its record, and either a written set
is spare beyond the segments already queued, or the set being filled (or
started in that cycle) has its class sums in the record or arriving. Closing
beats are taken at least six cycles apart, so that the flag has seen the
previous segment's entry, which is made two cycles after its beat or three
with a carry row. Segments shorter than six egress beats are therefore paced
by the field engine rather than by the reader. With ``out_tready`` high the
reference workload gives ``segment_cycles`` = 25 and ``header_latency`` = 8.

The field engine runs ahead of the entries, so a super-packet that ends early
can leave written sets for segments that are dropped while the engine still
holds its record. The end entry frees both, wherever it stands in the queue.
Each queued entry's super-packet is known from the one being issued and the
last segments and end entries ahead of it. Once a super-packet's end entry is
queued, the engine starts no set for it beyond those that its queued segments
can still claim, and drops its record when those are written. Its written sets
are discarded, one a cycle, as soon as no segment of it is left in the queue
to claim one, so no set that is still needed is lost. This runs while earlier
entries are read, so the engine can go on to the next super-packet, and in
the common case an end entry leaves the head in a cycle of its own. The row
count of the ready flag and the backlog flag counts an end entry as one row.
While a super-packet with a queued end entry still holds a written set or its
record, both flags are held (the ready flag low, the backlog flag high). The
end entry could then take more cycles at the head, up to the time the engine
waits for the record's class sums. The entries' super-packets are registered,
so the release follows the queue one cycle late. Tags of three bits name the
super-packets, since the engine can run several of them ahead of the issue
when dropped ones lie between.

Two cases of the interface document are counted differently. A short last
segment closed by its predecessor's beat is read right after the predecessor.
A single segment whose payload ends in a header beat has its last beat taken
during the walk. The last decode is at ``D`` = ``F + 2 * n + w``, where
``F`` is the cycle of the first beat and ``w`` is the number of cycles that
the walk waited for beats, at most 1 at ``HDR_BYTES`` = 192 and at most
``R - 2`` at the larger windows, where ``R`` = ``ceil(H / 64)`` is the number
of header rows. The record and the first header row go out at ``D + 1``, the
class sums are written at ``D + R + 3``, the field set is claimed with the
issue of row 0 at ``D + R + 3``, and the first beat is valid at ``D + R + 8``
(``D + 11`` for three rows), that is ``2 * n + 8 + R + w`` cycles after
``F``, the interface document's bound. This count needs the rows of earlier
frames issued by ``D + R + 2``, and their template rows read before the
header pass starts at ``D + 1``. The ingress holds the first beat of every
super-packet of at most ``HDR_BYTES`` bytes until the backlog allows both (section Ingress and
descriptor check).

Egress buffer
-------------

The read pipeline holds four beats between the issue and the egress register:
the pin registers, the macro outputs, the read registers and the rewrite
registers. The egress stage holds two beats, the output register and one skid
entry. A stall flop is set when both will be full. While it is set, no stage
of the read pipeline moves, the macros are not enabled, so that their outputs
hold, and no read is issued. A beat that moves in the cycle the stall flop is
set lands in the skid entry. A bank is handed to the writer only once its last
read has left the pins and, when the pipeline is stalled, the macro output.

Pass-whole path
---------------

A pass-whole super-packet is written into the banks as whole rows, one beat a
row, starting with the rows already written as segment 0. The rows so far are
handed to the reader as one piece when the other bank is free and the reader
is idle, when a bank is full, or at the last beat. Pieces are read in order
into one frame, with ``out_tlast`` on the last row of the last piece. Bytes
keep their ingress parity. A frame with a length mismatch ends with the
mismatch beat, poisoned, and counts in ``PASS_WHOLE`` and ``DESC_ERR``.

Parity actions
--------------

.. list-table::
   :header-rows: 1

   * - check
     - where
     - action
   * - ingress lanes, ``in_tkeep`` high
     - ``u_ingress``, on taking the beat
     - ``PAR_IN``; a failing byte keeps its parity into the bank; a failing
       payload byte poisons its segment, and a failing byte among the first
       ``H`` poisons every segment
   * - template row, 16 word parities
     - ``u_segmenter``, on each header row read
     - poisons the segment and the later segments of the super-packet,
       ``PAR_TMPL`` once per segment
   * - parse record
     - ``u_segmenter``, each time a segment is prepared
     - the same
   * - bank row, payload lanes of the row
     - ``u_merger``
     - ``PAR_BANK`` once per row; the failing bytes are sent as stored

A poisoned segment's last beat is sent with the inverse of the correct parity
on every lane, null lanes included. ``INJECT[0]`` is applied as the row is
read: it inverts the stored parity of every lane of the first bank row read
that holds a payload byte. For a super-packet sent after the bit is set, this
is the row that the interface document describes. ``INJECT[1]`` inverts word
0 of the parity of the next template row written, and ``INJECT[2]`` the parity
bit of the next record pushed.

Clock gating
------------

Each group below is clocked through a ``gso_icg`` whose enable is the load
condition ORed with the inverted synchronous reset.

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - enable
   * - ``u_ingress``
     - skid entries 0 and 1
     - entry loaded
   * - ``u_walker``
     - each window row
     - beat of that row taken
   * - ``u_aligner``
     - rotated step register
     - step taken into the merge stage
   * - ``u_template``
     - write data, read register
     - row write, read captured
   * - ``u_payload``
     - write data, read register
     - bank write, read captured
   * - ``u_segmenter``
     - rewritten header row
     - template row moves on
   * - ``u_merger``
     - payload row and its check
     - bank row moves on
   * - ``u_egress``
     - output register, skid entry
     - entry loaded

Final revision
--------------

The changes of the final revision are planned in doc/final_revision.rst.
