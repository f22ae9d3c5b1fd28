tx_gso interface
================

tx_gso takes super-packets from the transmit DMA on a 576-bit AXI4-Stream and
sends one Ethernet frame per segment to the MAC on a second stream of the same
width. A 32-bit register port in its own clock domain holds the configuration,
status and counters. This document states what is seen at the ports and in the
registers, and is the reference for the testbench and the reference model.

Ports
-----

All signals are active high unless named ``_n``. Every port except the clocks
and resets is sampled or driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, asserted asynchronously, released synchronously inside
   * - ``in_tdata``
     - in
     - 512
     - ``clk``
     - ingress data, byte lane ``i`` in bits ``8*i+7:8*i``
   * - ``in_tpar``
     - in
     - 64
     - ``clk``
     - odd parity of each ingress byte lane
   * - ``in_tkeep``
     - in
     - 64
     - ``clk``
     - ingress byte enables, all ones except on the last beat
   * - ``in_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a super-packet
   * - ``in_tvalid``
     - in
     - 1
     - ``clk``
     - ingress beat valid
   * - ``in_tready``
     - out
     - 1
     - ``clk``
     - ingress beat accepted when high with ``in_tvalid``; driven by a flop
   * - ``in_tdesc``
     - in
     - 64
     - ``clk``
     - descriptor, valid with the first beat of a super-packet
   * - ``out_tdata``
     - out
     - 512
     - ``clk``
     - egress data, lane order as ingress
   * - ``out_tpar``
     - out
     - 64
     - ``clk``
     - odd parity of each egress byte lane, inverted on a poisoned beat
   * - ``out_tkeep``
     - out
     - 64
     - ``clk``
     - egress byte enables
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - last beat of a frame
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     - egress beat valid
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - egress beat taken when high with ``out_tvalid``
   * - ``reg_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, asserted asynchronously
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - access request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in use; 1 bypasses the reset synchronizers for test
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in use
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs; chain 7 is clocked by ``reg_clk``, chains 0 to 6 by ``clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Streams
-------

Byte ``n`` of a super-packet or frame travels in beat ``n / 64`` on lane
``n mod 64``. Every beat but the last is full. The last beat's ``tkeep`` is
contiguous from lane 0 and not zero. A lane's parity bit makes the nine bits
of the lane odd. On egress a lane whose ``out_tkeep`` bit is 0 carries data 0
and parity 1, except on a poisoned beat.

The ingress parity of a lane whose ``in_tkeep`` bit is 0 is not checked.

Both streams follow the AXI4-Stream handshake. A beat moves in a cycle where
``tvalid`` and ``tready`` are both high. Once ``out_tvalid`` is high, it and
every other egress output hold their values until the beat is taken.
``in_tready`` comes from a flop and does not depend on ``in_tvalid`` or
``out_tready`` in the same cycle. A frame on egress may have idle cycles
between its beats.

Descriptor
----------

``in_tdesc`` is read with the first beat of each super-packet and ignored on
the other beats.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 13:0
     - ``mss``
     - maximum segment payload in bytes, 64 to 9,000
   * - 33:14
     - ``length``
     - super-packet length in bytes, headers included
   * - 35:34
     - ``tunnel``
     - 1 VXLAN, 2 GENEVE; 0 and 3 are errors
   * - 36
     - ``csum_outer``
     - 1: write the outer UDP checksum; 0: write zero there
   * - 37
     - ``csum_inner``
     - 1: write the inner TCP or UDP checksum; 0: keep the template's
   * - 38
     - ``csum_ipv4``
     - 1: write the inner IPv4 header checksum; 0: keep the template's
   * - 39
     - ``jumbo``
     - reserved in base, and an error when set
   * - 63:40
     -
     - reserved, ignored

A descriptor is in error, and its super-packet is dropped whole and counted in
``DESC_ERR``, when any of these holds:

- ``mss`` is below 64 or above 9,000,
- ``length`` is 0 or above 65,535 + ``HDR_BYTES`` (the base limit),
- ``tunnel`` is 0 or 3,
- ``csum_outer`` is 1 while ``csum_inner`` is 0, because the outer checksum is
  built on a correct inner one,
- ``jumbo`` is 1,
- the walk finds a hop-by-hop header whose first option is Jumbo Payload
  (type 0xC2).

A length mismatch is also a descriptor error. Let ``E = ceil(length / 64)`` be
the expected number of beats. The mismatch beat is the first beat ``b`` with
``in_tlast`` high and ``b < E - 1``, or beat ``E - 1`` when it has ``in_tlast``
low or a ``tkeep`` other than the ``length mod 64`` lowest lanes (all lanes when
0). Segments whose last payload byte lies in a beat before the mismatch beat
are sent. Every later segment of the super-packet is dropped, and the beats up
to and including the next ``in_tlast`` are accepted and dropped.
A pass-whole frame with a mismatch is sent up to and including the mismatch
beat, with ``out_tlast`` on that beat, its own keep, and poisoned parity; it
counts in ``PASS_WHOLE``, ``DESC_ERR``, ``SEG_OUT`` and ``POISONED``. A
segmented super-packet with a mismatch poisons nothing. ``DESC_ERR`` counts
once per super-packet. A field error drops the super-packet whole, so the
mismatch rule does not apply to it.

Segmentation
------------

The header walk (see the specification, section Header walker) finds the header
length ``H`` of a super-packet. The payload is the bytes ``H`` to
``length - 1``, ``P = length - H`` bytes. With ``M = mss``, the super-packet
becomes ``n = ceil(P / M)`` segments. Segment ``k`` carries the ``H`` header
bytes with the fields below rewritten, followed by payload bytes ``k * M`` to
``min((k + 1) * M, P) - 1``, ``p_k`` bytes in all. Segments leave in order, and
super-packets leave in the order they arrived.

.. list-table:: Rewritten fields of segment ``k``
   :header-rows: 1

   * - field
     - value
   * - outer IPv6 payload length
     - ``H + p_k - (outer IPv6 offset + 40)``
   * - outer UDP length
     - ``H + p_k - outer UDP offset``
   * - outer UDP checksum
     - with ``csum_outer``, the checksum of the segment's outer UDP datagram
       (0 is sent as 0xFFFF); otherwise 0
   * - inner IPv4 total length
     - ``H + p_k - inner IP offset``
   * - inner IPv4 identification
     - template value ``+ k``, modulo 2^16
   * - inner IPv4 header checksum
     - with ``csum_ipv4``, the checksum of the rewritten header
   * - inner IPv6 payload length
     - ``H + p_k - (inner IPv6 offset + 40)``
   * - inner UDP length
     - ``H + p_k - inner UDP offset``
   * - TCP sequence number
     - template value ``+ k * M``, modulo 2^32
   * - TCP flags (byte 13)
     - template value AND the ``TCP_FLAGS`` mask for the segment's place
   * - inner TCP or UDP checksum
     - with ``csum_inner``, the checksum of the segment (UDP: 0 is sent as
       0xFFFF)

Every other header byte is sent as the template holds it. The TCP flags mask
is ``TCP_FLAGS[7:0]`` for the first segment, ``[15:8]`` for the middle ones and
``[23:16]`` for the last; a super-packet of one segment uses the OR of the
first and last masks. The place of a segment follows from the descriptor's
``length``, also when a length mismatch drops the later segments. Checksums are the Internet checksum over the TCP or UDP
pseudo-header, where the IPv6 destination is the final destination when a
routing header with a nonzero Segments Left lies between the IPv6 header and the
transport header (section Header walker of the specification).

Pass whole
----------

A super-packet whose descriptor is good but whose header chain cannot be
walked is sent unmodified as one frame, counted in ``PASS_WHOLE``, in its place
among the other frames. The specification lists the cases. ``CTRL.PASS_ALL``
makes every super-packet with a good descriptor pass whole. A pass-whole frame
is not limited to the size of a payload bank. Bytes keep their ingress parity,
so a lane that failed its check on ingress fails it again on egress.

Parity errors
-------------

.. list-table::
   :header-rows: 1

   * - where the error is
     - outcome
     - counter
   * - ingress, a byte of the first ``H`` bytes
     - every segment of the super-packet is poisoned
     - ``PAR_IN``
   * - ingress, a payload byte
     - its segment is poisoned, and the byte keeps its bad parity
     - ``PAR_IN``
   * - ingress, any byte of a pass-whole frame
     - the byte keeps its bad parity
     - ``PAR_IN``
   * - a payload row read from a bank
     - the failing bytes keep their bad parity
     - ``PAR_BANK``
   * - a template row or the parse record
     - that segment and every later one of the super-packet are poisoned
     - ``PAR_TMPL``

Header bytes that failed on ingress leave with parity generated afresh, and
only the poisoned last beats show the error. ``PAR_IN`` counts accepted beats
with at least one failing lane, those of dropped super-packets included. ``PAR_BANK``
counts rows read from a bank with at least one failing lane among the lanes
that the row sends as payload, whatever the cause. A pass-whole frame's rows
are payload rows for ``PAR_BANK`` and ``INJECT[0]``. ``PAR_TMPL`` counts segments
whose template rows or record failed a check; every segment reads them again,
so a stored error counts once for each segment sent after it. A payload byte
that failed on ingress counts in ``PAR_IN`` and again in ``PAR_BANK`` when its
row is read. A poisoned segment is sent whole,
with the parity of every lane of its last beat inverted, so that all 64 lanes
of that beat fail their check, and it is counted in ``POISONED``.

Registers
---------

``reg_addr`` is a word address. Addresses not listed read 0 and ignore writes.
Every register is in the ``clk`` domain and is reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x6750_0C01
     - [31:16] 0x6750, [15:8] ``HDR_BYTES / 16`` (0x0C at 192 bytes), [7:0] revision (1 base, 2 final)
   * - 0x001
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``PASS_ALL``; other bits read 0
   * - 0x002
     - ``TCP_FLAGS``
     - RW
     - 0x007F_76F6
     - [7:0] first, [15:8] middle, [23:16] last segment mask; [31:24] read 0
   * - 0x003
     - ``INJECT``
     - RW
     - 0x0000_0000
     - parity error injection, see below; each bit clears itself once used;
       other bits read 0
   * - 0x004
     - ``STATUS``
     - RO
     -
     - [0] idle: no super-packet or frame is held in the block; other bits
       read 0
   * - 0x005
     - ``SCRATCH``
     - RW
     - 0x0000_0000
     - no function
   * - 0x010
     - ``SP_IN``
     - RO, write clears
     - 0
     - super-packets whose first beat was accepted
   * - 0x011
     - ``SEG_OUT``
     - RO, write clears
     - 0
     - frames whose last beat was sent (a pass-whole frame counts one)
   * - 0x012
     - ``PASS_WHOLE``
     - RO, write clears
     - 0
     - super-packets passed whole
   * - 0x013
     - ``DESC_ERR``
     - RO, write clears
     - 0
     - super-packets with a descriptor error
   * - 0x014
     - ``PAR_IN``
     - RO, write clears
     - 0
     - accepted ingress beats with a parity error
   * - 0x015
     - ``PAR_BANK``
     - RO, write clears
     - 0
     - payload rows read with a parity error
   * - 0x016
     - ``PAR_TMPL``
     - RO, write clears
     - 0
     - segments with a template or record parity error
   * - 0x017
     - ``POISONED``
     - RO, write clears
     - 0
     - segments sent poisoned

Counters are 32 bits and wrap. A write of any value to a counter clears it. If
the counter's event happens in the core cycle of the clearing write, the
counter reads 1 afterwards.

``INJECT`` bits:

- [0] inverts the parity of all 64 lanes of the first bank row read after the
  write that holds a payload byte,
- [1] inverts the stored parity of word 0 of the next template row written,
- [2] inverts the parity of the next parse record written.

Register access
---------------

An access is a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid while ``reg_ack`` is high
after a read. The host then lowers ``reg_req``, and tx_gso lowers ``reg_ack``.
The next access may start once ``reg_ack`` is low. An access takes up to about
eight ``reg_clk`` cycles, longer while the core is in reset. The core does not
need ``reg_clk``, which may be stopped while no access is in progress.

Every access is performed in the core exactly once. A register write and an
update of the same register by the core in one cycle end with the write's value,
except the counter rule above. ``INJECT`` bits set by a write while an injection
of the same kind is taking place are kept for the next one.

Resets
------

``rst_n`` and ``reg_rst_n`` are independent, and each may be asserted alone at
any time.

While ``rst_n`` is low, ``in_tready`` and ``out_tvalid`` are low, from the
cycle in which it falls, and they stay low until the reset has cleared the
logic behind them, also after a pulse that holds no rising ``clk`` edge. Every super-packet and frame held in the block is
lost, and every register returns to its reset value. A frame that was open on
egress stays unterminated, so the MAC's transmit side must be reset with
``rst_n``. A super-packet that was open on ingress is not completed either, so
the DMA's stream side must also be reset with ``rst_n``. The first ingress
beat after the reset opens a new super-packet. ``in_tready`` rises within 8
cycles after ``rst_n`` rises.

The register port is reset by ``reg_rst_n`` alone. An access whose core part
was done before ``rst_n`` fell completes once with that result. An access
raised while ``rst_n`` is low waits, and is served on the registers' reset
values after ``rst_n`` rises. Apart from the acknowledge of such a completed
access, which can still rise up to three ``reg_clk`` cycles after ``rst_n``
falls, ``reg_ack`` does not rise while the core is in reset.

While ``reg_rst_n`` is low, ``reg_ack`` is low, from the moment it falls,
and an access not acknowledged before the fall is abandoned, whether or not
its write has reached the core. The core keeps
running, and its registers keep their values. The first access after
``reg_rst_n`` rises is served normally.

Throughput and latency
----------------------

Egress can send one beat per cycle. For the reference traffic (VXLAN over IPv6,
inner IPv6 and TCP with timestamps, ``H`` = 156, ``mss`` = 1,344) every
segment is 1,500 bytes. Two figures are measured with ``out_tready`` high:

- ``segment_cycles``: the cycles from the first beat of a 1,500-byte segment to
  the first beat of the next frame, at most 25,
- ``header_latency``: the cycles from the acceptance of a segment's last
  payload beat to its first beat on egress, at most 8.

The 8-cycle bound holds for every segment, with out_tready high, not only
for the reference traffic, with two exceptions that no design can meet:

- A short last segment whose payload ends in the beat that also closes its
  predecessor cannot leave before that predecessor. For such a segment the
  count starts at the cycle in which the predecessor's last beat is sent.
- A single-segment super-packet whose last payload byte lies in a beat that
  also holds header bytes (beat ``(H - 1) / 64`` or earlier) needs that beat
  for its walk. When the DMA offers the super-packet's beats without gaps,
  its first beat leaves within ``2 * n + 8 + ceil(H / 64) + w`` cycles of the
  acceptance of the super-packet's first beat, where ``n`` is the number of
  headers walked and ``w``, the number of beats that the walk waited for, is
  at most 1 at ``HDR_BYTES`` = 192 (so the bound is ``2 * n + 12`` there) and
  at most ``ceil(H / 64) - 2`` at the larger windows.
