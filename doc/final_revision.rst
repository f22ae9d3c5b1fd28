Final revision
==============

The final revision adds inner BIG TCP to tx_gso. A super-packet whose
descriptor has the ``jumbo`` flag set is an inner IPv6 jumbogram of up to
512 KB. Its inner IPv6 header is followed by an 8-byte hop-by-hop header that
holds only the Jumbo Payload option. Each segment leaves without that header,
with the next-header chain relinked and a real payload length, so that every
segment is an ordinary IPv6 packet. With the flag clear, final behaves as
base.

This document is the plan for the final RTL and was written before it. Its
cycle counts come from reading the base RTL at the freeze (95cad5e), and its
area figures from that RTL and the routed base-13 layout. None of them has
been synthesized or simulated for final. The plan was reviewed as the base
plan was, and its findings are kept in the design review, section Final
revision (items F-1 to F-9).

Super-packet format
-------------------

.. list-table:: Descriptor fields that change
   :header-rows: 1

   * - bits
     - field
     - base
     - final
   * - 33:14
     - ``length``
     - at most 65,535 + ``HDR_BYTES``
     - the same with ``jumbo`` clear, at most 524,288 + ``HDR_BYTES`` with
       ``jumbo`` set
   * - 39
     - ``jumbo``
     - reserved, an error when set
     - the super-packet is an inner jumbogram

The assignment of bit 39 awaits the customer's approval. If another bit is
chosen, only the descriptor decode in ``gso_ingress`` changes. The 20-bit
``length`` field already holds 524,480, so no pin is added.

With ``jumbo`` set, the inner IP header must be IPv6, with payload length 0
and next header 0, and it must be followed directly by one hop-by-hop header.
That is the only place that RFC 8200 (Internet Protocol, Version 6 (IPv6)
Specification), section 4.1, allows for it. ``J`` is the offset of the
hop-by-hop header, which is the inner IPv6 offset + 40. The header has the
form given in RFC 2675 (IPv6 Jumbograms), section 2:

.. list-table:: Hop-by-hop header at offset ``J``
   :header-rows: 1

   * - byte
     - field
     - value
   * - 0
     - next header
     - 6 (TCP), or the extension header that follows
   * - 1
     - header extension length
     - 0, so the header is 8 bytes
   * - 2
     - option type
     - 0xC2, Jumbo Payload
   * - 3
     - option data length
     - 4
   * - 4 to 7
     - Jumbo Payload Length
     - ``length - J``, above 65,535

The Jumbo Payload Length counts the bytes from the hop-by-hop header to the
end of the super-packet. The outer IPv6 payload length and the outer UDP
length of the super-packet are not read, as in base, because every segment
gets its own.

Chains
~~~~~~

A flagged super-packet must use a chain made of the parts below, in this
order. Every other chain is a descriptor error.

.. list-table:: Chain of a flagged super-packet
   :header-rows: 1

   * - part
     - headers
     - compared with base
   * - outer
     - Ethernet, VLAN tags, IPv6, its extension headers, UDP
     - as in base
   * - tunnel
     - VXLAN, or GENEVE with its options and protocol type 0x6558
     - as in base
   * - inner network
     - Ethernet, VLAN tags, IPv6
     - inner IPv4 is an error
   * - jumbo
     - the hop-by-hop header at ``J``
     - added
   * - inner transport
     - inner extension headers as base accepts them, then TCP
     - inner UDP is an error

The shortest such chain is the reference chain with a 20-byte TCP header, with
``J`` = 124 and ``H`` = 152. At ``HDR_BYTES`` = 192 a flagged super-packet
therefore has ``H`` from 152 to 192 and ``Hs`` from 144 to 184, so it has
three header rows before and after the removal. A chain without a tunnel
passes whole in base, because the outer IPv6 header and its extension headers
must lead to UDP, and so does GENEVE with another protocol type. Both are
descriptor errors with the flag set.

The hop-by-hop header counts toward the walk depth of ``HDR_BYTES`` / 16
headers. A chain that has exactly that many headers without it (12 at
``HDR_BYTES`` = 192) has one too many with it, and is a descriptor error with
the flag set.

.. list-table:: Header lengths
   :header-rows: 1

   * - symbol
     - meaning
     - used by
     - reference chain with ``jumbo``
   * - ``J``
     - offset of the hop-by-hop header, inner IPv6 offset + 40
     - walk, header pass
     - 124
   * - ``H``
     - received header length, the offset of the first payload byte, hop-by-hop
       header included
     - walk result, ingress and aligner segment bounds, ``sh``, the ingress
       parity rule for the first ``H`` bytes
     - 164
   * - ``Hs``
     - segment header length, ``H - 8`` with ``jumbo`` set and ``H`` without
     - parse record field ``h``, header rows of a segment, rewritten lengths,
       egress lanes
     - 156

Segments
--------

The payload is the received bytes ``H`` to ``length - 1``, ``P = length - H``
bytes, cut into segments of ``mss`` bytes as in the tx_gso interface, section
Segmentation. Segment ``k`` carries the ``Hs`` bytes of the segment header and
then its ``p_k`` payload bytes. Byte ``e`` of the segment header is received
byte ``e`` when ``e < J`` and received byte ``e + 8`` when ``J <= e < Hs``.
The header bytes behind the hop-by-hop header therefore move down by eight
lanes. The fields of the interface's table of rewritten fields are rewritten
with ``Hs`` in place of ``H``, at their offsets in the segment header, and one
field is added:

.. list-table:: Fields of segment ``k`` with ``jumbo`` set
   :header-rows: 1

   * - field
     - offset in the segment
     - value
   * - inner IPv6 next header
     - inner IPv6 offset + 6
     - byte 0 of the hop-by-hop header (added)
   * - inner IPv6 payload length
     - inner IPv6 offset + 4
     - ``Hs + p_k - J``
   * - outer IPv6 payload length
     - outer IPv6 offset + 4
     - ``Hs + p_k - (outer IPv6 offset + 40)``
   * - outer UDP length
     - outer UDP offset + 4
     - ``Hs + p_k - outer UDP offset``
   * - TCP sequence number
     - TCP offset + 4
     - template value ``+ k * mss``, modulo 2^32
   * - TCP flags, inner TCP checksum, outer UDP checksum
     - as in base
     - as in base, over the segment as sent

The TCP offset and the offset of a routing header's final destination, when
they lie behind the hop-by-hop header, are 8 lower in the segment than in the
super-packet.

Checksums
~~~~~~~~~

The inner TCP checksum covers the pseudo-header of RFC 8200, section 8.1,
whose upper-layer length is the segment's TCP length ``Hs + p_k`` less the TCP
offset, and then the TCP header and the payload. The hop-by-hop header lies
outside it, so this checksum is formed as in base.

The outer UDP checksum covers the outer pseudo-header of the same section
(the outer source address, the outer pseudo-header destination, the
segment's outer UDP length and protocol 17), and then the bytes from the
outer UDP header to the end of the segment. In it the eight removed bytes are
missing, and the inner next header and payload length hold their segment
values. The engine builds the outer checksum from class sums taken over the
segment header (see Header pass), so none of these changes needs a correction
term.

For the worked example below, the removed bytes are 06 00 C2 04 00 03 0C C4,
whose words 0x0600, 0xC204, 0x0003 and 0x0CC4 sum to 0xD4CB. The inner IPv6
word at offset 90 (next header and hop limit) is 0x0040 in the super-packet
and 0x0640 in every segment.

Walk
----

The walk of a super-packet with ``jumbo`` clear is that of base, and a Jumbo
Payload option found first in any hop-by-hop header is a descriptor error. With
``jumbo`` set the walk adds these rules, checked after the depth and bounds of
each header, in the order of the specification, section Header walker:

- An inner Ethernet header or inner VLAN tag of type 0x0800 (inner IPv4) is a
  descriptor error.
- The inner IPv6 header must have payload length 0 (bytes 4 and 5) and next
  header 0 (byte 6). These lie within the 7 bytes that its step already waits
  for.
- The header at ``J`` must have bytes 1 to 3 equal to 0, 0xC2 and 4, and a
  Jumbo Payload Length (bytes 4 to 7) that equals ``length - J`` and is above
  65,535. Its step reads 8 bytes instead of 4. They still lie within the
  shortest extension header, so the walk still waits for no byte at or above
  the least header length.
- The walk then goes on with byte 0 of that header as for any extension
  header. A Jumbo Payload option first in a later hop-by-hop header is a
  descriptor error, as in base.
- The transport header must be TCP.
- A walk that would pass whole is a descriptor error. This covers an unknown
  header or type, a chain deeper than ``HDR_BYTES`` / 16 headers, a header
  beyond the window or the length, and ``CTRL.PASS_ALL``.

The walk reads the window bytes as received, whatever their ingress parity, as
in base. A compared byte with a parity error therefore decides the outcome by
its value (see Errors).

The expected Jumbo Payload Length, ``length - J``, is registered at the decode
of the inner IPv6 header, so the decode of the hop-by-hop header only compares
it. That keeps the subtraction out of the two-cycle loop of the walk. The walk
result to the ingress and the aligner is ``H``. The parse record holds ``Hs``,
``pay = length - H``, and the offsets behind ``J`` lowered by 8.

Header pass
-----------

The hop-by-hop header is removed where the walker copies the header into its
template slot. With ``jumbo`` set, the pass writes the segment header. Row
``r`` of the slot takes segment header bytes ``64r`` to ``64r + 63``, from
window row ``r`` and lanes 0 to 7 of window row ``r + 1``, with byte
``J - 34`` (the inner IPv6 next header) replaced by byte 0 of the hop-by-hop
header. The window holds every header row in flops, so this is a lane select in
front of the template write and costs no cycle. A row waits until window row
``r + 1`` has arrived when that row holds header bytes. At ``HDR_BYTES`` = 192
that row has always arrived by then, so only the cases generated for windows
of 256 and 320 bytes exercise the wait (tx_gso verification, section Header
windows of 256 and 320 bytes). The pass writes
``ceil(H / 64)`` rows, as in base, and the reader reads ``ceil(Hs / 64)`` of
them for each segment.

The word parity of a template row is generated from the row after the lane
select, as base generates it from the window row. The moved bytes and the
relinked next header therefore reach the template with parity that matches
the bytes written, and the template check on each read covers them as it
covers any header byte. Their ingress parity is checked once, on ingress, as
part of the first ``H`` received bytes, hop-by-hop header included, and an
error there poisons every segment. A fault in the lane select itself is not
detected, as a fault in the window flops is not detected in base.

The class sums ``sa``, ``sb``, ``sd`` and ``se`` are taken over the segment
header, with their bounds from the lowered offsets. The removed bytes, the
relinked next header and the moved transport header therefore enter the outer
UDP checksum as they are sent. ``sh`` stays the sum of received bytes 0 to
``H - 1``, because the rows of segment 0 in the bank hold those bytes (see
Aligner). The segmenter, the template store and the merger need no change for
the removal.

The requirements place the added logic in the rewrite and merge path. The
removal is placed in the header pass instead, for timing, because on the
read side the read pipeline would lose a cycle. Row ``r`` of a segment is
issued at ``A + 3 + r`` and rewritten at ``A + 6 + r``. A segment header row
behind ``J`` takes its lanes 56 to 63 from template row ``r + 1``, which
reaches the read register one cycle after row ``r`` is rewritten. In the
reference chain, segment row 1 holds bytes 124 to 127 from template row 2.
Either the row waits a cycle, which puts a gap into every 1,500-byte segment
(``segment_cycles`` 26), or the first issue moves a cycle later
(``header_latency`` 9), or the segmenter holds a prefetched row and a delayed
row, about 1,000 flops more. The growth of final therefore lands at the west
end of the floorplan, not in the segmenter and merger (see Floorplan).

Aligner
-------

Payload byte ``j`` of segment ``k`` arrives at received offset
``H + k * mss + j`` and leaves at offset ``Hs + j`` of its segment. With
``jumbo`` set the aligner therefore rotates segment ``k`` by
``R = (k * mss + 8) mod 64``, where base uses ``(k * mss) mod 64``. The flag
comes with the first beat, so segment 0 is rotated by 8 while the walk runs.

The first step of segment 0 starts at row -1 (bank address 255, which no
segment reaches). Bytes 0 to 7 of the super-packet complete that row, and bytes
8 to 63 stay in the carry for row 0. Row -1 is summed like any other row, so
the rows of segment 0 sum the received bytes 0 to ``H + p_0 - 1`` and its
payload sum is that sum less ``sh``, as in base. The segment bounds stay in
received offsets, ``H + (k + 1) * mss``. The row of the first payload byte is
taken from ``Hs``, which the aligner forms as ``H - 8``.

The flag travels with the beat in the ingress skid entry. Because segment 0 is
stored rotated, a flagged super-packet cannot leave whole, which is why a walk
that would pass whole ends in a descriptor error. Its bank is released as for
any dropped super-packet.

Lengths up to 512 KB
--------------------

The 20-bit ``length`` field, the 32-bit sequence arithmetic (offsets up to
524,328, modulo 2^32 as TCP requires), the 32-bit counters, the 16-bit
per-segment lengths (``Hs + p_k`` at most 9,184), the 8-bit bank rows and the
9-bit header offsets are wide enough. These are not:

.. list-table::
   :header-rows: 1

   * - unit
     - signals
     - base
     - final
     - reason
   * - ``gso_ingress``, ``gso_aligner``, ``gso_walker``
     - beat index and beat count (``idx_q``, ``beats_q``, ``close_idx``,
       ``cap_idx``, ``hd_idx``, ``sp_beats``)
     - 11 bits
     - 14 bits
     - up to 8,195 beats
   * - ``gso_ingress``
     - end of the next segment (``seg_end_q``)
     - 17 bits
     - 20 bits
     - received offsets up to ``length``
   * - ``gso_aligner``
     - length and segment bounds (``sp_len``, ``seg_lo``, ``seg_end``,
       ``beat_lo``, ``beat_hi``)
     - 17 bits
     - 20 bits
     - received offsets up to ``length``
   * - ``gso_walker``, ``gso_segmenter``
     - record field ``pay``, remaining payload ``e_rem``
     - 17 bits
     - 20 bits
     - ``P`` up to 524,328
   * - ``gso_segmenter``
     - segment index ``e_k``
     - 11 bits wide, enough for 1,026 segments, after the fix of design review item
       F-1
     - 14 bits
     - up to 8,193 segments at ``mss`` 64

The record grows from 271 to 274 bits. The base RTL at the freeze wraps its
10-bit ``e_k`` past 1,024 segments, which a legal base super-packet reaches at
``mss`` 64 (the reference chain at the base length limit makes 1,025). Base
keeps its interface and widens the index, and final widens the same index for
its own segment count. No error rule is added for it, so final segments such a
super-packet as base does.

The final's ingress also checks a first beat's length without the beat count:
a first beat is beat 0, so its mismatch checks compare ``length`` with 64,
and later beats compare their index with the count stored with the first
beat. The count's 20-bit adder then stays off the paths from the descriptor
pins, which with the wider length missed setup by 11.9 ps at SS in run
final-3. Base keeps its 11-bit count on those paths.

The final's ready flop takes the next cycle's acceptance worked out twice,
for a beat taken in the cycle and for none, and ``in_tvalid`` only selects
between the two. For a first beat taken, the next beat is beat 1, and it is
the last by count when ``length`` is 65 to 128 bytes, so the beat count's
adder stays off this flop's paths too. Without this, the port's valid led
through the 14-bit index compares and missed setup by 14.9 ps at SS after
the routed repair in run final-7. The equivalence checker proved the placed
netlist of run final-8 equal to the final RTL of the single form. Base keeps
the single form.

Latency and pacing
------------------

The reader reads a slot that already holds the segment header, so the segment
pipeline of the specification, section Segment pipeline, is unchanged. It
keeps three cycles from the acceptance of a closing beat to the bank write,
five cycles of tail, the acceptance rule and the ready flag. Removing eight
bytes never adds a header row, and every flagged chain has three (see
Chains). The transport header starts at segment offset 124 or later, so the
inner checksum lies in row 2 or later and is ready in time with a carry row.

The walk has one header more (two cycles), and the decode of the hop-by-hop
header can wait one cycle for its bytes 4 to 7. These cycles, and the header
pass of ``ceil(H / 64)`` rows, are spent once per super-packet, before the
closing beat of segment 0, which the ingress holds until the walk has ended, as
in base. A flagged super-packet holds more than 65,535 + ``J`` bytes, so the
exception for a single segment that ends in a header beat cannot arise.

On reference traffic at ``mss`` 1,344, each jumbo segment takes 21 ingress
beats and 24 egress beats, as a base segment does, and super-packet boundaries
come every 149 segments instead of every 48 in the base workload.
``segment_cycles`` = 25 and ``header_latency`` = 8 are therefore expected.

Closing beat with a carry row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At ``mss`` 1,344 every jumbo segment is rotated by ``R`` = 8, and its last
byte leaves on lane 27 of row 23. Its closing beat therefore completes two
rows of one bank. Lanes 0 to 7 complete row 22, and lanes 8 to 35 start row
23 in the carry. Base takes the same path for any rotated segment whose last
bytes fall into the carry row, and the final RTL keeps it. The table follows
the base RTL (``gso_aligner``, ``gso_payload``, ``gso_segmenter``) through
segment 0 of the worked example at ``mss`` 1,344, which final rotates by 8 as
base rotates a later segment. Its closing beat is beat 23 and its bank is A.
Cycle ``A`` is the acceptance of that beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - aligner
     - bank A
     - reader
   * - ``A``
     - beat 23 into the skid queue
     -
     -
   * - ``A + 1``
     - beat 23 rotated by 8. Its last lane (35) is at or above ``R``, so the
       entry is made early and a flush follows
     -
     -
   * - ``A + 2``
     - lanes 0 to 7 and the carry merged into row 22, the entry of 24 rows
       into the reader's queue, the flush step rotated
     - row 22 in the write registers
     -
   * - ``A + 3``
     - the carry (lanes 0 to 27) flushed into row 23, beat 23 rotated again
       for segment 1 in bank B
     - row 22 written, row 23 in the write registers
     - row 0 issued (template only)
   * - ``A + 4``
     - payload sum of segment 0 into the reader's queue
     - row 23 written
     - row 1 issued (template only)
   * - ``A + 5``
     -
     -
     - row 2 issued to the template and bank A, inner checksum started
   * - ``A + 6``
     -
     - row 2 read
     - row 0 rewritten
   * - ``A + 7``
     -
     -
     - row 0 into the egress register, inner checksum in its register
   * - ``A + 8``
     -
     -
     - first header beat valid, row 2 (checksum at byte 140) rewritten

The second write costs the aligner one step, not a cycle of header latency.
The entry goes to the reader at ``A + 2`` with the carry row counted, and the
first bank read of the segment is issued at ``A + 5``, after row 23 has been
written. The flush cannot meet a read of bank A, because the reader issues
none before ``A + 5``, and the write stage would in any case hold a write
while a read of that bank is at the macro pins. The payload sum comes one
cycle later than without a carry row, and the inner checksum is ready at
``A + 7``, one cycle before the rewrite of its row. The closing beat
takes three aligner steps instead of two (the segment's last row, the flush,
and the next segment's first step), so the aligner spends 23 cycles on a
21-beat segment, within the 25 of ``segment_cycles``.

At ``mss`` 9,000, seven of every eight jumbo segments close the same way
(``R`` from 8 to 56, the last byte of a full segment on lane 3). The base
bench holds such closes to 8 cycles in the cases ``short``, ``stress_short``
and ``chains`` (``mss`` 65 to 1,500), but the base workload has none, because
``R`` is 0 at ``mss`` 1,344 in base. The final workload therefore measures
``header_latency`` on jumbo segments at ``mss`` 1,344 and 9,000.

Errors
------

A super-packet with a descriptor error is dropped whole. Its beats are taken
at the full rate and no segment is sent. ``SP_IN`` counts it, and ``DESC_ERR``
counts it once. Errors found by the walk are found before segment 0 closes.

.. list-table::
   :header-rows: 1

   * - case
     - found
     - outcome
     - counters
   * - ``jumbo`` set, ``length`` above 524,288 + ``HDR_BYTES``
     - first beat
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` clear, ``length`` above 65,535 + ``HDR_BYTES``
     - first beat
     - dropped, as in base
     - ``DESC_ERR``
   * - ``jumbo`` set, inner IPv4 (inner Ethernet or VLAN type 0x0800)
     - walk
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` set, inner IPv6 next header not 0
     - walk
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` set, inner IPv6 payload length not 0
     - walk
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` set, the hop-by-hop header holds other options or padding
       (bytes 1 to 3 not 0, 0xC2, 4), a PadN option before Jumbo Payload
       included
     - walk
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` set, Jumbo Payload Length not ``length - J``, or 65,535 or less
     - walk
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` set, inner UDP
     - walk
     - dropped
     - ``DESC_ERR``
   * - ``jumbo`` set, a walk that would pass whole (unknown header or type,
       GENEVE protocol type other than 0x6558, more than ``HDR_BYTES`` / 16
       headers with the hop-by-hop header counted, bounds, ``CTRL.PASS_ALL``)
     - walk
     - dropped, not sent whole
     - ``DESC_ERR``, not ``PASS_WHOLE``
   * - a Jumbo Payload option first in any other hop-by-hop header, ``jumbo``
       set or clear
     - walk
     - dropped, as in base, also with ``CTRL.PASS_ALL``
     - ``DESC_ERR``
   * - ``jumbo`` set, length mismatch
     - ingress
     - as in base: segments that close before the mismatch beat are sent
     - ``DESC_ERR``
   * - ingress parity error in a byte that the walk compares, and the compare
       fails on the byte as received
     - walk
     - dropped, nothing poisoned
     - ``DESC_ERR``, ``PAR_IN``
   * - ingress parity error in the first ``H`` bytes, hop-by-hop header
       included, and every compare holds
     - ingress
     - every segment poisoned
     - ``PAR_IN``, ``POISONED`` for each segment

Among descriptor errors, the first one found decides the outcome. An error on
the first beat or in the walk drops the super-packet whole, so a later length
mismatch sends none of its segments, and ``DESC_ERR`` still counts it once. A
parity error is not a descriptor error. It neither stops the walk nor counts
in ``DESC_ERR``, and it poisons segments only when the super-packet segments.
``PAR_IN`` counts the beat in every case, that of a dropped super-packet
included, and ``POISONED`` counts only segments that are sent. In the worked
example, byte 131 (the last byte of the Jumbo Payload Length) received as
0xC5 instead of 0xC4 with bad parity makes the super-packet a descriptor
error. The same byte received as 0xC4 with bad parity leaves 149 poisoned
segments at ``mss`` 1,344.

Known limitation
~~~~~~~~~~~~~~~~

The walk reads only the first option type of a hop-by-hop header. With
``jumbo`` clear, a Jumbo Payload option behind another option (for example
PadN and then Jumbo Payload) is not seen. The super-packet is segmented as in
base, and its hop-by-hop header, Jumbo Payload option included, is sent
unchanged in every segment. Base behaves the same way. A driver must place
the Jumbo Payload option first, as the form above requires with the flag set.
With ``jumbo`` set, such a header fails the check of bytes 1 to 3 and is a
descriptor error.

Worked example
--------------

The reference chain with ``jumbo`` set and ``length`` = 200,000 has ``J`` =
124, ``H`` = 164, ``Hs`` = 156, a TCP header at received offset 132 and
segment offset 124, Jumbo Payload Length 199,876 (0x0003_0CC4), ``P`` =
199,836 and 3,125 full beats. At ``mss`` 1,344 it makes 149 segments, the last
of 924 bytes. At ``mss`` 9,000 it makes 23 segments, the last of 1,836 bytes.
The header pass fills lanes 60 to 63 of slot row 1 from lanes 4 to 7 of
window row 2, and lanes 0 to 27 of slot row 2 from lanes 8 to 35 of window
row 2. The relinked byte is at offset 90, row 1 lane 26. ``S`` is the sequence
number of the super-packet.

.. list-table::
   :header-rows: 1

   * - ``mss``, ``k``
     - received payload, (beat, lane)
     - ``R``
     - segment bytes, beats, last keep
     - outer lengths
     - inner payload length
     - sequence
   * - 1,344, 0
     - (2, 36) to (23, 35)
     - 8
     - 1,500, 24, 28
     - 1,446
     - 1,376
     - ``S``
   * - 1,344, 1
     - (23, 36) to (44, 35)
     - 8
     - 1,500, 24, 28
     - 1,446
     - 1,376
     - ``S`` + 1,344
   * - 1,344, 148
     - (3,110, 36) to (3,124, 63)
     - 8
     - 1,080, 17, 56
     - 1,026
     - 956
     - ``S`` + 198,912
   * - 9,000, 0
     - (2, 36) to (143, 11)
     - 8
     - 9,156, 144, 4
     - 9,102
     - 9,032
     - ``S``
   * - 9,000, 1
     - (143, 12) to (283, 51)
     - 48
     - 9,156, 144, 4
     - 9,102
     - 9,032
     - ``S`` + 9,000
   * - 9,000, 22
     - (3,096, 20) to (3,124, 63)
     - 56
     - 1,992, 32, 8
     - 1,938
     - 1,868
     - ``S`` + 198,000

In every row the first payload byte leaves on lane 28 of row 2, which is
``Hs`` mod 64. For example, received lane 20 rotated by 56 gives
``(20 - 56) mod 64`` = 28. The outer lengths are the outer IPv6 payload length
and the outer UDP length, which are equal in this chain. The inner payload
length is also the upper-layer length of the TCP pseudo-header. The closing
beat of each segment but the last also starts the next one and passes the
align shifter twice, as in base. Every segment in the table closes with a
carry row (see Latency and pacing).

Units and area
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - cells, estimated
   * - ``gso_walker``
     - hop-by-hop rules and the 8-byte read in the decode, the inner IPv4
       error, the registered expected length, lowered offsets in the record,
       the segment header select in the header pass, wider ``pay``
     - 1,300
   * - ``gso_aligner``
     - rotation offset 8 from the first beat, row -1, ``Hs`` for rows, wider
       bounds
     - 250
   * - ``gso_ingress``
     - length limit by flag, flag in the skid entry, wider beat index and
       segment end
     - 150
   * - ``gso_segmenter``
     - wider remaining payload and segment index
     - 50
   * - ``gso_regs``, ``tx_gso``
     - ``ID`` [7:0] reads 2, the flag and the wider buses wired through
     - none
   * - ``gso_template``, ``gso_payload``, ``gso_merger``, ``gso_egress``, the
       wrappers
     - unchanged
     -

The estimate counts the added bits and selects in the RTL. It gives about
1,800 cells, 3 % of the 61,282 cells of base after synthesis, against the 8 %
that the requirements expect. At the base ratios of 0.147 um\ :sup:`2` a cell
after synthesis and 1.37 from synthesis to routing, that is about 360 um\
:sup:`2` routed. With base-13's 12,332 um\ :sup:`2` of routed cells, final
would stand at about 49.9 % in the frozen outline, whose core less the macros
is 25,452 um\ :sup:`2`. The 52 % limit of final allows 13,235 um\ :sup:`2` of
cells there, 903 um\ :sup:`2` (7.3 %) more than base-13.

Floorplan
---------

Final is laid out in the outline of base, die 260.064 x 162.540 um (1.6:1),
with the floorplan of base. Most of its growth lands at the west end, in the
walker between the header window and the template write bus, and in the
aligner and ingress. The segmenter and merger region of the band, where the
floorplan keeps its reserve (band density 68 % for final), gains little.

The window area is the core west of the west edge of payload column 0, over
the whole core height. Its density is taken as band density is, from the
cells whose centre lies in the area.

.. list-table::
   :header-rows: 1

   * - layout
     - area
     - cells
     - density
   * - base-13, routed, own outline (x = 2.16 to 43.632 um, 155.52 um high)
     - 6,450 um\ :sup:`2`
     - 3,906 um\ :sup:`2`
     - 60.6 %
   * - base-13's cells in the frozen outline (x = 2.16 to 53.136 um,
       159.84 um high), estimated
     - 8,148 um\ :sup:`2`
     - 3,906 um\ :sup:`2`
     - 47.9 %
   * - final, with all of its estimated growth in the area, estimated
     - 8,148 um\ :sup:`2`
     - 4,268 um\ :sup:`2`
     - 52.4 %
   * - base-29, routed (x = 2.16 to 50.544 um, 158.22 um high)
     - 7,655 um\ :sup:`2`
     - 4,046 um\ :sup:`2`
     - 52.8 %
   * - final-8, routed, the same area
     - 7,655 um\ :sup:`2`
     - 4,305 um\ :sup:`2`
     - 56.2 %

The first row is measured on base-13's routed DEF (die 253.152 x 159.840 um).
Below the columns the area stands at 61.0 %, and beside them at 60.2 %. The
frozen outline puts column 0 at x = 53.136 um and adds 4.32 um of height, so
the area grows by 26 %. The next two rows are estimates. The last two are
measured on the routed DEFs of the outline that was later resized so that
the base stands at 48 % (``runs/outline_resize.rst``).

The floorplan check of final must report the window density and hold it to
62 %, on the placed design, as it holds band density. Base-13 routed this area
at 60.6 % with no violation left, and the limit leaves about 780 um\ :sup:`2`
above the estimate for final, twice its whole estimated growth. Base reports
the same figure without a limit.

Unchanged
---------

- ports, their widths and directions, and the pin order (``pin_order.txt``),
  which the project's pin comparison must find equal to base,
- outline (die 260.064 x 162.540 um), the 21 macros with their sites and
  orientations, the power grid, the clock structure and the constraints,
- register map, access and reset values, except ``ID`` [7:0], which reads 2
  (``ID`` = 0x6750_0C02 at ``HDR_BYTES`` = 192),
- eight scan chains on the same ports, whose lengths follow the added flops,
- with ``jumbo`` clear, the egress stream, counters and cycle counts of base,
  because that path keeps the base rules and the 4-byte read of an inner
  extension header.

Verification
------------

The reference model gets a final mode with the chains, walk rules, segment
header and length limits above, and the worked example becomes a model test.
Every base case runs on final and must give the base egress stream and
counters, ``ID`` aside. The final bench adds the cases below. None of them has
been written or run yet.

.. list-table::
   :header-rows: 1

   * - case
     - contents
     - review item
   * - ``jumbo_example``
     - the worked example at ``mss`` 1,344 and 9,000
     -
   * - ``jumbo_workload``
     - the base workload, then back-to-back 200,000-byte jumbo super-packets
       at ``mss`` 1,344 and at 9,000, with ``out_tready`` high, held to
       ``segment_cycles`` 25 and ``header_latency`` 8
     - F-2
   * - ``jumbo_chains``
     - every part of the chain table, ``H`` from 152 to 192, inner routing
       and destination options headers behind ``J``, every legal combination
       of checksum flags
     - F-4
   * - ``jumbo_longest``
     - 524,480 bytes at ``mss`` 64 (8,193 segments) and at the largest
       ``mss``, each followed by a reference super-packet
     - F-1
   * - ``jumbo_errors``
     - one super-packet for each row of the error table, each followed by a
       good one
     - F-3, F-4, F-9
   * - ``jumbo_parity``
     - ingress parity errors on compared, moved and relinked bytes, and
       ``INJECT`` [1] on a flagged super-packet. Every other flagged case
       reads slot rows with moved bytes and must count no ``PAR_TMPL``
     - F-5, F-6
   * - ``jumbo_option_order``
     - a hop-by-hop header with PadN before Jumbo Payload, with the flag
       clear and set
     - F-7

The floorplan check adds the window density of section Floorplan (F-8).

Departures of the RTL
---------------------

The final RTL (``eco/final_rtl.patch``) departs from this plan in the walk of
the header at ``J``. Everything else follows the sections above.

With ``jumbo`` set, the step of the inner IPv6 header also reads the 8 bytes
at its offset + 40, which are the hop-by-hop header at ``J``, and decodes both
headers at once. A second output of the window shifter supplies these bytes.
The step counts two headers toward the walk depth, ends at ``J + 8`` and goes
on with byte 0 of the hop-by-hop header. The expected Jumbo Payload Length is
registered while the inner IPv6 header is read, so the decode only compares
it. The step waits for the bytes up to ``J + 7``, which lie below the least
header length of the inner IPv6 header (its offset + 48), so the walk still
waits for no byte at or above the least header length.

The plan gave the header at ``J`` a step of its own, which makes the walk of
the reference jumbogram 16 cycles long, two more than the reference chain of
base. When the jumbogram's first beat follows a super-packet at the full rate,
the ready flag then holds the closing beat of segment 0 for one cycle. The
final bench's ``jumbo_workload`` measured ``segment_cycles`` 26 there, after
the last segment of the leading reference super-packet. With the combined
step, the walk of a flagged super-packet takes as many cycles as the same
chain without the hop-by-hop header (14 for the reference jumbogram), and the
case measures 25. This replaces the two cycles of the extra header in section
Latency and pacing.

With the flag set every failed check is a descriptor error, so the order of
the checks within the combined step changes no outcome of the error table.
The second shifter output costs about 1,000 cells.

Open points
-----------

- Bit 39 for ``jumbo`` awaits the customer's approval.
- Inner UDP with ``jumbo`` set is planned as a descriptor error, because the
  feature is inner BIG TCP.
- A flagged super-packet whose Jumbo Payload Length is 65,535 or less is
  planned as a descriptor error, after RFC 2675, section 2. This assumes that
  the customer's driver sets the flag only on super-packets above 64 KB.
