tx_gso verification
===================

The top-level testbench (``tb/tx_gso_tb.sv``, module ``tx_gso_tb``) is
written from the interface document and checks tx_gso at its ports alone. It
instantiates the block once as ``dut`` and leaves the block's parameters at
their defaults. Its own parameter ``HDR_BYTES`` gives the window that the
cases were generated for and must match the block's. It is 192 unless the
run sets it, and the cases are generated for 192 except those named for
another window (section Header windows of 256 and 320 bytes). The testbench sends the ingress
beats of a case from ``tests/cases/`` and compares every egress beat, in
order, with the beats that the reference model expects. After each case has
drained it reads the eight counters and compares them with the model's. A core
reset comes before every case, so each case starts from the reset values.

The testbench runs from the repository root in Verilator
(``--binary --timing``) and in the simulator. It uses no DPI, writes no files
and does not look inside the block. Each run is chosen by plusargs and ends
with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason
and stops at the first failure.

Stimulus and checks
-------------------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns by default) and
``reg_clk`` at 10 ns with an offset of 3.37 ns, so its edges never meet those
of ``clk``. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The ingress driver offers the beats of ``ingress.hex`` as an AXI4-Stream
master. A beat is held unchanged until ``in_tready`` takes it. In the
``workload``, ``random`` and ``short`` runs, when one of their cases runs
alone, and with ``+test=case``, the driver leaves ``in_tvalid`` low for the
beat's gap cycles before it offers the beat. The other runs offer their
beats back to back. In ``status_idle`` the driver also waits at the start of
each trial until the bench releases it (section STATUS.idle at a frame's
last beat). ``out_tready`` is high, or random in the ``random`` run and with
``+ready=random``, in phases of 0% to 100% ready that last 1 to 64 cycles,
drawn from ``+seed``. Each case after the first of a run restarts the
pattern from the seed and the case's number, so a case meets the same pattern
however long the cases before it took.

The following rules are checked in every run:

- every egress beat equals its line of ``egress.hex`` in data, parity, keep
  and last, and no beat is sent beyond the list,
- egress outputs hold while ``out_tvalid`` is high and ``out_tready`` low,
- ``in_tready`` and ``out_tvalid`` are low at every ``clk`` edge while
  ``rst_n`` is low, and ``in_tready`` rises within 8 cycles after ``rst_n``
  rises,
- ``in_tready``, ``out_tvalid`` and ``reg_ack`` are never unknown after reset,
- ``reg_ack`` rises exactly once for each access, only while ``reg_req`` is
  high, and stays high until ``reg_req`` falls,
- ``reg_ack`` is low from the third ``reg_clk`` edge after ``reg_rst_n``
  falls until it rises,
- ``reg_ack`` does not rise from the fourth ``reg_clk`` edge after ``rst_n``
  falls until ``rst_n`` rises. The three edges before allow for an access
  whose core part was done before the reset,
- a normal access is acknowledged within 64 ``reg_clk`` cycles, not counting
  cycles in core reset,
- ``STATUS.idle`` reads 1 once a case has drained, and the counters then
  match ``counters.hex``,
- in ``status_idle``, ``STATUS.idle`` reads 0 whenever the core samples it
  with a frame in the block (section STATUS.idle at a frame's last beat),
- in a run with ``out_tready`` high, every segment meets its header latency
  bound (section Header latency),
- something moves (an ingress or egress beat, or a change of ``reg_ack``) at
  least once every 20,000 cycles, and the run stays within its cycle budget
  of 100,000 cycles plus four per ingress beat, gap cycle and egress beat and
  20,000 for each case.

The handshake rules on the ports are also written as concurrent assertions.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - plusargs
     - cases
     - checks
     - covers
   * - ``+test=workload``
     - ``workload``
     - Sustained reference traffic with the case's gaps and ``out_tready``
       high. Prints ``FIGURE segment_cycles`` and ``FIGURE header_latency``
       and fails above 25 and 8.
     - DR-1, DR-2, DR-17; interface, Throughput and latency
   * - ``+test=chains``
     - ``chains``
     - Every chain kind, every header type at every position and every legal
       combination of checksum flags. An inner UDP segment whose checksum
       computes to 0 must carry 0xFFFF.
     - DR-3, R2-2, R2-6; specification, Header walker
   * - ``+test=random +seed=1``
     - ``random``, ``stress_random``
     - Random super-packets with the case's gaps and random ``out_tready``,
       then short super-packets of random chains, many of them ending early,
       so that walk results and parse records wait behind a stalled egress.
     - DR-10, DR-14; interface, Streams
   * - ``+test=short``
     - ``short``, ``stress_short``, ``backlog_header``,
       ``mismatch_latency``, ``close_mismatch``, ``queued_pass``,
       ``status_idle``
     - Short and latency-critical super-packets after idle and back to back,
       among them single segments whose payload ends in a header beat. Then
       inner UDP segments whose payload ends in a beat shared with the bytes
       before them, and short super-packets of random chains, all held to
       their latency bounds. Then single segments ending in a header beat
       right behind a backlog on egress, right after a long segment and
       right after a pass-whole frame (sections Header latency under backlog
       and Header latency after a long segment). Last, the segments that
       follow length mismatches, among them those closed while a mismatched
       super-packet drains and those behind two or three super-packets
       dropped whole (section Header latency after a length mismatch). Then
       single segments ending in a header beat right behind a mismatch beat
       that follows a closing beat, and right behind a pass-whole frame taken
       while no bank is free. Last, ``STATUS`` reads in the cycles around a
       frame's last beat (sections Header latency behind a closing beat,
       Header latency behind a queued pass-whole frame and STATUS.idle at a
       frame's last beat).
     - DR-2, R2-1; interface, Throughput and latency, and Registers
   * - ``+test=passwhole``
     - ``passwhole``, ``passall``
     - Pass-whole frames in their place among segments, then ``passall`` with
       ``CTRL.PASS_ALL`` = 1. Among them are a TCP header that starts 12 bytes
       before the end of the window, three 100-byte frames whose walks end
       while the aligner still holds the segments before them, and two
       2,048-byte extension headers (Hdr Ext Len 255), after the inner and
       after the outer IPv6 header, that must pass whole.
     - DR-13, R2-4, R2-6; interface, Pass whole
   * - ``+test=descerr``
     - ``descerr``, ``many_segments``
     - Descriptor errors and length mismatches, each followed by a good
       super-packet. A pass-whole frame and a segmented super-packet run past
       their length without ``in_tlast``, and one super-packet ends one beat
       after a segment closed on a beat boundary. Then legal super-packets at
       the base length limit of up to 1,026 segments (section Super-packets
       of more than 1,024 segments).
     - DR-12; interface, Descriptor and Segmentation
   * - ``+test=parity``
     - ``parity``, ``inject_bank``, ``inject_tmpl``, ``inject_rec``
     - Ingress parity errors, then ``INJECT`` = 1, 2 and 4 written while idle.
       ``INJECT`` must read back set before the case and clear after it.
     - DR-6, DR-15, DR-16; interface, Parity errors
   * - ``+test=flags``
     - ``flags``
     - ``TCP_FLAGS`` = 0x00A5C3F0. Reset value and access type of every
       register, before and after a core reset, undefined addresses (0x006 to
       0x01F and every one-bit alias of a register) reading 0 and ignoring
       writes, and counters cleared by a write.
     - interface, Registers
   * - ``+test=core_reset``
     - ``reset_a``, ``reset_b``, ``reset_pulse``
     - The idle block is first reset once with ``test_mode`` high, which
       bypasses the synchronizers. Then ``rst_n`` falls in mid-traffic of
       ``reset_a`` with a frame open on egress. The ports must be idle within that cycle. ``reset_b`` is
       offered in the first cycle after ``rst_n`` rises, and ``SCRATCH`` is
       read in the first ``reg_clk`` cycle after it and must hold its reset
       value. Last, ``rst_n`` pulses of 50, 250 and 450 ps that hold no
       rising ``clk`` edge (section Short reset pulses).
     - DR-4, R2-3, R2-5; interface, Resets
   * - ``+test=reg_reset``
     - ``reset_a``
     - ``reg_rst_n`` falls during a read, later during a write and then
       while ``reg_ack`` is high, all in mid-traffic. The read must not
       complete, ``reg_ack`` must fall by the third ``reg_clk`` edge, the
       traffic and counters are unaffected, ``SCRATCH`` keeps its value, and
       the access in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is
       served. ``STATUS.idle`` reads 0 in mid-traffic. Last, short
       ``reg_rst_n`` pulses during a write (section Short reset pulses).
     - DR-5, R2-5; interface, Resets
   * - ``+test=reg_cross``
     - ``reset_b``, ``passall``
     - ``rst_n`` pulses during a read and during a write of
       ``CTRL.PASS_ALL``. See below.
     - DR-5; interface, Register access and Resets
   * - ``+test=passwhole +ready=random +seed=2``
     - ``passwhole``, ``passall``
     - Pass-whole frames, among them one of 40,000 bytes, with random
       ``out_tready``.
     - DR-14, R2-4

Faults found by stress traffic
------------------------------

Seeded stress traffic of short super-packets over random chains found three
faults in the RTL of 2026-12-20 that the other cases had passed. The traffic
is now part of ``stress_short`` and ``stress_random``, and the first
super-packet that failed is the first of ``stress_short``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault
     - seen at the ports
     - caught by
   * - Wrong inner UDP checksum of a segment whose payload ends in a beat that
       also holds the bytes before it, with inner IPv4. It was found on a short
       last segment closed by its predecessor's beat (H = 116, VXLAN, mss 70,
       ``csum_inner`` alone), and single segments ending in a header beat fail
       the same way.
     - the two checksum bytes differ (``egress beat 16 differs in data``,
       first differing lane 50, expected 44 got 8d)
     - ``stress_short`` in the ``short`` run, 35 segments on that RTL
   * - Header latency above its bound for segments of mss 64 to 70 after
       headers of 152 to 184 bytes with inner IPv4.
     - 12 to 18 cycles against 8, and 31 against 30 for a single segment
       ending in a header beat
     - ``stress_short`` in the ``short`` run, 14 segments on that RTL
   * - The walker sent a walk result to the aligner a second time while it
       waited for room for the parse record, which happens when records queue
       behind a stalled egress.
     - a hang (``nothing moved for 20000 cycles`` with ``in_tvalid`` high), or
       frames cut with the wrong header length after the duplicate is taken
     - ``stress_random`` in the ``random`` run, at ingress beat 3,118 on that
       RTL

The super-packets of ``stress_random`` that end early found two more faults
once the walker sent each result only once. Both need random ``out_tready``:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - fault
     - seen at the ports
     - caught by
   * - The segmenter stays busy with an end entry of a super-packet that ended
       early at the head of its queue, so no row is issued again.
     - a hang with both header sets ready and ``out_tvalid`` low
       (``nothing moved for 20000 cycles (ingress beat 6038 of 8144``)
     - ``stress_random`` in the ``random`` run with ``+seed=1``, and with 8
       of the seeds 1 to 20
   * - A complete segment of 1,000 bytes of payload, sent before its
       super-packet ended early, carries wrong payload in its last beats.
     - ``egress beat 4210 differs in data`` (beat 16 of an 18-beat segment),
       with a full keep on its last beat, and the frames after it shifted
     - ``stress_random`` with 4 of the seeds 1 to 20 (7, 10, 14, 16), not
       with ``+seed=1``

Core reset during an access
---------------------------

The ``reg_cross`` run places ``rst_n`` around four accesses. An access raised
20 cycles into the reset must not be acknowledged until ``rst_n`` has risen.
A read raised that way returns the reset value of ``TCP_FLAGS``, and a write
of ``CTRL.PASS_ALL`` raised that way reads back 1 and makes ``passall`` pass
whole. For an access whose core part is done before the reset, the testbench
first measures the latency of the same access and then asserts ``rst_n`` two
``clk`` cycles before the ``reg_clk`` edge that raises ``reg_ack``, and holds
it for 40 cycles. The read data is taken after ``rst_n`` has risen and must be
the value from before the reset. The write must be cleared by the
reset and not repeated, so ``CTRL`` reads 0 and ``reset_b`` is segmented
normally. This timing holds for the 1.0 ns period, at which every ``reg_clk``
edge meets ``clk`` at the same phase.

Short reset pulses
------------------

The ``core_reset`` run ends with ``rst_n`` pulses of 50, 250 and 450 ps, each
between two rising ``clk`` edges. In the first, a frame of ``reset_b`` waits
on egress with ``out_tready`` low, and ``out_tready`` is high from the pulse
on. No egress beat may be taken after the pulse, and ``STATUS.idle`` must
read 1 after it. In the second the block is idle, and ``reset_pulse`` (700
bytes of payload at mss 300, then a super-packet of three segments) is offered
from the first cycle after the pulse and must be segmented whole. In both,
``in_tready`` and ``out_tvalid`` must be low on the first four ``clk`` edges
after the pulse. On the RTL before the port gates took the retimed reset, the
run failed at the third edge:

.. code-block:: text

   BENCH FAIL core_reset: in_tready 0 and out_tvalid 1 at clk edge 3 after a 50 ps rst_n pulse, before the core reset acted: a beat of a frame held before the reset is taken (case reset_b, cycle 1902)

The ``reg_reset`` run ends with 36 writes of ``SCRATCH``, each raised right
after a ``reg_rst_n`` pulse that abandons a write of another value. The
pulses last 0.8 ns, between two ``reg_clk`` edges, or one ``reg_clk`` cycle,
and fall 9.5 to 37 ns into the abandoned write, in steps of 1.5 ns over three
cycles. ``SCRATCH`` must read the later write. On the RTL before the register
side was cleared at the fall, ``reg_ack`` fell while ``reg_req`` was high at
19.5 ns, and 18 of the 36 writes were lost:

.. code-block:: text

   BENCH FAIL reg_reset: reg_ack fell while reg_req was high (case reg_rst_n pulse of 0.8 ns, 19.5 ns into a write, cycle 3968)

Figures
-------

The figures come from the ``workload`` run with ``out_tready`` high. Cycles
are counted at ``clk`` edges. A beat's cycle is the edge at which it is taken.

``segment_cycles`` is the largest count from the first beat of a 1,500-byte
segment to the first beat of the next frame. A pair is left out when an
ingress beat of the next frame, after the last payload beat of the first, was
offered after a gap, because the block then waits for the source. The two
16-segment super-packets at the end of ``workload`` are therefore measured
for latency only.

``header_latency`` is the largest header latency of the segments of
``workload``, counted as below.

Header latency
--------------

A segment's header latency is the count from the acceptance of its last
payload beat (the ingress beat that ``frames.hex`` names) to its first beat on
egress. Every run with ``out_tready`` high holds every segment to 8 cycles,
and prints its largest count. Pass-whole frames are not checked. The two
exceptions of the interface document are marked in ``frames.hex``:

- A short last segment whose payload ends in the beat that closes its
  predecessor (bit 63) is counted from the cycle of the predecessor's last
  beat, and keeps the bound of 8.
- A single-segment super-packet whose last payload byte lies in a beat that
  also holds header bytes (bit 61) is counted from the acceptance of its
  first beat, with a bound of ``2 * n + 12`` cycles, where ``n`` is the number
  of headers walked (bits 45:40). These frames are left out of the largest
  count and of ``header_latency``.

A run that fails on a bound first lists up to ten segments above it.

Header latency under backlog
----------------------------

The interface document's count of ``2 * n + 12`` cycles for a single segment
ending in a header beat makes no exception for a backlog. The ingress of the
frozen RTL took the first beat of such a super-packet whatever rows were
queued for the reader, so ``backlog_header`` sends these segments right
behind a long frame.

The case starts with 44 groups, 11 backlog depths for each of the four
chains below. Each group starts after an idle gap of 40 cycles plus the previous group's
depth, so that the group before has drained. It sends a reference
super-packet of two segments whose last frame takes ``R`` egress beats,
``R`` = 4, 8, 12, 16, 20, 22, 24, 28, 32, 48 and 143. The mss is 1,344 up
to ``R`` = 24 and grows to 1,616, 1,872, 2,896 and 8,976 for the last four.
Two single-segment super-packets of the group's chain then follow back to
back without a gap. The first has 1 byte of payload and the second as many
as its header beat holds.

.. list-table::
   :header-rows: 1

   * - chain
     - ``H``
     - ``n``
     - bound
     - payloads
   * - reference (VXLAN, inner IPv6, TCP with timestamps)
     - 156
     - 7
     - 26
     - 1, 36
   * - VXLAN, inner IPv4, UDP
     - 112
     - 7
     - 26
     - 1, 16
   * - VXLAN with an outer hop-by-hop header, inner VLAN tag, inner IPv6, UDP
     - 144
     - 9
     - 30
     - 1, 48
   * - deepest chain with UDP (two outer VLAN tags, outer hop-by-hop, inner
       VLAN tag, inner routing type 2)
     - 176
     - 12
     - 36
     - 1, 16

For each of these frames the testbench prints the count, the bound and the
egress beats of earlier frames that had not yet been sent when the
super-packet's first beat was taken (``earlier beats waiting``). The case
runs after ``stress_short`` in the ``short`` run and alone with
``+test=backlog_header``. It is not a run of its own because the sign-off
bench takes at most twelve runs.

The frozen RTL (95cad5e) fails these groups. 29 of their 88 header-beat
frames are above their bound, both in Verilator and in the simulator. Each
of them leaves one or two cycles after the last of the beats that were waiting, so
its count follows the backlog:

.. list-table::
   :header-rows: 1

   * - ``n``
     - bound
     - above the bound
     - most beats waiting, still within
     - fewest beats waiting, above
     - largest count
   * - 7 (``H`` = 156)
     - 26
     - 9 of 22
     - 22 (25 cycles)
     - 26 (27 cycles)
     - 150, behind 149 beats
   * - 7 (``H`` = 112)
     - 26
     - 9 of 22
     - 22 (24 cycles)
     - 26 (27 cycles)
     - 150, behind 149 beats
   * - 9
     - 30
     - 7 of 22
     - 28 (29 cycles)
     - 30 (31 cycles)
     - 150, behind 149 beats
   * - 12
     - 36
     - 4 of 22
     - 34 (35 cycles)
     - 38 (39 cycles)
     - 150, behind 149 beats

The 9-header frame behind 34 beats takes 35 cycles against 30, the count
that was first seen in seeded stress traffic that is not committed. The run
prints::

    case backlog_header: frame 18 (157 bytes, 7 headers) ends in a header beat, 27 cycles from its first beat, bound 26, 26 earlier beats waiting
    case backlog_header: frame 118 (145 bytes, 9 headers) ends in a header beat, 35 cycles from its first beat, bound 30, 34 earlier beats waiting
    case backlog_header: frame 166 (177 bytes, 12 headers) ends in a header beat, 39 cycles from its first beat, bound 36, 38 earlier beats waiting
    BENCH FAIL short: 29 segments above their header latency bound (case backlog_header, cycle 34478)

With the backlog hold in the ingress (runs/rtl_freeze.rst, section Backlog
hold for short super-packets) no frame of the case is above its bound, and
each leaves at least one cycle inside it.

Header latency after a long segment
-----------------------------------

The rows of a segment reach the segmenter's backlog flag only some cycles
after the beat that closes it, so the ingress also holds a first beat for
five cycles after a last beat that closed a long segment (specification,
section Ingress and descriptor check). An only segment is long from 18
beats, and any other segment from 7 beats. Segment 0 is not an only segment
when the last beat closes it together with a short last segment, because
that beat then makes the header rows of both. The 44 groups above reach
neither condition, so the rest of ``backlog_header`` sends the same two
header-beat super-packets right after such segments:

.. list-table::
   :header-rows: 1

   * - groups
     - super-packet before the two
     - beats
   * - 10 for each chain
     - one segment at mss 9,000, the last beat full
     - 16, 17, 18, 19, 20, 21, 22, 24, 32, 143
   * - 13 for each chain
     - two segments, the last beat closing segment 0 and a last segment of
       40 bytes (even beat counts, the last beat full) or of 1 byte (odd
       counts, 41 bytes in the last beat)
     - 6 to 18
   * - 12, reference chain
     - one segment of 24 beats or two of 14 beats, the first of the two
       offered after 1, 2, 3, 4, 5 or 6 idle cycles
     - 24, 14

The super-packet before the two is of the reference chain. Each group
starts after at least 40 idle cycles, more after a longer group, so that the
group before has drained. The RTL of ccadff1 keeps all 296 header-beat
frames of the case within their bound, each at least one cycle inside it.

Four copies of ``gso_ingress.sv`` of ccadff1, each with one change to the
hold, were built with sign-off's Verilator options in a folder outside the
repository and run on the ``short`` run. The committed case passes the first two, and
the groups after a long segment fail all four:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - change
     - frames above their bound
     - where
   * - no hold after a long only segment: ``open_long`` without the term
       ``open_q >= LONG_ONLY``
     - 20
     - one segment of 20 beats or more before a chain of 7 headers, 24 or
       more before 9 headers and 32 or more before 12, and the 24-beat
       groups after 1 to 3 idle cycles. The largest count is 150 against 26,
       after 143 beats
   * - segment 0 closed with a short last segment taken as an only segment:
       ``seg_end_step`` in place of ``seg_end_q`` in ``open_long``
     - 19
     - two segments of 11 to 17 beats before the reference chain, 12 to 17
       before ``H`` = 112 and 15 to 17 before 9 headers, and the 14-beat
       groups after 1 to 3 idle cycles. The largest count is 33 against 30
   * - no hold in the cycle of the last beat: ``hold_first`` without
       ``accept & in_tlast & open_long``
     - 58
     - 22 in the first 44 groups and 36 after a long segment
   * - a hold of two cycles in place of five: ``settle_q`` loaded with 2
     - 41
     - 16 in the first 44 groups and 25 after a long segment

For the first change the run prints::

    case backlog_header: frame 189 (157 bytes, 7 headers) ends in a header beat, 27 cycles from its first beat, bound 26, 20 earlier beats waiting
    case backlog_header: frame 204 (157 bytes, 7 headers) ends in a header beat, 150 cycles from its first beat, bound 26, 143 earlier beats waiting
    BENCH FAIL short: 20 segments above their header latency bound (case backlog_header, cycle 49768)

and for the second::

    case backlog_header: frame 228 (157 bytes, 7 headers) ends in a header beat, 27 cycles from its first beat, bound 26, 14 earlier beats waiting
    case backlog_header: frame 416 (145 bytes, 9 headers) ends in a header beat, 33 cycles from its first beat, bound 30, 20 earlier beats waiting
    BENCH FAIL short: 19 segments above their header latency bound (case backlog_header, cycle 49938)

The frozen RTL, which has no hold, takes 76 of the 296 header-beat frames
past their bound in Verilator. The case was not run in the simulator.

The case ends with 18 groups in which a single segment of 17 to 32 beats at
mss 9,000 is followed by a pass-whole frame of 6 to 15 beats (outer Ethernet
type 0x0806) and then by a reference super-packet of 157, 175 or 192 bytes,
after 0, 1 or 2 idle cycles. The bound is 26 cycles. A pass-whole frame's rows
reach the backlog flag only after its last beat, so on the RTL before the hold
followed every pass-whole frame 14 of these frames left late, at 27 to 35
cycles:

.. code-block:: text

   BENCH FAIL short: 14 segments above their header latency bound (case backlog_header, cycle 52578)

At ``HDR_BYTES`` = 320 the final's case ``jumbo_window_320`` holds the same
test for later segments of five header rows: chains of ``H`` = 316 at mss 330
with 661 bytes of payload, and at mss 200 with 601, whose last two segments
are closed by one beat, each followed by the same short super-packet after 0
to 2 idle cycles. With the limit for later segments fixed for three header
rows, four of them left at 27 to 29 cycles against 26 (``make
final-window-bench``). Every frame of both now meets its bound.

Header latency after a length mismatch
--------------------------------------

The interface document holds every segment to 8 cycles while
``out_tready`` is high, except a short last segment closed by its
predecessor's beat and a single segment ending in a header beat (section
Throughput and latency). Its section Descriptor sends the segments whose
payload ends before a mismatch beat and names no other timing for them, so
the bound of 8 applies to them and to every segment of the next
super-packet. ``descerr`` and ``stress_short`` hold their mismatches to it.
``stress_random`` runs with random ``out_tready`` alone, and with
``out_tready`` high two of its segments take 10 and 9 cycles, each the first
segment of the super-packet after one that ended early.

``mismatch_latency`` sends reference super-packets with a mismatch, each
after 40 idle cycles and followed by a good reference super-packet of two
segments:

.. list-table::
   :header-rows: 1

   * - mismatch
     - mss
     - next super-packet
   * - ``in_tlast`` 0, 1, 2, 3, 4, 6, 8 or 12 beats after the beat that
       closes segment 0
     - 256, 1,000, 1,344
     - mss 256 at once, mss 1,344 at once, mss 256 after 2 idle cycles
   * - 1 or 8 beats past the length, or a last beat with 10 bytes more than
       the length gives
     - 256, 1,000, 1,344
     - mss 256 at once
   * - ``in_tlast`` 1 or 3 beats after the beat that closes segment 0, then
       a super-packet of mss 256 whose ``in_tlast`` comes 2 beats after its
       own segment 0 closes
     - 256, 1,000, 1,344
     - mss 256 at once

The RTL of ccadff1 fails the case. 25 of its 435 segments take 9 to 15
cycles, and every one of them is the first segment of a super-packet that
follows an early ``in_tlast`` at mss 1,000 or 1,344. The segments sent before
a mismatch, those after a super-packet that ran past its length or ended
with a wrong keep, and those after early ends at mss 256 stay within 8. An
early ``in_tlast`` on the closing beat itself, which sends no segment, also
leaves the next super-packet within 8. The count of that first segment, in
cycles:

.. list-table::
   :header-rows: 1

   * - mss, next super-packet
     - 1 beat after the close
     - 2
     - 3
     - 4
     - 6
     - 8
   * - 1,000, mss 256 at once
     - 13
     - 11
     - 10
     - 9
     - within
     - within
   * - 1,000, mss 256 after 2 cycles
     - 10
     - 9
     - 9
     - within
     - within
     - within
   * - 1,344, mss 256 at once
     - 15
     - 15
     - 15
     - 14
     - 12
     - 10
   * - 1,344, mss 256 after 2 cycles
     - 15
     - 14
     - 13
     - 12
     - 10
     - within
   * - 1,344, mss 1,344 at once
     - 12
     - 10
     - 9
     - within
     - within
     - within

The next super-packet at mss 1,344 after mss 1,000 stays within 8, and so
does every group at 12 beats after the close. The early ends followed by an
early end repeat the counts of their first row (13 and 10 at mss 1,000, 15
and 15 at mss 1,344). The frozen RTL fails the case as well, with 27
segments above the bound. The run prints::

    case mismatch_latency: header latency at most 15 over 435 segments (frame 242)
      frame 133 (412 bytes): header latency 13, bound 8
      frame 242 (412 bytes): header latency 15, bound 8
      frame 247 (1500 bytes): header latency 12, bound 8
    BENCH FAIL short: 25 segments above their header latency bound (case mismatch_latency, cycle 62138)

The case runs last in the ``short`` run, so the cases before it are judged
first, and alone with ``+test=mismatch_latency``. It stays in the bench as a
failing test until the RTL meets the bound.

The RTL now meets the bound, because the segmenter frees the sets and record
of a super-packet that ended early before its end entry reaches the head of
the queue (runs/rtl_freeze.rst, section Early release after a length
mismatch).
All 435 segments of the case then leave within 8 cycles and the ``short`` run
passes. ``stress_random``, sent outside the bench with ``out_tready`` high,
also keeps all 953 of its segments within 8 cycles.

The case then sends segments closed while a super-packet with a length
mismatch drains. A reference super-packet of ``length`` 18,156 at mss 9,000
ends on beat 173, so segment 0 is sent and segment 1 dropped, and a 199-byte
reference super-packet follows after 0 to 3 idle cycles. In the second group
a 144-beat segment is followed by a super-packet of ``length`` 3,156 at mss
3,000 that ends on beat 9, and then by the same 199-byte super-packet after
0 to 2 idle cycles. On the RTL before the row count took the end entry's
issue cycle and the early release followed the end entry's own super-packet,
the first group's segments left at 9 cycles and the second group's at 10:

.. code-block:: text

   BENCH FAIL case: 7 segments above their header latency bound (case mismatch_latency, cycle 14888)

All of them now leave within 8 cycles (runs/rtl_freeze.rst, section Reset
gates, extension header length and latency holds).

Last come 46 runs of super-packets dropped whole. Each run starts after 100
idle cycles with a reference super-packet of ``length`` 5,558 at mss 9,000,
one segment of 87 beats. Two or three reference super-packets follow whose
``in_tlast`` comes before their segment 0 closes, so that each is dropped
whole. The run ends with a reference super-packet of ``length`` 5,432 at mss
1,344, whose segments of 1,500, 1,500, 1,500 and 1,400 bytes are held to the
bound of 8 and whose segment 0 is closed by beat 23. Every run is sent once
with no idle cycle between its super-packets and once with one.
``jumbo_window_320`` ends with the nine runs of two dropped super-packets of
``length`` 9,156 at both gaps, and with 24 random runs over chains that fit
the window of 320 bytes. A random run holds a single segment of 40 to 140
beats, two super-packets of 2 to 4 segments at mss 1,000 to 9,000 whose
``in_tlast`` falls on one of the 41 beats after their header beats, and a
super-packet of 2 to 4 segments whose segment 0 is 1,520 bytes.

The bench was run in the simulator on the RTL of 6017083 and on that of
6f4e1af, with the final's sources patched from ``eco/`` and a copy of the
final RTL at ``HDR_BYTES`` = 320 made as ``make final-window-bench`` makes
it. The figures for each run come from a copy of the bench that lists every
late segment rather than the first ten. On 6017083 the ``short`` run of the
base bench and of the final bench both fail on ``mismatch_latency`` with 44
late segments. Each is segment 0 of the last super-packet of a run, and 44 of
the 46 runs have one:

.. list-table:: Segment 0 of the last super-packet at 6017083, in cycles from its closing beat
   :header-rows: 1
   :widths: 30 10 24 18 18

   * - dropped super-packets
     - mss
     - beats of each
     - no idle cycle
     - one idle cycle
   * - two of ``length`` 9,156
     - 9,000
     - 8, 16 or 32, then 8, 16 or 26
     - 9
     - 9
   * - three of ``length`` 9,156
     - 9,000
     - 8 each, or 16 each
     - 9
     - within 8
   * - two of ``length`` 18,156 or 2,200
     - 9,000 or 1,344
     - 8 and 8, 32 and 26 (mss 9,000), 22 and 22 (mss 1,344)
     - 11
     - 11
   * - three of ``length`` 18,156 or 2,200
     - 9,000 or 1,344
     - 8 each
     - 18
     - 17
   * - two of ``length`` 27,156 or 3,544
     - 9,000 or 1,344
     - 8 and 8, 32 and 26 (mss 9,000), 22 and 22 (mss 1,344)
     - 14
     - 14
   * - three of ``length`` 27,156 or 3,544
     - 9,000 or 1,344
     - 8 each
     - 14
     - 13

The base bench prints:

.. code-block:: text

   BENCH FAIL short: 44 segments above their header latency bound (case mismatch_latency, cycle 83758)

On 6017083 the final at ``HDR_BYTES`` = 320 fails ``jumbo_window_320`` with
30 late segments. They are segment 0 of the last super-packet in all 18 directed runs
at 9 cycles, and segment 0 of 1,520 bytes in 12 of the 24 random runs, five
at 11 cycles and seven at 14. The segments before the added runs stay within
their bounds in both cases. On 6f4e1af the ``short`` runs of both benches
pass after 83,627 and 84,007 cycles, and ``jumbo_window_320`` passes at 320
after 32,687 cycles. Every segment of both cases then leaves within 8 cycles
and the counters match. ``jumbo_window_256``, which is unchanged, passes at
256 after 17,057 cycles as before.

Header latency behind a closing beat
------------------------------------

The hold after a long segment covers the five cycles in which the entries
of a closing beat reach the backlog flag, also when the last beat that
follows closes nothing (specification, section Ingress and descriptor
check). ``close_mismatch`` sends that case. Each run starts after 40 idle
cycles with a reference super-packet of three segments (``length`` 156 + 3 *
mss) whose ``in_tlast`` comes on the beat right after the one that closes
segment 0. That beat is a length mismatch, so segment 0 is sent and the rest
is dropped. A single segment of the reference chain at mss 9,000 follows
with no idle cycle. Its 1, 20 or 36 payload bytes end in beat 2, a header
beat, so its bound is 2 * 7 + 12 = 26 cycles from its first beat.

.. list-table::
   :header-rows: 1

   * - beat that closes segment 0
     - mss, for segment 0 ending 0, 30 or 63 bytes before that beat's end
     - mismatch beat
   * - 29
     - 1,764, 1,734, 1,701
     - 30
   * - 59
     - 3,684, 3,654, 3,621
     - 60
   * - 101
     - 6,372, 6,342, 6,309
     - 102

With three payloads that makes 27 runs. ``jumbo_window_256`` and
``jumbo_window_320`` send the same 27 runs at their windows (section Header
windows of 256 and 320 bytes).

.. list-table:: The single segment, in cycles from its first beat
   :header-rows: 1

   * - segment 0
     - runs
     - RTL of cd7f107
     - RTL of 4bde60a
   * - 30 beats
     - 9
     - 35
     - 25
   * - 60 beats
     - 9
     - 65
     - 25
   * - 102 beats
     - 9
     - 107
     - 25

On the RTL of cd7f107 every one of the 27 single segments waits behind the
whole of segment 0, whatever its payload and wherever segment 0 ends in its
beat. The counts are the same in the base bench on the base RTL, in the final
bench on the final RTL, and in both window cases. The ``short`` run of the
base bench prints::

    case close_mismatch: frame 1 (157 bytes, 7 headers) ends in a header beat, 35 cycles from its first beat, bound 26, 30 earlier beats waiting
    case close_mismatch: frame 37 (157 bytes, 7 headers) ends in a header beat, 107 cycles from its first beat, bound 26, 102 earlier beats waiting
    BENCH FAIL short: 27 segments above their header latency bound (case close_mismatch, cycle 88108)

With the hold also armed by a closing beat (4bde60a), all 27 leave after 25
cycles in every build.

Header latency behind a queued pass-whole frame
-----------------------------------------------

A pass-whole frame that is taken whole while no payload bank is free keeps
its beats in the skid queue until a bank frees, and its rows are not yet in
the backlog count (specification, section Ingress and descriptor check).
``queued_pass`` sends 108 runs of three super-packets with no idle cycle
between them, each run after 40 idle cycles:

1. a reference super-packet of ``length`` 1,913 at mss 1,756, whose last beat
   (beat 29) closes segment 0 and a short last segment of 1 byte, so that
   both payload banks are taken,
2. the reference chain with its inner IPv6 next header set to 57, which the
   walk passes whole, with ``length`` ``HDR_BYTES`` + 200 and ``in_tlast`` on
   beat 0, 1 or 2. That beat holds 56 bytes, so the frame is sent as 56, 120
   or 184 bytes with poisoned parity on its last beat,
3. a single segment of the reference chain at mss 9,000 with 1 to 36 bytes
   of payload, which ends in a header beat and is held to 26 cycles from its
   first beat.

The window cases send the same 108 runs, with pass-whole frames of
``length`` 456 and 520.

.. list-table:: The single segment, in cycles from its first beat
   :header-rows: 1

   * - ``in_tlast`` of the pass-whole frame
     - runs
     - RTL of cd7f107
     - RTL of 4bde60a
   * - beat 0
     - 36
     - 26
     - 26
   * - beat 1
     - 36
     - 30
     - 25
   * - beat 2
     - 36
     - 25
     - 25

On the RTL of cd7f107 the 36 segments behind a frame cut on beat 1 leave 30
cycles after their first beat, whatever their payload. Those behind beat 0
leave at the bound, and those behind beat 2 within it. The counts are the
same in all four builds. With ``+max_failures`` raised, the ``short`` run of
the base bench prints::

    case queued_pass: frame 147 (157 bytes, 7 headers) ends in a header beat, 30 cycles from its first beat, bound 26, 20 earlier beats waiting
    BENCH FAIL short: 36 segments above their header latency bound (case queued_pass, cycle 100778)

With the first beat also held while the skid queue holds beats of the
super-packet before (4bde60a), no segment of the case is above its bound.

STATUS.idle at a frame's last beat
----------------------------------

``STATUS.idle`` must be 0 while a super-packet or frame is held in the block
(interface, section Registers). A read returns one sample, so the bench
works out from the register port which ``clk`` cycle the sample stands for.
The core side of the crossing samples ``STATUS`` in the ``clk`` cycle that
ends at the fourth ``clk`` edge after the ``reg_clk`` edge at which the
register side raises its request: two edges for the request synchronizer,
one for the command capture, and the read (Register port, section Crossing).
The value sampled is ``sts_idle`` of ``tx_gso.sv``, registered from the
units' idle flags, so a read tells of the cycle before the sampling cycle.
The bench counts these edges at its own clocks and does not look inside the
block. A copy of the bench that also printed the register block's read
strobe (``u_regs.perform``) found each of the 112 reads of the case at the
counted cycle, on the base and final RTL of cd7f107 and 4bde60a. That copy
is not part of the repository.

A frame is in the block from the ``clk`` edge that takes its last payload
beat on ingress (the ingress beat that ``frames.hex`` names) to the edge
that takes its last egress beat. A read must return 0 when a frame was in
the block during the cycle before the sampling cycle, or when ``out_tvalid``
was high in that cycle or in the sampling cycle. A beat taken at the edge
that ends the cycle before is not counted, because no idle flag holds it yet
in that cycle. A copy of the bench that counted it found reads of 1 on the
RTL of 4bde60a in four trials, each with the frame's beat taken at that
edge. The rule never asks for a read of 1, and a frame whose last payload
beat has not been taken is not counted.

``status_idle`` holds 112 trials, and the ``status_idle`` run reads
``STATUS`` once in each. A trial starts at a first beat that follows 16 idle
cycles or more. The bench holds the ingress driver there until the frames of
the trial before have left and 40 more cycles have passed, releases it on a
``reg_clk`` edge and raises the read on the third ``reg_clk`` edge after
that. The driver then counts the trial's gap, so the core samples
``STATUS`` ``42 - gap`` cycles after the trial's first beat is taken. Gaps
of 20 to 47 cycles move the sample from 22 cycles after that beat to 5
cycles before it.

.. list-table::
   :header-rows: 1

   * - trial
     - trials
   * - one pass-whole frame of one beat (``length`` 40, outer Ethernet type
       0x0806)
     - 28
   * - two such frames back to back, then a reference super-packet of three
       segments after 8, 9 or 10 idle cycles
     - 84

The run fails on any read of 1 that the rule forbids, and also when no read
of the case was sampled with a beat on ``out_tvalid``, so that the trials
must reach the cycle of the fault. As in every case, ``STATUS.idle`` must
read 1 once the case has drained.

.. list-table:: Reads of ``status_idle``
   :header-rows: 1

   * - reads
     - RTL of cd7f107
     - RTL of 4bde60a
   * - sampled with a frame in the block
     - 59
     - 59
   * - of these, with a beat on ``out_tvalid`` in the sampling cycle
     - 7
     - 7
   * - of these, reading 1
     - 3
     - 0

On the RTL of cd7f107 each of the three reads of 1 is sampled 11 cycles
after a frame's beat was taken, in the cycle in which that beat stands on
``out_tvalid``. They come from the single frame with a gap of 31 and from
the second frame of the pairs followed after 9 and 10 idle cycles, both with
a gap of 26. The long super-packet's first beat is then taken at the edge
that ends the cycle before the sample (9) or the sampling cycle (10). After 8
idle cycles it is taken one edge earlier and the ingress is busy in the cycle
that the read stands for, so that read is 0. The final bench gives the same
reads on the final RTL. The base bench prints::

    BENCH FAIL status_idle: STATUS.idle read 1 in trial 11, sampled in cycle 1722 while a beat stood on out_tvalid (case status_idle, cycle 1778)

With the segmenter's output register in its idle flag (4bde60a), all 59
reads are 0.

Runs of the three cases
~~~~~~~~~~~~~~~~~~~~~~~

The cases ran at 7640a93 with the working tree's bench, generator, cases and
``eco/final_tb.patch``. The base RTL of 7640a93 is that of 4bde60a, and the
final RTL was run with the ``eco/final_rtl.patch`` of both commits. The same
bench and cases ran on the RTL of cd7f107 (its ``rtl/`` and
``eco/final_rtl.patch``). The final sources were patched as ``make
revision-sources REVISION=final`` patches them, and the window copies made
as ``make final-window-bench`` makes them.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - RTL of cd7f107
     - RTL of 4bde60a and 7640a93
   * - base bench, ``+test=short``, simulator
     - fails on ``close_mismatch`` (27 segments). With ``+max_failures``
       raised, also on ``queued_pass`` (36 segments) and ``status_idle`` (3
       reads)
     - pass, 122,107 cycles (83,647 without the three cases)
   * - final bench, ``+test=short``, simulator
     - as for base
     - pass, 122,627 cycles (84,027 without)
   * - ``jumbo_window_256`` and ``jumbo_window_320``, simulator
     - 63 segments above their bound in each, the 27 and 36 above and no
       other
     - pass, 33,877 and 49,517 cycles (17,057 and 32,687 without). At
       7640a93 ``make final-window-bench`` and ``make
       final-window-bench-fails`` pass
   * - base bench, Verilator
     - the same failures as in the simulator
     - ``short`` passes in 1.9 to 2.6 s. Alone, ``close_mismatch``,
       ``queued_pass`` and ``status_idle`` take 0.1, 0.2 and 0.3 s
   * - the twelve runs of the base bench and of the final bench, simulator
     - not run
     - pass. ``workload`` prints ``segment_cycles`` 25 and
       ``header_latency`` 8, in the final bench over ``workload`` and
       ``jumbo_workload``, as on cd7f107

Sign-off, coverage, mutants and gate-level runs were not run with these
cases.

Super-packets of more than 1,024 segments
-----------------------------------------

The base length limit of 65,535 + ``HDR_BYTES`` allows a super-packet of
65,727 bytes. With the shortest header (``H`` = 112) and ``mss`` = 64 its
65,615 payload bytes make 1,026 segments. The outer IPv6 payload length and
inner IP length of such a super-packet cannot state its size, but the
descriptor is legal, so every segment must carry the fields of the
interface document's table of rewritten fields. ``many_segments`` sends five
such super-packets, each followed by a reference super-packet of three
segments:

.. list-table::
   :header-rows: 1

   * - chain
     - ``H``
     - ``mss``
     - length
     - segments
     - last payload
     - field that wraps
   * - VXLAN, inner IPv4, UDP
     - 112
     - 64
     - 65,648
     - 1,024
     - 64
     - identification from 0xFF80, at segment 128
   * - VXLAN, inner IPv4, TCP without options
     - 124
     - 65
     - 65,727
     - 1,010
     - 18
     -
   * - VXLAN, inner IPv4, UDP
     - 112
     - 64
     - 65,727
     - 1,026
     - 15
     - identification from 0xFE00, at segment 512
   * - VXLAN, inner IPv4, TCP without options
     - 124
     - 64
     - 65,727
     - 1,026
     - 3
     - sequence number from 0xFFFF8000, at segment 512
   * - reference
     - 156
     - 64
     - 65,727
     - 1,025
     - 35
     -

Every checksum is written, except the outer UDP checksum of the second UDP
super-packet. The two templates with inner IPv4 and TCP set every flag, so the
first, middle and last masks of ``TCP_FLAGS`` each leave a different byte.
The first two super-packets stay at or below 1,024 segments. They tell a
fault at segment 1,024 apart from one of long super-packets in general. The
case runs after ``descerr`` in the ``descerr`` run and alone with
``+test=many_segments``.

The frozen RTL (95cad5e) fails the case, in Verilator and in the simulator
alike. The first two super-packets and the first 1,024 segments of the
1,026-segment UDP super-packet leave as expected. Segment 1,024 then carries
the template's identification 0xFE00 in place of 0x0200, and segment 1,025
(127 bytes) carries the lengths of a full segment, an outer IPv6 payload
length of 122 in place of 73. The ``descerr`` run prints::

    case many_segments: 5399 ingress beats, 16650 egress beats, 5126 frames
    mismatch at egress beat 9293 of many_segments (frame 3064, beat 1 of the frame)
      data: first differing lane 24, expected 02 got fe
    BENCH FAIL descerr: egress beat 9293 differs in data (case many_segments, cycle 22629)

With ``+max_failures`` raised, the run goes on to show that every later frame
leaves with the UDP super-packet's header, its identification counting on
from 0xFE02, while frame lengths and payload bytes match. That holds for the
three frames of the reference super-packet after it and for all 1,026 frames
of the TCP super-packet. After these nothing moves for 20,000 cycles, with
4,266 of 5,399 ingress beats taken and 12,433 of 16,650 egress beats sent.

With the segment index widened to 11 bits (runs/rtl_freeze.rst, section
Segment index for long super-packets), the ``descerr`` run passes in
Verilator: all 5,126 frames of the case match, its counters match, and no
segment takes more than 8 cycles of header latency. The run ends after
35,967 cycles.

Running
-------

Verilator builds the testbench with the RTL, the macro and cell models in
``tb/models/`` and a default timescale of 1 ns / 1 ps::

    verilator --binary --timing --timescale 1ns/1ps --top-module tx_gso_tb -f FILES.f
    obj_dir/Vtx_gso_tb +test=workload

``+test=backlog_header`` runs that case alone (about 25,000 cycles), and
``+test=mismatch_latency``, ``+test=close_mismatch``, ``+test=queued_pass``,
``+test=status_idle`` and ``+test=many_segments`` run theirs alone. ``+test=case +case=NAME`` runs any one case
alone, with the gaps of its ingress beats, and with ``out_tready`` high
unless ``+ready=random`` is given. The
bench's window is set at build time (``-GHDR_BYTES=256``), and the ``ID``
value that it expects follows it. The block's window is its own default, so
a run at another window takes a copy of the RTL whose top defaults to it, as
``make final-window-bench`` writes one.
``+cases=DIR`` reads the cases from another folder, and ``+max_failures=N``
lets a run go on past its first failures while the RTL is brought up. The
verdict is the same.

Scan shift simulation
---------------------

The scan shift testbench (``tb/scan_shift_tb.sv``, module ``scan_shift_tb``)
checks the eight scan chains of the stitched netlist, placed or routed. It
holds ``test_mode`` and ``scan_en`` high and both resets released, runs
``clk`` and ``reg_clk`` in phase at 10 ns, and shifts 3,810 bits (twice the
longest chain plus 64) into every ``scan_in`` pin. Once a chain is full,
every bit on its ``scan_out`` is compared with the bit that entered the chain
as many cycles before as the chain has flops. The bit is expected inverted
when the chain length is odd, because the kit's scan flop has only an
inverted output and every SI pin is fed from the QN of the flop before it.
An unknown bit counts as wrong.

Each chain receives runs of 0011 at a phase of its own, and single bits are
flipped at gaps that grow by one. The flipped bits make the pattern
aperiodic, so a chain that is short by a multiple of four flops still fails,
and the phases make a scan input that is connected into another chain fail
as well.

The chain lengths and inversions are taken from the chain list that the
stitch step writes (``scan_chains.txt`` in the layout's build folder), never
from the netlist's connections, so a broken stitch cannot change what is
expected. ``tb/scan_chains.py`` checks that every member of the list is a
scan flop of the netlist, or one of the register side's flops with an
asynchronous clear, which shift through the AO22 in front of D, and that every
such flop is on exactly one chain. It writes the lengths and inversions as an
include file for the testbench. The floorplan check traces the chains through
the netlist and counts every flop but the reset synchronizer cells and the
data synchronizers' first stages (``flops_in_one_chain``). On base-26, whose
34 cleared flops stood outside the chains, the check reads ``MISS
flops_in_one_chain 13127 of 13161 flops; 34 outside`` and the chain script
refuses the netlist with the same 34 flops. On base-29 the check reads 13,186
of 13,186 flops.

The cell models are written for each run by ``tb/gate_models.py`` into the
run's folder. The combinational cells are copies of the kit's RVT models,
renamed to the L and SL flavours of the netlist. The scan flops and the
synchronizer's first stage have small behavioural models, and the clock
gate, the flop with an asynchronous clear (in the L and SL flavours) and the
macros use the models in ``tb/models/``. The run is zero-delay, so shift timing and hold are left to
timing analysis in the shift mode.

The run is started from the repository root, on the placed netlist by
default::

    make scan-shift
    make scan-shift NETLIST=build/base/route.v

It ends with ``SCAN PASS`` and one line a chain, and any other ending fails
the target. The log is ``build/scan/shift/shift.log``. The run takes a few
seconds. On base-29's routed netlist (``make revision-signoff``) it gave:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - inverting
     - bits compared
     - wrong
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,872
     - no
     - 1,938
     - 0
   * - 3, 6
     - ``clk``
     - 1,873
     - yes
     - 1,937
     - 0
   * - 7
     - ``reg_clk``
     - 80
     - no
     - 3,730
     - 0

``make scan-shift-fails`` runs the same testbench on a copy of the netlist
in which the 901st flops of chains 2 and 4 have their scan inputs swapped.
Both chains keep their length and exchange their tails, and the target
passes only if the run reports ``SCAN FAIL``. Two more damaged copies were
run by hand once:

.. list-table::
   :header-rows: 1

   * - damage
     - first line and result
   * - SI of the 901st flops of chains 2 and 4 swapped (the target)
     - ``MISMATCH chain 2 cycle 1850: scan_out 0, expected 1``, chains 2 and
       4 each 1,796 of 1,916 bits wrong
   * - SI of the 101st and 102nd flops of chain 5 swapped, which leaves one
       flop in a loop of its own
     - ``MISMATCH chain 5 cycle 1851: scan_out 0, expected 1``, 958 of
       1,916 bits wrong
   * - SI of the 41st flop of chain 7 left open
     - ``MISMATCH chain 7 cycle 81: scan_out x, expected 0``, every bit
       wrong

The testbench also builds in Verilator (``--binary --timing``) from the
file list and include folder of ``build/scan/shift/``. The build of the
placed netlist takes about 3 minutes on two threads, and the run gives the
same counts. Verilator has two states, so an open scan input is seen there
only as a constant that the pattern disagrees with.

Four-state check
----------------

A second, small testbench (``tb/xcheck_tb.sv``, module ``xcheck_tb``) runs in
the simulator with every register and memory starting unknown. It drives every
input to a known value from time 0, holds ``rst_n`` and ``reg_rst_n`` low for
40 ns, releases them, and starts checking five ``reg_clk`` cycles later, once
both resets are through their synchronizers and retiming flops. It then offers
the first 24 ingress beats of ``short`` with ``out_tready`` high and reads
``ID`` once. At every ``clk`` edge of the next 300 cycles ``in_tready``,
``out_tvalid``, ``out_tlast`` and ``reg_ack`` must be 0 or 1, and a beat must
have moved through each port.

``make xcheck`` runs it on the RTL (with the cell models of ``tb/models/``)
and on the placed netlist (``build/base/place.v``, or the synthesis netlist
before placement). The netlist run uses the kit's cell models in place. The
kit models the RVT cells only, so ``tb/cell_shim.py`` writes, for each L and
SL cell that the netlist uses, a module of that name around the RVT model of
the same cell. Tap cells become empty modules. The macros use the models of
``tb/models/``.

``make xcheck-fails`` shows that the check can fail. It cuts the data input of
the first retiming flop of ``u_rst_core`` in a copy of the netlist under
``build/``, so the core never sees its synchronous reset, and requires the run
to report unknown outputs.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - RTL
     - pass: 24 beats in, 24 beats out, ``ID`` read, no unknown output
   * - placed netlist
     - pass: the same counts, no unknown output
   * - placed netlist, retiming input cut
     - fail as required: ``in_tready``, ``out_tvalid`` and ``out_tlast``
       unknown at all 300 edges, nothing moved

Coverage
--------

Line and branch coverage come from the sign-off runs of the testbench. They stand at 99.6% of lines
(1,410 of 1,416) and 99.5% of branches (578 of 581). Every branch that a
specified behaviour reaches is taken, except the first one below. The others
cannot be reached in functional operation.

.. list-table::
   :header-rows: 1

   * - place
     - why it is not taken
   * - ``gso_walker.sv`` line 899, record taken while the second record's
       sums arrive
     - reachable, but it needs the head parse record to be released in the
       very cycle that the sums of the next record arrive. No case reaches it,
       and a search over a few hundred timings of a short last segment
       followed by short super-packets did not find one.
   * - ``gso_aligner.sv`` line 357, ``default`` of the mode case
     - the mode register holds only the five encoded modes, and idle is seen
       as ``M_PRE``
   * - ``gso_regs.sv`` line 243, counter clock without event or clear
     - the counter's gated clock runs only on an event, a clear or the reset,
       except with ``scan_en`` high

Mutation survivors
------------------

Sign-off draws its mutants anew in each run. The draws of base-18 and final-1
left two control survivors, and base-25 the same two. Neither has a killing
test. Both are proved equivalent to the design by the equivalence checker,
each by a chain of checks: the aligner's at the ports of its unit of
ingress and aligner (section Aligner mutant), the walker's at the walker's
own ports (section Walker mutant). Neither proof reaches the block's ports.
For the aligner the step to the block is not proved: its checks give no
answer, and two of its conditions are read in the RTL (section From the
unit to the block). Open checks of each unit's reset insensitivity now
stand in for them but for the segmenter's, which fails (section Reset
insensitivity by unit). For the walker the step is read in the RTL. The draw
of final-2 judged the walker's mutant equivalent itself. An earlier draw
left a third, in the segmenter, which is argued in the table too.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it (argued from the source, not proved)
   * - ``gso_aligner.sv`` line 246 (255 with the final's patch), a dropped
       beat always returns the aligner to idle (``hd_last`` stuck at 1);
       base-18 and final-1
     - dropped beats follow a mismatch beat, after which the aligner is in
       ``M_DROP``. In ``M_DROP`` and in idle a dropped beat is only popped, and
       the next ``in_tlast`` ends both in idle. The one signal that sees the
       difference, the aligner's idle flag, is masked in ``STATUS`` by the
       ingress, which is not idle until that ``in_tlast`` has been taken.
       The ``descerr`` case runs a pass-whole frame and a segmented
       super-packet past their length, so the mutated line is exercised.
       ``make mutant-relation-equivalence`` proves the mutant's unit of
       ingress and aligner equivalent to the design's with the equivalence
       checker. The step from the unit to the block's ports is proved but
       for the link that carries the chain to the block, which needs two
       conditions on the first cycles after the reset that were read in the
       RTL (section From the unit to the block).
   * - ``gso_walker.sv`` line 692, ``b_d2_hi`` loaded in every state instead of
       only at a decode (``state == W_DEC`` stuck at 1); base-18
     - the register's inputs change only at a decode that goes on with the
       walk or when a first beat is taken, neither of which happens in
       ``W_RES`` or ``W_PREP``, and the header pass reads it only in those
       two states. So both walkers hold the same bound whenever it is read.
       The mutant changes no result of the twelve runs.
       ``make walker-relation-equivalence`` proves the mutant's walker
       equivalent to the design's at the walker's ports with the equivalence
       checker; the step from the walker's ports to the block's is read, not
       proved (section Walker mutant below).
   * - ``gso_segmenter.sv`` line 456, ``need_ics`` takes the next set's
       ``csum_inner`` while a segment is being issued; an earlier draw
     - the wait on ``need_ics`` never holds a row. The payload sum of a
       segment reaches the reader's queue before the next entry is made, one
       cycle after its own entry, or two with a carry row. Row 1 is issued
       two cycles after the entry at the earliest, when the sum is either in
       the queue or arriving, which the condition also accepts.

Aligner mutant
~~~~~~~~~~~~~~

Sign-off's report gives the aligner mutant as number 98 of the control draw
(``mutants/mutants.csv``)::

    rtl/gso_aligner.sv:246: u_aligner.hd_last stuck at 1 as the condition of
    'hd_last ? M_IDLE : mode', in the logic of u_aligner.mode_n

``tests/cases/mutants/aligner_drop_idle.patch`` holds this change. A second
patch, ``aligner_drop_hold.patch``, holds ``hd_last`` stuck at 0 on the same
line. That mutant stays in ``M_DROP`` after a dropped tail and drops the next
super-packet, so every check below must find it different.
``python3 tests/gen_mutants.py`` writes both patches from the RTL. The checks
apply them with no fuzz, so a patch whose context has moved must be written
again.

Equivalence checker
^^^^^^^^^^^^^^^^^^^

``make mutant-equivalence`` synthesizes the mutant and compares its netlist
with the RTL in the equivalence checker's reset mode, at the top's ports.
Both resets are held for six cycles, and then every input is free but
``scan_en`` and ``test_mode``, which are held at 0. ``make
mutant-equivalence-fails`` does the same for the second mutant and passes
only if the checker finds it different. Neither target passes at present.

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - run
     - RTL
     - result
     - time
   * - ``make mutant-equivalence``, budget 1,500 s
     - 5281ce5
     - no answer (exit 2), the target fails
     - 20 min
   * - ``make mutant-equivalence-fails``, budget 1,500 s
     - 5281ce5
     - no answer (exit 2), the target fails
     - 23 min
   * - whole block, ``test_mode`` free, budget 1,800 s
     - ba9db44
     - no answer (exit 2)
     - 22 min
   * - the same, registers without reset chosen after the reset,
       budget 2,400 s
     - ba9db44
     - no answer (exit 2)
     - 28 min
   * - walker, template, payload, segmenter, merger, egress and register
       block as black boxes, ``test_mode`` free and then held at 0
     - ba9db44
     - different (exit 1) at the segmenter's ``ent_first`` pin, both times
     - 34 s, 2.5 min
   * - the same with the segmenter kept
     - ba9db44
     - no answer (exit 2)
     - 16 min
   * - the unmutated netlist against the RTL, seven black boxes,
       ``test_mode`` free
     - ba9db44
     - no answer (exit 2)
     - 18 min

Every run without an answer stopped at ``u_aligner.mode``, with no relation
found between the two designs' registers. The relation that holds needs the
ingress's queue and drop flags, which the checker does not search for. The
difference with black boxes is real at the pins but never reaches a port. A
reset that arrives inside a dropped tail loads ``s2_first`` through the
aligner's clock gate, which is open during reset. In the first cycle of that
reset the design stores its segment flag and the mutant stores 1. The
segmenter takes ``ent_first`` into its entry queue only while ``ent_valid``
is high, and ``ent_valid`` is low during reset. The checker compares a black
box's pins in every cycle, so it reports the difference.

Induction proof
^^^^^^^^^^^^^^^

``make mutant-proof`` runs an induction proof with SymbiYosys in place of the
equivalence checker, and ``make mutant-proof-fails`` runs the same proof on
the second mutant.
``tests/mutant_proof.py`` copies the ingress, the aligner and the patched
aligner into the build folder. It replaces each ``gso_icg`` with the enable
of the flops behind it, which is what the cell does with its test input low,
because the induction engine takes one clock. The miter
``tests/cases/mutants/aligner_drop_miter.sv`` feeds one ingress to both
aligners, and the design's aligner drives the ingress's ``hd_pop`` and
``al_ready``. ``scan_en`` is 0. Both aligners power up alike and are reset in
the first cycle. From then on the core reset and every other input,
including all that the walker, segmenter and payload buffer return, are free
in every cycle. The miter asserts these properties:

- Every output of the mutant equals the design's in every cycle, the pop and
  ready flags included, so a second ingress driven by the mutant would follow
  the first exactly.
- ``ent_first`` is equal whenever ``ent_valid`` is high.
- The ingress's idle flag ANDed with each aligner's idle flag is equal.

Further assertions make the proof inductive. The aligners either agree, or
the design is in ``M_DROP`` and the mutant in idle. In that second case every
beat still to come in the super-packet is a dropped beat. While a
super-packet is open no dropped beat precedes its mismatch beat. The rest
describe the ingress queue: beats of one super-packet carry its length, and
a whole last beat stands at the last index of that length.

The proof reaches the block's ports in two steps that were read in the RTL,
not proved. The segmenter reads ``ent_first`` only when ``ent_valid`` is high
(``gso_segmenter.sv``, the entry queue). The aligner's idle flag is read only
in the AND that sets ``STATUS.IDLE`` (``tx_gso.sv``). No other part of the
block reads the aligner, and the parts other than the aligner are the same in
both designs.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - run
     - result
     - time
   * - ``make mutant-proof-fails``, second mutant
     - counterexample at step 5, the check passes; with the ready-flag
       assertion of the section below, at step 6 in 5 min
     - 6 min
   * - ``proof.sby`` as ``make mutant-proof`` writes it, the surviving
       mutant, property directed reachability
     - no answer. 8 of the 21 assertions proved, the rest open when the
       40-minute limit stopped it
     - 40 min
   * - the same miter by k-induction of depth 2 (``smtbmc`` with Yices)
     - no answer. No counterexample to induction was found, and neither
       the base case nor the induction step finished
     - 50 min

The counterexample for the second mutant is short. After the reset a
super-packet whose length fits in one beat arrives without ``in_tlast`` on
that beat, the walker returns a drop result, and a dropped beat with
``in_tlast`` follows. The design is back
in idle, while the mutant stays in ``M_DROP``, so the idle flag of
``STATUS`` differs in the next cycle. Earlier runs of the induction found six
counterexamples to induction, each in a state that no reset reaches: a
queued last beat while the ingress still holds the super-packet open, a last
beat that does not close its segment, a beat with another super-packet's
length, a beat past its length, an unused ``mode`` code and a flush held in
``M_DROP``. Each was answered by an assertion above, and no run since has
found another. The proof of the
surviving mutant is therefore not finished, and the mutant stays an open
item. The RTL for these runs was 5281ce5.

Unit equivalence and the joint property
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three further attempts were made on the RTL as it stands at commit 5b363a3
(the aligner and ingress are those of base-18).

``make mutant-unit-equivalence`` puts the question to the equivalence
checker on the unit that holds the mutated line rather than on the whole
block. ``tests/cases/mutants/aligner_unit.sv`` joins the ingress and the
aligner as the block joins them. Its outputs to the segmenter and the payload
buffer are driven as zero while their valid or write enable is low, and its
idle output is the AND of the two units' idle flags, which is all that
``STATUS.IDLE`` reads of them. The masking stands for two facts of the RTL:
the segmenter takes ``ent_*`` into its entry queue only under ``ent_valid``
and ``pay_sum`` only under ``pay_valid`` (``gso_segmenter.sv``, the entry
queue), and the payload buffer takes ``wr_addr`` and ``wr_bank`` only under
``wr_en`` and returns nothing of ``wr_row`` that it received with ``wr_en``
low (``gso_payload.sv``). Section From the unit to the block proves both at
the block's ports. The mutant's unit
is synthesized and compared from reset with the unmutated unit's reference:
``rst_n`` is held low for six cycles, and then every input is free.
``make mutant-unit-equivalence-fails`` runs the same on the mutant that keeps
dropping, and passes only if the checker finds it different.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - run
     - result
     - time
   * - ``make mutant-unit-equivalence-fails``
     - different at the unit's ``idle`` output; the target passes
     - 1 min
   * - ``make mutant-unit-equivalence``, budget 1,800 s (a first run of
       the same job before it was a make target)
     - no answer (exit 2). The one point that it could not settle is the
       aligner's ``mode`` register, and no trace reached an output
     - 22 min
   * - ``make mutant-unit-equivalence``, budget 2,400 s
     - no answer (exit 2), at the same point
     - 26 min

The checker's listing of what stays open, run on the first job with a
300 s budget, paired every other register by name and proved 19,580 of its
21,227 goals, but found no relation for the aligner's ``mode``,
``seg_first``, ``seg_lo``, ``piece_first``, ``piece_rows`` and
``s2_first``.

The relation that the checker lacks is the one the miter of the induction
proof states by hand: the design in ``M_DROP`` and the mutant idle, with
the rest of the dropped tail in the ingress's queue. The checker takes such
a relation as a hint. Its manual for hints is not installed on this machine;
the form was read from the listing of open goals that the checker writes in
its own hint language. The relation written in that form is described in
section The checker with a written relation below.

The induction proof's 21 assertions were also tried as one property, with
the open ABC on the model that ``make mutant-proof`` writes
(``run/model/design_aiger.aig``, the constraints folded in and the
assertions joined). Induction of one step finds a counterexample to
induction in under a second, so the assertions are not yet inductive
together; induction of two steps with distinct states gave no answer in
44 s, and property directed reachability on the one property gave no
answer when its 1,400 s limit stopped it, with 3,408 learned clauses in its
first frame. Those counterexamples were not decoded into signal names, and
no assertion was added from them.

With the miter's arrays turned into plain registers before the proof
(``memory_map``), one-step induction with ``smtbmc`` and Yices returns in
under a minute. ``tests/mutant_proof.py`` writes that job as ``induct.sby``
beside ``proof.sby``; it is run by hand (``sby -f DIR/induct.sby``), since
``make mutant-proof`` runs ``proof.sby``, whose engine cannot replay a trace
of a design with the arrays so turned. Its
base case passes, and its induction step fails at ``count != 2'd3``, from a
state with two beats queued and the ingress's registered ready flag high.
No run reaches that state, because the flag is registered from the next
count, so the miter now asserts that the flag is low while two beats are
queued. With that assertion the one-step induction step did not finish:
not with Yices' default settings in 90 minutes, nor with ``smtbmc``'s
``--nopresat`` or ``--unroll`` in 85 minutes, when those runs were stopped.
Property directed reachability in ABC on the joined assertions, on the
model that the same script writes (114,759 AND gates, five times fewer than
without ``memory_map``), gave no answer at its 3,600 s limit, in its fourth
frame with over 20,000 learned clauses. The proof is still open.

Invariants of the design
^^^^^^^^^^^^^^^^^^^^^^^^

The part of the argument that needs the ingress's state is proved on the
design alone, where the solver has one aligner instead of two.
``tests/cases/mutants/aligner_invariants.sv`` joins the ingress and the
aligner of the design (clock gates replaced by their enables, as for the
miter) and adds one flag, ``early_idle``: it is set where the aligner, in
``M_DROP``, pops a dropped beat that does not carry ``in_tlast``, which is
where the mutant goes idle, and cleared by a reset or when the aligner
leaves ``M_DROP``. The harness asserts the queue invariants of the miter,
the aligner's mode invariants, and two properties of the flag: while it is
set the design stays in ``M_DROP``, and every beat left of the super-packet
is a dropped beat (the head of the queue is dropped, or the queue is empty,
the ingress is inside a super-packet and drops its beats). ``make
mutant-invariants`` runs a bounded check of four cycles from the reset and
one-step induction from any later state; the two together prove every
assertion in every state that a run from the reset reaches. ``make
mutant-invariants-fails`` runs the induction without the invariant on the
ingress's ready flag, and passes only if the induction fails. Both targets
run in CI.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - run
     - result
     - time
   * - ``make mutant-invariants``, bounded run of four cycles
     - pass, no assertion fails
     - 3 s
   * - ``make mutant-invariants``, one-step induction
     - pass: the assertions are inductive together
     - 3 s
   * - ``make mutant-invariants-fails``
     - the induction fails at ``count != 2'd3``; the target passes
     - 3 s

The rest of the argument was read in the RTL, not proved. While
``early_idle`` is set, the design in ``M_DROP`` and the mutant in idle meet
only dropped beats, and both only pop them, in the same cycles, since the
pop waits on the same second stage. At the beat with ``in_tlast`` both are
idle. In that window the mutant's segment registers take their idle values
(``seg_lo``, ``rot``, ``seg_first``, ``piece_rows``, ``piece_first``) where
the design keeps its own, and a reset in the window loads the second stage's
lane registers with another rotation in each. None of these is read before
it is written again: in idle the aligner uses the idle values in place of
the segment registers, and the lane registers are read only while
``s2_valid`` is high, which the reset clears and only a new step sets, with
no lane marked valid before then. The aligner's idle flag, the one output
that differs, is masked by the ingress, which is not idle while a dropped
tail is left.

The checker with a written relation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same relation was then given to the equivalence checker as hints in its
own language (``tools/aligner_mutant.lec``): the mode related as above, the
segment registers equal unless either aligner is idle, and the invariants of
the harness. Three findings on the unit shaped the check that came of it.

- The checker's induction takes the library clock gate's latch as state of
  its own. An invariant between a register behind the gate and one with an
  enable could not be shown even for two registers of four bits. The check
  therefore compares netlists synthesized from the unit with each clock gate
  replaced by the enable of its flops (``tests/mutant_proof.py``, as for the
  induction proof), and links them to the RTL with the checker's option
  that takes a library clock gate for the enable of its flops.
- The checker pairs registers by name and then by their behaviour in a
  short simulation. A register that differs between the two only in rare
  states (the mutant's segment registers in a dropped tail) was paired, and
  the step failed. The registers left free are therefore renamed in the
  candidate's netlist, and a variant of the mutant resets them to other
  values than the idle ones, which the aligner does not read while idle,
  so that the simulation tells them apart at once.
- Invariants over the second stage were not decided where its registers
  differ between the two aligners in many bits at once: the lanes and
  ``s2_hi`` that a reset loads from each aligner's own rotation (not
  decided within 900 s with all 704 lane bits free). The variants therefore
  change the second stage in two small steps, each checked: a load without
  a step (only a reset makes one) stores fixed data bits and ``s2_first``,
  and then the rotation and ``s2_hi`` are taken as none without a step.
  After both, the second stage of design and mutant is equal in every state.

``tests/mutant_variants.py`` writes the variants; each differs from its
source only in values that are not read before they are written again, and
each is compared with its source. ``make mutant-relation-equivalence``
(``tools/mutant_chain.py``) runs the chain of eight checks below, each from
a reset held for six cycles with every input free after it, and passes only
if every link is proved. The hints of each link name the registers left
free, which only the stated invariants tie; the checker proves those
invariants with the rest and believes nothing in the hints.
``make mutant-relation-equivalence-fails`` runs link L3 on the mutant that
keeps dropping, and passes only if the checker finds the two different.

.. list-table:: ``make mutant-relation-equivalence`` at 6ffe9a2, 14 threads,
   900 s budget for each link
   :header-rows: 1
   :widths: 7 50 27 16

   * - link
     - compared, and the registers left free
     - result
     - time
   * - L0
     - the design's RTL, with its clock gates, against ``design``, its
       netlist with the clock gates as enables; the checker's own pairing
     - equivalent
     - 2 s
   * - L1
     - ``design`` against ``design_a`` (second-stage loads); the lanes'
       data bits and ``s2_first`` free (``aligner_stage2.lec``)
     - equivalent
     - 3.7 min
   * - L2
     - ``design_a`` against ``design_v`` (rotation); ``s2_hi`` free
       (``aligner_rotation.lec``)
     - equivalent
     - 2.7 min
   * - L3
     - ``design_v`` against ``mutant_v``, the mutant with both changes and
       the segment resets; the mode and the segment registers free
       (``aligner_mutant.lec``, the relation)
     - equivalent
     - 48 s
   * - L4
     - ``mutant_v`` against ``mutant_b`` (segment resets); the segment
       registers free (``aligner_idle.lec``)
     - equivalent
     - 9 s
   * - L5
     - ``mutant_b`` against ``mutant_a`` (rotation); ``s2_hi`` free
     - equivalent
     - 2 min
   * - L6
     - ``mutant_a`` against ``mutant`` (second-stage loads); the lanes'
       data bits and ``s2_first`` free
     - equivalent
     - 3.9 min
   * - L7
     - the mutant's RTL, with its clock gates, against ``mutant``
     - equivalent
     - 2 s
   * - L3, ``-fails``
     - the same with the mutant that keeps dropping
     - different (exit 1); the target passes
     - 1 min

``make mutant-relation-equivalence THREADS=6`` ran again at 4f9b0bc, after
the hint writer learned to name generate-block registers for the walker's
chain, and every link was again proved equivalent, in 20 min at six threads.

Every link was proved, and each is an equivalence of the unit's ports from
a reset, so the chain proves the mutant's unit equivalent to the design's:
its outputs to the segmenter and the payload buffer under their valid or
write enable, the ingress's outputs, and the idle flag ANDed with the
ingress's, for every input after a reset of six cycles, with ``scan_en`` at
0 as the interface document allows in use. The step from the unit to the
block's ports is the subject of section From the unit to the block. Before
the chain took this form, the links with the whole second stage free (all
704 lane bits) and the relation's link with ``s2_hi`` free gave no answer
within 900 s each; those runs are not in the table.

With ``scan_en`` high the RTL's clock gates are open, the queue head is
loaded in every cycle, and a dropped beat can reach the aligner in any mode.
The mutant then differs. The interface document allows ``scan_en`` only at 0
in use, so the proof holds it there.

From the unit to the block
^^^^^^^^^^^^^^^^^^^^^^^^^^

The chain proves the mutant's unit equal to the design's at the unit's ports.
The block's ports follow from it if the rest of the block (walker, template,
payload buffer, segmenter, merger, egress, register block and ``STATUS``)
reads the unit only as the chain compares it. ``tests/mutant_step.py``
writes a copy of ``rtl/tx_gso.sv`` in which the rest of the block reads the
ingress and the aligner through the masks of ``aligner_unit.sv``:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - outputs of the unit
     - as the rest of the block reads them in the copy
   * - ``wr_bank``, ``wr_addr``, ``wr_row``
     - zero while ``wr_en`` is low (``wr_row`` unmasked with ``--pass-row``)
   * - ``ent_kind``, ``ent_bank``, ``ent_rows``, ``ent_lanes``,
       ``ent_first``, ``ent_last``, ``ent_err``, ``ent_poison``
     - zero while ``ent_valid`` is low
   * - ``pay_sum``
     - zero while ``pay_valid`` is low
   * - the ingress's and the aligner's idle flags
     - their AND in place of the ingress's flag, 1 in place of the aligner's
   * - ``cap_*``, ``ev_*``, ``res_take``, ``wr_en``, ``ent_valid``,
       ``pay_valid``
     - unchanged

The script refuses a top in which another output of the ingress or the
aligner is read outside the unit, or the idle flags outside the AND that
sets ``STATUS.IDLE``, so the copy follows the RTL.

The step is taken in five links. Each is a claim of the checker's reset mode
(for every power-up of one design there is one of the other with the same
outputs after the reset, both ways) or gives one, so they chain by
transitivity:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - link
     - by
     - result
   * - 1. the block with the design's aligner against the copy with every
       mask but the one on ``wr_row``
     - ``make mutant-step-design``
     - equivalent
   * - 2. that copy against the copy with every mask
     - ``make payload-row-proof``, and the argument below
     - proved
   * - 3. the masked copy with the design's aligner against the masked
       copy with the mutant's
     - the chain, and the argument below
     - not proved, rests on two conditions read in the RTL
   * - 4. the masked copy with the mutant's aligner against the copy
       without the mask on ``wr_row``
     - ``make payload-row-proof``, as link 2
     - proved
   * - 5. that copy against the block with the mutant's aligner
     - ``make mutant-step-mutant``
     - equivalent

Links 1 and 5 compare the block's RTL, the reference, with the copy's
netlist from a reset of six cycles on both resets, with ``scan_en`` and
``test_mode`` at 0, the clock gates taken as the enables of their flops and
the registers without reset picked after the reset, as in the chain's links
to the RTL. Both sides take the macro wrappers of
``tests/cases/mutants/sram_write.sv``, which pass a macro its write data only
while ``ce`` and ``we`` are high. The wrappers rest on the macros storing
``wd_in`` only with ``ce_in`` and ``we_in`` high, as their models in
``tb/models/`` do. ``make mutant-step-equivalence-fails`` masks ``ev_sp_in``
with ``wr_en``, which loses super-packet counts that the register block
returns, and passes only if the checker finds a difference.

.. list-table:: Runs at 8391ef7 (RTL of 44ffc15, unchanged since), 4 threads
   :header-rows: 1
   :widths: 44 40 16

   * - run
     - result
     - time
   * - ``make mutant-step-design``
     - equivalent (exit 0)
     - 40 s
   * - ``make mutant-step-mutant``
     - equivalent (exit 0)
     - 41 s
   * - ``make mutant-step-equivalence-fails``
     - different at ``reg_rdata[0]`` (exit 1), the target passes
     - 9 min
   * - by hand: the same twin with ``ent_first`` masked by ``pay_valid``,
       a difference that only the egress shows, budget 900 s
     - no answer (exit 2)
     - 13 min
   * - by hand: ``ev_desc_err`` masked by ``wr_en``, 2 threads, budget
       600 s
     - no answer (exit 2)
     - 10 min

With ``wr_row`` masked as well, every form of links 1 and 5 that was tried
gave no answer (section Earlier runs with the write row masked). The
checker pairs the payload buffer's write register ``wdata_q`` by name in the
two, and a core reset loads it from ``wr_row`` through a gate enabled by
``wr_en | ~rst_n``, so the two registers differ until the next write. No
macro stores them before it, since ``we_q`` is cleared by the reset and set
only by a write, but the checker compares a macro's pins in every cycle and
did not find that relation. Links 2 and 4 prove it on the payload buffer
alone.

Links 2 and 4 differ only in the row that the payload buffer receives while
``wr_en`` is low. ``tests/cases/mutants/payload_row.sv`` runs two buffers
side by side from one power-up (every register equal, the write register
too), one fed ``wr_row`` and the other a row that equals it only while
``wr_en`` is high, every other input shared and ``scan_en`` free. Its macros
are stubs whose read register takes any value, and the harness assumes that
the two buffers' macros return equal data, because two equal macros that
receive equal pins return equal data, and the assertions below show the
pins equal in every earlier cycle.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - assertion
     - holds in every cycle
   * - ``state_held``
     - every register of the two but the write register is equal: the read
       pipeline, the macros' address, chip enable and write enable
       registers, and the read register
   * - ``row_held``
     - while either bank's write enable is set, the two write registers
       are equal
   * - ``outputs_held``
     - ``wr_ok`` and ``rd_row`` are equal

``tests/payload_proof.py`` replaces the clock gates by the enables of their
flops and writes the job. ``make payload-row-proof`` passes both the bounded
run of four cycles and induction of four steps (10 s at 6d4a0e6).
``make payload-row-proof-fails`` runs the same on
``tests/cases/mutants/payload_we_read.patch``, in which a read of one bank
sets the other's write enable, and passes only if ``row_held`` fails in the
bounded run (2 s). Since the two buffers return the same from every common
state under every input sequence, the two copies of the block, started from
one power-up, stay in the same state but for the write register and give
the same ports in every cycle. Each is therefore equal to the other in the
checker's reset mode, with the same power-up picked for both.

Link 3 is the chain's claim carried to the block. The two masked copies
are the same rest of the block around the design's and the mutant's masked
unit. Start the two with the rest in one state and the units in states
that the chain pairs. While the unit's inputs agree, the chain gives equal
masked outputs from the seventh cycle on. The rest then reads the same in
both and returns the same, so by induction over the cycles the unit's
inputs and the block's ports agree. The chain's claim holds only from the
unit's own reset and compares nothing during it, so the induction needs two
more conditions, which no check covers:

- The unit's reset must start in the first cycle. The chain holds the
  unit's ``rst_n`` low from its first cycle, while the block passes its reset
  to the units through the two retiming flops of ``gso_reset_sync``, which
  have no reset. The unit's reset starts in the first cycle only when these
  flops power up low. Otherwise the unit runs for one or two cycles first.
- During those six cycles the rest of the block must return the same to the
  unit and keep nothing that it reads later of what the unit drove. Its
  outputs to the unit come from registers that the core reset clears, and
  ``walk_need`` and ``walk_hmin`` from the walker's state, which is idle.
  The walker's window rows, which are clocked through gates that the reset
  opens, its super-packet fields, which load on ``sp_take``, and the payload
  buffer's write register do take what the unit drives. Each of them is
  written again before it is read.

Both conditions were read in the RTL, not proved. ``make
mutant-block-equivalence`` puts link 3 to the checker with the block's own
reset path: ``tools/mutant_block_chain.py`` places each aligner of the
chain, with the ingress, in the masked copy of the block's top, replaces
every clock gate of the block by the enable of its flops, synthesizes each
copy, and runs the chain's eight links on the copies (B0 to B7, the links L0
to L7 of the chain), every register outside the unit mapped to its namesake
and both resets held for six cycles.

.. list-table:: Runs of the block's chain on the RTL of 44ffc15, 4 threads
   :header-rows: 1
   :widths: 46 38 16

   * - run
     - result
     - time
   * - B3 in a first form of the script: the rest with its clock gates,
       synthesis with the block's constraints, budget 1,800 s
     - no answer (exit 2), with ``u_aligner.mode`` the point that differs
     - 13 min
   * - B1, the same
     - no answer. The enables of the rest's clock gates were not decided
     - 18 min
   * - B1 and B3, every clock gate of the block replaced by its enable,
       constraints as before
     - no answer in both. Every goal of the step was proved under the
       hints, and no relation was found
     - 16 min, 14 min
   * - B1 and B3, the same with synthesis without constraints
       as in the chain, as committed (``tools/synth_unit.tcl``)
     - no answer in both, as above
     - 13 min, 12 min
   * - B1 as committed, with the registers that no reset sets powered up
       alike in both
     - no answer, as above
     - 12 min
   * - ``make mutant-block-equivalence`` at 8a90e65, budget 900 s
     - B0 equivalent, B1 no answer; stopped during B2
     - 2 min, 12 min
   * - B7 at 8a90e65
     - equivalent
     - 2 min
   * - B2, B4, B5 and B6
     - not run
     - 

With every gate replaced, the checker proved every goal of the induction
step under the hints in each link between netlists (55,269 goals in B1),
and then reported that no relation between the registers was found. The
checker's listing of the open goals for B1 (1,200 s) left seven bits of the
aligner's ``part_q`` undecided in the step. Synthesis without constraints,
which keeps the two netlists of a link closer in form, changed nothing, and
neither did registers without reset powered up alike in both designs, so
the failure does not come from such registers powering up differently. The checker's
listing of what the reset sets gives 2,355 registers that no reset sets and
a port can show within 32 cycles, among them the segmenter's stored header
fields, and the run of B1 ended with 1,410 registers reported without a
partner. The target is a listed miss and is not run in CI.

The cause lies in the reset path. ``make mutant-relation-reset-sync`` runs
the unit's chain with the unit's ``rst_n`` taken through the block's core
reset synchronizer (``u_rst_core``, ``test_mode`` at 0), which drives the
ingress's and the aligner's resets as in the block. The links then give the
same reports as the block's chain: L1 and L3 give no answer, L1 with every
goal of the step proved and no relation found, and L3 with the relation
false for the aligner's ``rot`` in a state that no run reaches.

.. list-table:: make mutant-relation-reset-sync (the script of e36e5bd), 6 threads, budget 1,800 s
   :header-rows: 1
   :widths: 20 64 16

   * - link
     - result
     - without the synchronizer
   * - L0, L2, L4 to L7
     - equivalent
     - equivalent
   * - L1
     - no answer: every goal of the step proved, no relation found
     - equivalent
   * - L3
     - no answer: the relation false for ``u_aligner.rot`` in a state that
       no run reaches
     - equivalent

The whole chain took 53 minutes. The retiming flops of the synchronizer
have no reset, so they can power up high and let the unit run for one or two
cycles before its reset starts, which is the first condition above. In those
cycles registers that no reset sets can take values that a map of each
register to its namesake does not allow for. That was a first reading of the
reports, and the runs below on the length of the reset speak against it as
the whole cause.

Within the block's rules a longer reset only adds cycles of the same core
reset: with ``rst_n`` held low for N cycles the unit's reset is sampled on at
least N + 2 clock edges, after at most two edges of running from its power-up.
The links were therefore run by hand with the unit's ``rst_n`` held low for
more cycles than six, on the same RTL (44ffc15) and hints. ``make
mutant-relation-reset-sync MUTANT_RESET_CYCLES=N`` runs the whole chain so,
in ``build/mutant/chain_syncN``, and the script's ``--links`` picks links.

.. list-table:: Runs of the unit's chain with the reset synchronizer, by
   length of the reset, budget 1,800 s unless given
   :header-rows: 1
   :widths: 48 38 14

   * - run
     - result
     - time
   * - L1, 7 cycles, 4 threads (two runs)
     - equivalent (exit 0), both times
     - 7 min, 21 min
   * - L1, 7 cycles, 8 threads, in the whole chain below
     - no answer: the checker's memory budget of 8 GB ran out
     - 12 min
   * - L1, 8 cycles and 9 cycles, budget 700 s
     - no answer, both
     - not recorded
   * - L1, 10 cycles
     - equivalent (exit 0)
     - 4 min
   * - L1, 6 cycles, the registers that no reset sets powered up alike in
       both
     - no answer, as with them free
     - not recorded
   * - L3, 7 cycles, 8 threads and 4 threads
     - no answer, both: every goal of the step proved under the hints, the
       start of the relation not shown, and the relation then false for
       ``u_aligner.rot`` in a state that no run reaches
     - 13 min, 16 min
   * - L3, 10 cycles
     - no answer, as at 7 cycles
     - not recorded
   * - L3, 6 cycles, budget 3,600 s with a larger share of it for the
       search of a relation
     - no answer: the memory budget of 8 GB ran out
     - not recorded
   * - the whole chain, 7 cycles, 8 threads
     - L0, L2, L4, L5 and L7 equivalent; L1 and L6, the two links of the
       second stage's loads, no answer as the memory budget ran out; L3 no
       answer
     - 68 min
   * - B1 of the block's chain, 6 cycles (as committed, 4 threads,
       budget 1,500 s), 7 cycles and 10 cycles
     - no answer in all three: every goal of the step proved (55,269), no
       relation found, 1,410 registers without a partner (the second
       stage's registers that the hints leave free among them)
     - 17 min at 6 cycles

The checker's answer depends on the length of the reset and on the thread
count, and not in order: L1 is proved at 7 and 10 cycles and not at 6, 8
or 9, and at 7 cycles with four threads but not with eight, where L6 too
ran out of memory. A longer reset only adds cycles of reset before the
same comparison, and the thread count changes nothing that is compared, so
these answers come from the checker's search for the start of the
relation, not from the designs. L3, the link that carries the mutant's relation, gave no
answer at any length tried.

Two further runs tried to take the retiming flops out of the question. With
the flops given an asynchronous set by ``rst_n``, so that the unit's reset
starts in the first cycle, L1 at six cycles gave no answer (stopped after
21 min) and L3 at 10 cycles the same answer as above. Such a synchronizer
is not the block's, though: the unit with it, compared with the unit with
the real one, is different at the ``idle`` output 13 cycles into a run with a
second reset, which the variant starts two cycles earlier. So it cannot stand
in for the first condition. The checker's listing of what the reset sets
gives the same registers and values for ``design_v`` and ``mutant_v`` with
the synchronizer, but for the segment registers' reset values, which
``mutant_v`` changes on purpose.

The RTL was read once more for the cycles before the core reset. In the
one or two cycles between ``rst_n`` falling and the core reset, ``in_tready``
is already low at the port, but the ingress's internal ``accept``
(``in_tvalid & in_tready_q``) is not gated by the synchronizer's output, so a
beat offered then is taken into the ingress and captured for the walker's
window. The core reset then clears the ingress, the event flags and the
counters of the register block (``gso_regs.sv`` resets them with
``core_rst_n``), and the window rows so loaded are among the registers of
the second condition, written again before they are read. So, given that
condition, no port shows such a beat.

The step from the unit to the block's ports is therefore proved in links 1,
2, 4 and 5, and link 3 rests on the chain and the two conditions above,
neither of which a check has proved for any length of the reset, nor in
the form of the section below. The aligner mutant is proved equivalent at
its unit's ports, and at the block's ports only up to those two
conditions, which the sections below narrow to the segmenter's reset
insensitivity.

Power-ups alike
"""""""""""""""

Every claim above lets the two designs power up differently: for each
power-up of one there is one of the other. In the block the rest powers up
once and sees whatever the unit drives during the reset, so link 3 would
follow from a chain whose links hold from power-ups that are alike, together
with a unit that drives the same in both during the reset. Both were put to
the checker on the RTL of 44ffc15, with the scripts of c61144f:

- ``make mutant-unit-in-reset`` compares the design's unit netlist with the
  mutant's register by register from the first cycle, with ``rst_n`` held
  low in every cycle. It passes: while the unit's reset is held the two
  units are the same machine, as the RTL says, since the mutated line feeds
  only ``mode_n`` and the reset loads ``mode`` with ``M_IDLE`` in its place
  (``gso_aligner.sv``, the first stage's registers). Its twin, ``make
  mutant-unit-in-reset-fails``, frees ``rst_n`` and passes only if the
  checker finds the two different, which it does at ``mode``. Both run in
  CI, in seconds.
- ``make mutant-relation-coupled`` runs the chain's eight links with the
  checker's claim from any two power-ups alike in the registers it pairs
  (``--unset=coupled`` of ``tools/mutant_chain.py``). L0 and L7 take as
  reference the netlists' own sources, with the clock gates replaced by
  enables: against the RTL as written, L0 gave no answer, because the
  clock gates' latches have no partner in the netlist. ``make
  mutant-relation-coupled-fails`` runs L3 so on the mutant that keeps
  dropping and passes only if the checker finds it different (exit 1, in
  under a minute).

.. list-table:: ``make mutant-relation-coupled`` at c61144f (RTL of 44ffc15),
   6 threads, budget 900 s for each link
   :header-rows: 1
   :widths: 14 62 24

   * - link
     - result
     - time
   * - L0, L7
     - equivalent
     - 1 s, 3 s
   * - L3
     - equivalent
     - 66 s
   * - L4
     - equivalent
     - 22 s
   * - L1, L2, L5, L6
     - no answer (exit 2): no relation between the registers found; the
       target fails
     - 11 to 12 min each
   * - L1 and L2 again by hand, 4 threads, budget 2,700 s
     - no answer, as above, after a search of 1,352 s and 1,223 s
     - 22 min, 20 min

Other runs of the same kind, made by hand at 4 threads, gave no answer: L1
and L3 with the reset synchronizer in front of the unit, six cycles of
reset, from power-ups alike; B1 and B3 of the block's chain from power-ups
alike; L1 to L6 merged into one link from the design to the mutant, from
power-ups alike; and the unit with the synchronizer against itself, design
and mutant each, from any two power-ups (the checker's ``unseen`` form,
which would show that nothing a power-up leaves survives the reset). For
that unit the checker's listing of what the reset sets gives 2,832
registers that no reset sets and none that a port can show within 32
cycles, which is a bounded listing, not a proof.

So the relation link L3, the mutant's own, and the two units' sameness
during the reset are proved from power-ups alike, and the links of the
second stage's loads and rotation are not. Were the whole chain proved in
that form, a golden powered up like the candidate would meet the second
condition wherever the first holds, since the two units would then drive
the same in every cycle of the reset. The first would still need the
retiming flops powered up low, as in a start from zeros, and links 1 and 5
would be needed in the same form. The two conditions therefore stay as
they were.

The reset window from power-ups alike
"""""""""""""""""""""""""""""""""""""

The two conditions concern the cycles before the core reset ends, and the
checker gave no answer on every form of the chain that takes the block's
reset path. ``tests/reset_window.py`` puts those cycles to an open bounded
check instead (Yosys and SymbiYosys with Yices), on the whole block. One copy
of the block stands for the design and the mutant together: line 246 reads
``(hd_last | 1'bx)``, an unknown exactly where the two differ, and Yosys's
``xprop`` pass encodes every unknown as a flag in two-valued logic. Every
register powers up in any defined state, the same in both designs, the
retiming flops of the three reset synchronizers included, so the units may
run for up to two cycles before their reset starts. A bit whose flag can be
set is a bit that may differ between the design's block and the mutant's.
``rst_n`` and ``reg_rst_n`` are low for the first six cycles, every other
input is defined and free, ``test_mode`` and ``scan_en`` are 0, and the
checks run to cycle 10, the first cycle in which the core reset is high
again. The model differs from the block in these points, each stated in the
script: the clock gates are replaced by the enables of their flops,
``reg_clk`` is ``clk``, the two asynchronous stages of each synchronizer are
flops whose output the reset clears at once
(``tests/cases/window/reset_sync_formal.sv``), and the SRAMs are stubs whose
read register takes any defined value on a read and which keep nothing
written (``tests/cases/window/sram_stubs.sv``), so that the check asserts
instead that every pin is defined.

.. list-table:: Runs of the jobs that ``tests/reset_window.py`` writes, by
   hand with ``sby -f`` (the make targets named run the same jobs), on the
   RTL of 44ffc15, one thread each
   :header-rows: 1
   :widths: 40 44 16

   * - run
     - result
     - time
   * - ``make reset-window``: every output port, and the chip enable, write
       enable and address of all 21 SRAMs and their write data while written,
       defined in every cycle from 0 to 10 (93 assertions)
     - pass: none can differ
     - 10 min
   * - ``make reset-window-fails``, first run: the aligner's ``mode``
       defined in cycles 0 to 2
     - fails at step 1, as it must: the unknown of line 246 is live
     - 1 min
   * - ``make reset-window-fails``, second run: the window run on a block
       whose ``in_tready`` is not gated by the reset's immediate assertion
     - fails at ``in_tready``, as it must
     - 4 min
   * - ``make reset-window-registers``, the 455 registers of the block in one
       job
     - stopped after 68 min with 288 failed assertions listed and the run
       not at its end; the split below stands in for it
     - 68 min
   * - the same split by unit (``registers_UNIT.sby``, eleven jobs side by
       side), each run to its end
     - ingress (24 registers), egress (9), payload buffer (29), register
       block (31), template (10) and the top's three: none can differ.
       Aligner: 66 of 107 may differ, the 64 lanes of its carry row,
       ``carry_err`` and ``part_q``. Walker: 73 of 102, its window reads,
       decode fields, field and mask registers and super-packet fields.
       Segmenter: 29 of 131, its entry's stored fields (``set_*``,
       ``e_*``, ``ics_*``). Merger: 1 of 9, ``w_hdr``
     - 2 to 52 min

So from any power-up alike in the two blocks, whatever the retiming flops
power up as, no port and no SRAM pin differs up to the end of the core
reset, and the SRAMs' contents are still alike then. The first condition
above is not needed for that. A first form of the window check also asserted
that the rest returns the same to the unit in every cycle. It failed in
cycle 2 at ``res_valid``. In its trace the unit runs from a power-up in
``M_SEG`` with a dropped beat that is not the last at the head of the queue
and the retiming flops high; the mutant is idle in cycle 1 and the design
still in ``M_SEG``, and the walker's result flag differs in cycle 2, the
first cycle of the unit's reset, until the core reset clears it at the next
edge.
What the rest returns during the reset matters only through the registers
it leaves, which the register run lists, so that assertion was dropped.
So at the end of the reset the two blocks may differ only in those 169
registers, all data that the reset leaves as it is, and not in any register
that a reset sets (the split jobs are written by the script beside
``registers.sby`` and were run by hand with ``sby -f``; each log names the
failed assertions, which ``registers_UNIT_checks.txt`` maps to registers).
Link 3 then needs two things that no
check has shown: that those registers are written again before they are
read, which the second condition above says and which was read in the RTL,
not proved; and that the two units, from states that agree outside those
registers, give the same masked outputs, which is the chain from power-ups
alike, whose four second-stage links gave no answer. The reset window
itself is now proved rather than read, and the first condition is no
longer needed, but link 3 stays open.

Two first forms of the model were wrong and their runs are not counted
here. In the first, Yosys's ``setundef`` pass turned the unknown of line 246
into a free defined value, so nothing could differ (a check of ``mode``
as in ``make reset-window-fails`` passed on it, which showed the fault). In
the second, the stubs' read data was an undriven net, which the encoding
reads as unknown, so the stubs' read registers and what they feed were
listed as differing. The stubs now take their read data from inputs of
the harness.

The design's unit was also put to the checker against itself, from any two
power-ups and without the synchronizer, the design's and the mutant's unit
each (the ``unseen`` form of the section above, 4 threads, budget 2,700 s):
both gave no answer after 24 min, with no relation between the registers
found.

Reset insensitivity by unit
"""""""""""""""""""""""""""

What link 3 needs after the reset window can be put as a property of each
unit alone: what a unit drives after its reset depends neither on what it
powered up with nor on what its inputs did during the reset.
``tests/unseen.py`` checks that property one unit at a time with open tools.
Yosys's ``sim`` pass runs the unit through six cycles of reset with every
input but the reset unknown and writes the state after it back as the flops'
initial values, so that every register the reset leaves unknown starts
unknown, and the ``xprop`` pass encodes the unknowns as in the reset window.
From there every input is defined and free, the synchronous resets too, so
later resets are covered, and the check asserts every output defined in
every cycle. A signal that its producer drives and its reader reads only
under a valid is a contract: the producer's check asserts it defined under
the valid, and the reader's check takes it as unknown without it.

.. list-table:: Contracts between units
   :header-rows: 1
   :widths: 36 20 44

   * - signals
     - valid
     - from, to
   * - ``wr_bank``, ``wr_addr``, ``wr_row``
     - ``wr_en``
     - aligner to payload buffer
   * - ``ent_kind`` to ``ent_poison``
     - ``ent_valid``
     - aligner to segmenter
   * - ``pay_sum``
     - ``pay_valid``
     - aligner to segmenter
   * - ``tw_addr``, ``tw_data``, ``tw_par``
     - ``tw_load``
     - walker to template
   * - ``rec_*`` but ``rec_valid``
     - ``rec_valid``
     - walker to segmenter
   * - ``tr_addr``, and ``rd_addr`` at the readers
     - ``tr_issue``, ``rd_issue``
     - segmenter to template and payload buffer

The first three rows are the masks of section From the unit to the block, so
the readers' checks show at the block what links 2 and 4 show there.

The aligner's unit, the design's and the mutant's (``aligner_unit.sv``, whose
masked outputs hold the contracts), starts with every register that the reset
leaves unknown. The other units start with only the registers that may differ
between the two blocks at the end of the core reset unknown (``--differ``),
and every other register in any defined state, alike in both.
``tests/cases/unseen/differ.txt`` lists them, written by ``make
unseen-differ`` from the reset window's register runs: 73 in the walker, 29
in the segmenter, and the segmenter's output register ``w_hdr``, which the
window's runs name after the merger. The split runs of the other units found
none. Invariants that strengthen the induction are written into a unit's copy
from ``tests/cases/unseen/MODULE.svh``: each is a wire ``inv_*``, asserted
defined like an output, of the form "this register is defined wherever that
valid holds".

.. list-table:: Runs of ``make unseen-unit``, ``make unseen-quick`` and
   ``make unseen-fails`` on the RTL of 44ffc15, one thread each
   :header-rows: 1
   :widths: 34 16 34 16

   * - unit
     - unknowns
     - result
     - time
   * - aligner's unit, the design's, k-induction (af1f0ef)
     - all
     - pass
     - 20 min
   * - aligner's unit, the mutant's, k-induction (af1f0ef)
     - all
     - pass
     - 18 min
   * - walker, k-induction (daf1b3e)
     - differ.txt
     - pass
     - 4 min
   * - segmenter, first set of invariants, k-induction (94a78f0)
     - differ.txt
     - fails in the base case at ``w_hdr``, see below
     - 30 s
   * - template, payload buffer, merger, egress, register block,
       property directed reachability (``make unseen-quick``, in CI)
     - differ.txt (none of theirs)
     - pass, each
     - 1 min in all
   * - ``make unseen-fails`` (in CI): the payload buffer with
       ``payload_we_read.patch``, and the walker with
       ``walker_hmin_idle.patch``, whose idle header bound reads the
       super-packet's MSS
     - differ.txt
     - both fail, at a macro's ``we_in`` and at ``walk_hmin``, as they must
     - 1.5 min

A first version of the script made the registers of ``differ.txt`` start in
a defined state after all, because the pass that lets the other registers
power up in any state took them too. The differing runs made with it proved
less than they said and are not counted. The flags of those registers are now
set after the encoding, and the walker's fault shows it.

The aligner's unit needs the invariants of ``gso_ingress.svh`` and
``gso_aligner.svh``: every register that the reset sets is defined, the
queue's entries below its count, the step's lanes where their valid bit is
set, the carry lanes where the carry mask marks them, and the row's partial
sums while the third stage holds them. The walker's say that the super-packet
and field registers are defined outside idle, the read bytes below the read
length, the bounds in the states that read them, and the sums under their
valids. Two of them, on the window rows and on ``rs_q``, hold only because
those registers are not in ``differ.txt``. In the mode with every unknown the
walker fails there, and a four-state simulation by the same check showed why:
a super-packet that ends short of its descriptor's length after a long walk
loads the template from a window row that was last written during the reset.
The rows are alike in the two blocks, so this does not bear on the mutant,
and whether such a frame leaves the block was not assessed.

The segmenter's check fails. Its inputs are free in every cycle, and several
of its failures come from sequences that its producers never send:
``rec_valid`` that falls before ``rec_take``, an entry while the queue is
full, ``sums_soon`` without ``rec_sok`` in the next cycle, and header
lengths outside the interface's range. Those need contracts that the walker's
and the aligner's checks prove. In reachable traces its outputs ``w_hdr``,
``w_hb`` and ``w_poison`` carry values of the reset while ``w_valid`` is low,
and the merger reads them then. With contracts on them and on the merger's
outputs under ``m_valid`` (tried by hand, not kept), the merger's check
passes and the egress's fails at ``out_tdata`` and ``out_tpar``: a later reset
loads the egress's output register from the merger while ``m_valid`` is low,
so the port would show such a value while ``out_tvalid`` is low. Whether the
two blocks can differ there, at the data of an invalid beat, is open, and so
is the segmenter's check.

With every check passed, link 3 would follow from the reset window, the chain
and these checks. From power-ups alike, the two blocks drive the same ports
up to cycle 10, and in cycle 10 they differ at most in the registers of
``differ.txt`` and in the aligner's unit. From cycle 10 on every unit is out
of reset and drives the same in both blocks wherever it is read, as long as
its inputs are the same wherever they are read: the aligner's unit because
the chain gives a pair of power-ups of the design's and the mutant's unit with
the same masked outputs for every input sequence, and its two checks make
those outputs independent of the power-up and of the inputs during the reset;
the other units because the registers in which the blocks differ are unknown
in their checks. By induction over the cycles the ports agree. The induction
over the units and the lines of ``tx_gso.sv`` between them (``STATUS``'s idle
register and the AND that feeds it, and the reset synchronizers) were read in
the RTL, not checked. Every model ties ``reg_clk`` to ``clk`` and replaces the
clock gates by enables and the SRAMs by stubs. So link 3 now rests on the
segmenter's check, which fails, and on that reading.

Earlier runs with the write row masked
""""""""""""""""""""""""""""""""""""""

Before ``--pass-row``, links 1 and 5 compared the block with the copy that
masks ``wr_row`` as well, and ``make mutant-step-equivalence-fails`` masked
``ent_first`` with ``pay_valid``:

.. list-table:: Runs on the RTL of 44ffc15, 4 threads
   :header-rows: 1
   :widths: 44 40 16

   * - run
     - result
     - time
   * - ``make mutant-step-equivalence-fails`` at 87d03fa, budget 900 s
     - no answer (exit 2), the target fails. The 576 bits of ``wdata_q``
       and four further points differ, and no run was found in which the
       ports differ
     - 13 min
   * - ``make -k mutant-step-equivalence`` at 27dd7d7, budget 900 s, the
       design's aligner
     - no answer (exit 2), the target fails, at the same 576 points
     - 12 min
   * - the same, the mutant's aligner
     - no answer (exit 2), the target fails, at the 576 bits of
       ``wdata_q``
     - 12 min
   * - by hand: the block's RTL against its own netlist, both with the
       wrappers, in the job of the target
     - equivalent
     - 24 s
   * - by hand: the design's pair compared from any power-up instead of
       from the reset (the checker's replace mode), budget 900 s
     - no answer, the same 576 points differ
     - 13 min
   * - by hand: the same with the invariant that the two write registers
       are equal while ``we_q`` is set, given as a hint
     - no answer. The hint's relation, with the other registers paired by
       the synthesis stages, fails in states that no run reaches
     - 13 min
   * - by hand: the payload buffer alone, with and without the masks, from
       any power-up, without and then with that invariant
     - no answer in either
     - 4 min, 32 s
   * - by hand: a copy that passes ``wr_row`` while ``wr_en`` is high or the
       core reset is asserted, so that the two write registers hold the same
       in every state, without the wrappers, in the job of the target
     - no answer, the same 576 points differ
     - 13 min
   * - by hand: the copy of ``tests/mutant_step.py --reset-gate``, which
       also reads every output of the unit as zero during a core reset,
       against the block in the job of ``mutant-equivalence``, budget
       1,500 s
     - no answer. 2,451 points differ, with the walker's super-packet
       length among the suspects
     - 19 min

Every run without an answer but the last stopped at ``wdata_q``. The
relation that holds there, equal whenever a write is pending, is what
``make payload-row-proof`` proves on the payload buffer. The checker did
not find it, and did not prove it as a hint.

Walker mutant
~~~~~~~~~~~~~

Sign-off's report gives the walker mutant as number 108 of the control draw
of base-18 (``mutants/mutants.csv``)::

    rtl/gso_walker.sv:692: 'state == W_DEC' stuck at 1 as the condition of
    'if (state == W_DEC) begin', in the logic of u_walker.b_d2_hi

The draw changes the load enable of ``b_d2_hi`` alone, so that register is
loaded in every cycle while the other bounds of the same block keep the
decode condition. In sign-off's mutated netlist (``mutants/mutated.v``) the
select of mutant 108 is ORed into the decode condition of one 8-bit register,
whose next value is another register plus the complement of a one-bit
register shifted by three, the form of ``f_din + (f_v4 ? 0 : 8)``. ``tests/cases/mutants/walker_d2_every.patch`` holds this
change in RTL form: the load of ``b_d2_hi`` is moved out of the block into a
process of its own under ``if (1'b1)``. ``walker_d2_wrong.patch`` makes the
same move and loads ``f_din + 8`` after inner IPv4 as well, a bound that is
wrong for every walk with inner IPv4, so the checks below must find it
different. ``python3 tests/gen_mutants.py`` writes both patches.

Why no run can tell them apart
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bound is read in one place, the class mask ``m_d``, and the mask is
latched into ``mask_q`` only by ``prep_issue``. ``prep_issue`` needs
``rec_push``, which is raised in ``W_RES`` only, or the state ``W_PREP``.
``f_din`` and ``f_v4`` are written in two places:

- at ``sp_take``, which needs ``W_IDLE``,
- at a decode of inner IPv4, inner IPv6 or an inner routing header. None of
  these is a final header, and the update is barred by the depth limit, by
  a header that ends past the window or the length, and by a problem, so a
  decode that writes them always goes on with the walk to ``W_READ``.

``W_RES`` is entered only from a decode that stops the walk, and ``W_PREP``
only from ``W_RES``. In both states no first beat is taken and nothing is
decoded. So in ``W_RES`` and ``W_PREP`` the design holds the bound it loaded
at the last decode, the mutant holds the bound it loaded in the cycle before,
and both equal ``f_din`` plus 8 words for inner IPv6. A reset returns the
walker to ``W_IDLE``. The errors that ``INJECT`` asks for flip a parity bit
of a template row or a record and nothing else, dropped beats are never
taken as a first beat, and a walk under
``CTRL.PASS_ALL`` ends as pass whole and issues no row. None of them reaches
``W_RES`` or ``W_PREP`` by another path.

The walker with the mutant passes all twelve runs of the bench, and with the
wrong bound it fails four of them. The runs were made by hand in the
simulator at 0f6c545, each patch applied to a copy of the walker (12 s for
the 24 runs):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - walker
     - result of the twelve runs
   * - design
     - every run prints ``BENCH PASS``
   * - ``walker_d2_every.patch``
     - every run prints ``BENCH PASS``
   * - ``walker_d2_wrong.patch``
     - ``chains``, ``random``, ``short`` and ``descerr`` fail, the first with
       ``BENCH FAIL chains: egress beat 318 differs in data (case chains,
       cycle 517)``; the other eight pass

Invariant of the walker
^^^^^^^^^^^^^^^^^^^^^^^

``tests/cases/mutants/walker_invariants.sv`` asserts the bound on one walker:
in ``W_RES`` and ``W_PREP``, ``b_d2_hi`` equals ``f_din + (f_v4 ? 0 : 8)``.
``tests/walker_proof.py`` replaces the clock gates by the enables of their
flops, as for the aligner, and leaves out the walker's two concurrent
assertions, which the formal front end does not read. ``make
walker-invariants`` runs a bounded check of four cycles from the reset and
one-step induction, on the design and on the mutant, which proves the
assertion for every reachable state of each. ``make walker-invariants-fails``
runs a bounded check of 20 cycles on the walker with the wrong bound and
passes only if it fails. Both targets run in CI, as does
``make walker-relation-equivalence``.

The checker with a written relation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make walker-relation-equivalence`` (``tools/walker_chain.py``) runs three
checks on the walker alone (top ``gso_walker``, clock gates kept as cells),
each from a reset of one cycle with every input free after it, ``scan_en``
and ``rst_n`` included. The walker's outputs are compared unmasked.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - link
     - compared
     - relation
   * - L0
     - the design's RTL against its netlist
     - the checker's own pairing, with the synthesis stages as hints
   * - L1
     - the design's netlist against the mutant's, ``b_d2_hi`` left free
       (``tools/walker_mutant.lec``)
     - the bound invariant above in each walker, every other register paired
       by name, and both walkers powering up with the same ``b_d2_hi``
   * - L2
     - the mutant's RTL against its netlist
     - as L0

The power-up term is needed because ``b_d2_hi`` has no reset, and in the
first cycle of a reset, with the state still as it powered up,
``prep_issue`` can load ``mask_q`` from it. The checker's claim lets either
design power up as the other, so the term is a choice that the claim allows,
and the checker proves the rest from it. Without it, L1 proved every goal of
the induction step but not the start of the relation, and gave no answer in
14.5 minutes. An earlier run, whose hints named the window rows in a form
that the checker refuses, gave no answer in 13 minutes without reading them.

``make walker-relation-equivalence-fails`` runs L1 on the walker with the
wrong bound. It passes if the checker finds the two different, or if it
gives no answer and lists the relation's invariant on the mutant's bound as
false, which is what it does. The checker did not find the difference
itself, since no run of its own reached a walk of seven headers. The 20-cycle
bounded check above reaches the wrong bound in ``W_RES``, and the bench finds
the difference at the block's ports.

.. list-table:: Runs at b595489, three threads on three cores
   :header-rows: 1
   :widths: 40 40 20

   * - run
     - result
     - time
   * - ``make walker-invariants``
     - pass: the bounded checks pass and both inductions pass
     - 10 s
   * - ``make walker-invariants-fails``
     - ``bound_held`` fails at step 16, after a walk of seven headers with
       inner IPv4 into ``W_RES``; the target passes
     - 6 s
   * - ``make walker-relation-equivalence``
     - L0, L1 and L2 equivalent (exit 0)
     - 49 s (15, 9 and 13 s)
   * - ``make walker-relation-equivalence-fails``, budget 300 s
     - no answer (exit 2) with the invariant on the mutant's bound false
       under the relation; the target passes
     - 4.8 min

The same twin with a budget of 900 s, at 0f6c545, gave the same answer in
14 minutes.

Every link was proved, and each is an equivalence of the walker's ports
from a reset, so the chain proves the mutant's walker equivalent to the
design's for every input after a reset, with ``scan_en`` free. ``u_walker``
is the block's only walker, and every other unit is the same in both
designs, so no output needs a mask. The step from the walker's ports to the
block's rests on the walker starting from a core reset (``core_rst_n``, the
retimed output of ``u_rst_core``), as the checker's claim does. That step is
read, not proved.

Final revision bench
--------------------

The bench of the final revision is ``tb/tx_gso_tb.sv`` with
``eco/final_tb.patch`` applied. ``make revision-sources REVISION=final``
copies ``rtl/`` and ``tb/`` to ``build/final/src/``, applies
``eco/final_rtl.patch`` and ``eco/final_tb.patch`` there, and
``design_final.json`` names that copy for sign-off. The bench keeps the
twelve runs of the base bench, with the same plusargs, and adds the final
cases to them. Every base case therefore also runs on the final revision,
where it must give the egress beats and counters of base. The patch makes
these changes and no others:

- ``ID`` must read 0x6750_0C02 (0x6750_1002 and 0x6750_1402 with
  ``HDR_BYTES`` set to 256 and 320). It is read once after the power-on reset of
  every run and again after the core reset before every case.
- The ``workload`` run sends ``workload`` and then ``jumbo_workload``, and
  holds both to ``segment_cycles`` 25 and ``header_latency`` 8. It prints
  ``FIGURE segment_cycles`` and ``FIGURE header_latency`` once, as the
  larger value of the two cases, before it fails on any bound.
- A final case can be run alone with ``+test=`` and its name.
  ``+test=jumbo_longest`` runs both ``jumbo_longest`` cases.

.. list-table:: Cases added to the runs
   :header-rows: 1
   :widths: 28 44 28

   * - run
     - cases added after the base cases
     - design review items
   * - ``+test=workload``
     - ``jumbo_workload``
     - F-2
   * - ``+test=chains``
     - ``jumbo_chains``, ``jumbo_example``
     - F-4
   * - ``+test=random +seed=1``
     - ``jumbo_example`` with random ``out_tready``
     -
   * - ``+test=passwhole``, ``+test=passwhole +ready=random +seed=2``
     - ``jumbo_passall``, with ``CTRL.PASS_ALL`` = 1
     -
   * - ``+test=descerr``
     - ``jumbo_errors``, ``jumbo_option_order``, ``jumbo_longest``,
       ``jumbo_longest_9000``
     - F-1, F-3, F-4, F-7, F-9
   * - ``+test=parity``
     - ``jumbo_parity``, with ``INJECT`` = 2
     - F-5, F-6
   * - ``+test=short``, ``flags``, ``core_reset``, ``reg_reset``,
       ``reg_cross``
     - none
     - F-9 (``ID``)

Final cases
~~~~~~~~~~~

The cases are those of the Final revision plan, section Verification, and
are listed in ``tests/cases/index.rst``. Every flagged super-packet holds
more than 65,535 + ``J`` bytes, so a flagged case takes about 0.35 MB of
vectors for each one it sends.

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 20

   * - case
     - contents
     - MB
     - design review items
   * - ``jumbo_example``
     - the worked example at ``mss`` 1,344 (149 segments) and 9,000 (23
       segments), its sequence number wrapping in the last segments
     - 2.2
     -
   * - ``jumbo_workload``
     - a 16-segment reference super-packet, then back-to-back 200,000-byte
       jumbograms, two at ``mss`` 1,344 and two at 9,000, with
       ``out_tready`` high
     - 4.6
     - F-2
   * - ``jumbo_chains``
     - ten chains, ``J`` from 124 to 156, ``H`` from 152 to 192, 12 headers
       with the hop-by-hop header, inner routing, destination options and
       hop-by-hop headers behind ``J``, an outer routing header's final
       destination, ``mss`` 536 to 9,000 with odd ones, every legal
       combination of checksum flags
     - 3.9
     - F-4
   * - ``jumbo_longest``
     - 524,480 bytes at ``mss`` 64, 8,193 segments, the sequence number
       wrapping at segment 1,024
     - 7.0
     - F-1
   * - ``jumbo_longest_9000``
     - 524,480 bytes at ``mss`` 9,000 with ``H`` = 192, 59 segments
     - 2.9
     - F-1
   * - ``jumbo_errors``
     - one super-packet for each row of the error table (Final revision,
       section Errors), 22 in all,
       then four length mismatches of a flagged super-packet, each followed
       by a good one. Two of the good ones are the smallest legal jumbogram,
       Jumbo Payload Length 65,536.
     - 2.9
     - F-3, F-4, F-9
   * - ``jumbo_option_order``
     - PadN before the Jumbo Payload option behind the inner and the outer
       IPv6 header with the flag clear, segmented, and at ``J`` with the flag
       set, a descriptor error
     - 0.3
     - F-7
   * - ``jumbo_parity``
     - ``INJECT`` [1] on a jumbogram, byte 131 of the worked example with bad
       parity as 0xC4 (149 poisoned segments) and as 0xC5 (a descriptor
       error), and bad parity on the inner next header, the relinked byte at
       ``J``, a moved TCP byte and a payload byte
     - 3.1
     - F-5, F-6
   * - ``jumbo_passall``
     - a legal jumbogram with ``CTRL.PASS_ALL`` set, a descriptor error and
       not passed whole, and a jumbogram with the flag clear, a descriptor
       error as in base
     - 0.4
     -

No ``PAR_TMPL`` is expected in any flagged case but the first super-packet
of ``jumbo_parity``, so the counter check covers the slot rows with moved
bytes that F-6 asks for.

The cases depart from the plan in four places, to keep each case below
7 MB:

- The super-packet at ``mss`` 9,000 has a case of its own. At ``mss`` 64 the
  8,193 segments alone take 32,772 egress beats, and no shorter super-packet
  reaches that count.
- ``jumbo_workload`` starts with one 16-segment reference super-packet
  instead of the whole base workload. The ``workload`` run sends
  ``workload`` just before it, after a core reset.
- ``jumbo_errors`` sends 5 of its 22 error rows whole and cuts the others
  after 32 beats with an early ``in_tlast``. The first error found decides,
  so each of them must still be dropped whole and counted once in
  ``DESC_ERR``. The 0xC5 super-packet of ``jumbo_parity`` is cut in the same
  way.
- ``jumbo_passall`` is a case of its own, because ``CTRL.PASS_ALL`` holds for
  a whole case.

The error table's row for a chain without a tunnel (``H`` = 82) is a
descriptor error in base as well, because base already refuses the Jumbo
Payload option in the outer hop-by-hop header.

Reference model of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``model/tx_gso_model.py`` takes ``revision="final"``. With the ``jumbo`` flag
clear it gives base's results, which a model test checks on every base case.
With the flag set it applies the length limit, the walk rules and the
segment header of the plan, and ``model/packets.py`` builds the hop-by-hop
header. The model tests of the final revision in ``tests/test_model.py``
check the worked example's table and checksum words, every error row, the
parity rules of F-5 and F-6, the option order, ``CTRL.PASS_ALL``, length
mismatches, the 8,193 segments at ``mss`` 64 and the chains of
``jumbo_chains``. The model tests all pass. Each of the 55 test items of the
final revision was seen to fail on at least one of 32 deliberately wrong
copies of the model, run once by hand. Among them were wrong length limits,
each walk rule left out, the next header not relinked, the transport offset
not lowered, header parity counted up to ``Hs`` or only before ``J``, and the
bank injection row taken from ``H``.

What has run
~~~~~~~~~~~~

The final RTL does not exist yet, and ``eco/final_rtl.patch`` is empty. The
final bench has run only on the base RTL of commit 9cfadfa, in Verilator with
sign-off's build options (the cell and macro models of ``tb/models/`` in place
of sign-off's own) and in the simulator, with the same results in both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench and runs
     - result on the base RTL
   * - final bench, all twelve runs and the eight runs of single final cases
     - every run fails at its first ``ID`` read (``register 000 reads
       67500c01, expected 67500c02``)
   * - a copy of the final bench that expects ``ID`` [7:0] = 1, the twelve
       runs
     - ``short``, ``passwhole`` (both), ``flags``, ``core_reset``,
       ``reg_reset`` and ``reg_cross`` pass. Every base case that ran
       matches, and ``many_segments`` fails at segment 1,024 as in section
       Super-packets of more than 1,024 segments.
       ``workload`` fails in ``jumbo_workload`` (``egress beat 384 differs
       in data``), ``chains`` and ``random`` in ``jumbo_chains`` and
       ``jumbo_example`` (nothing moved for 20,000 cycles with no egress
       beat sent), and ``parity`` in ``jumbo_parity``.
   * - the same copy, single final cases
     - ``jumbo_example``, ``jumbo_workload``, ``jumbo_chains``,
       ``jumbo_errors`` (at its first legal jumbogram), ``jumbo_longest``,
       ``jumbo_longest_9000`` and ``jumbo_parity`` fail.
       ``jumbo_option_order`` and ``jumbo_passall`` pass, because base gives
       the outcomes that the final revision keeps.
   * - the same copy, ``jumbo_option_order`` and ``jumbo_passall`` generated
       by a model that passes flagged super-packets whole or finds the Jumbo
       Payload option behind PadN
     - both fail at egress beat 0
   * - the same copy, ``workload`` run with a base case in place of
       ``jumbo_workload``
     - with ``reset_a`` it passes and prints ``FIGURE segment_cycles 25`` and
       ``FIGURE header_latency 8``. With ``stress_short`` it fails on a case
       without 1,500-byte segments, and with ``backlog_header`` on the frozen
       RTL (95cad5e) on 29 segments above their bound, both after the
       figures.

Not run yet: the final bench on the final RTL, the final revision's
sign-off, its coverage and mutants, and the run times of the final bench,
which the 40 seconds of sign-off must hold. From the beats of the cases and
the pacing of 8,193 closing beats at ``mss`` 64, the final cases add about
130,000 cycles over all runs, about 3 seconds in Verilator at the speed of
the base runs.

Header windows of 256 and 320 bytes
-----------------------------------

With ``jumbo`` set, the header pass writes template row ``r`` from window
row ``r`` and lanes 0 to 7 of window row ``r + 1`` (Final revision, section
Header pass). In the final's ``gso_walker.sv`` a row therefore waits while
window row ``r + 1`` holds header bytes and has not arrived: ``prep_need`` is
``prep_row + 2`` for such a row, and ``prep_issue`` needs ``rows_cap`` of at
least ``prep_need``.

At ``HDR_BYTES`` = 192 the wait never holds a row. A flagged chain there has
``H`` from 152 to 192 and so three header rows, and rows 0 and 1 wait for
window rows 1 and 2. The step of the inner IPv6 header reads up to byte
``J + 7``, which is byte 131 or later and lies in row 2, so the walk cannot
end before both rows are in the window, and the pass starts only after the
walk. The
hand-made mutant ``tests/cases/mutants/final_window_wait.patch``, which sets
``prep_need`` to ``prep_row + 1`` for every row, passes all twelve runs of
the final bench. It is written by ``tests/gen_mutants.py`` against the
walker of ``eco/final_rtl.patch``.

With four or five header rows the wait can hold row ``R - 2``, where ``R`` is
``ceil(H / 64)``, and no row below it. The last step of the walk reads the
first 14 bytes of the TCP header. When these lie below row ``R - 1`` and the
TCP header runs into that row, the walk can end before the row arrives. At
256 this needs a TCP header that starts at byte 178 or earlier and ends past
byte 192, and row 2 waits for window row 3. At 320 a TCP header that starts
at byte 242 or earlier and ends past byte 256 also does it, and row 3 waits
for window row 4.

The row must also arrive after the pass has issued row ``R - 2``, which does
not happen with ``out_tready`` high and no gap at the port. The ingress holds
a beat above the walk's least header length until the walk has ended, and
takes it at the latest in the cycle in which the pass issues row ``R - 2``.
The row is read in the next cycle, so the mutant still writes the right
bytes. This was read in the RTL and agrees with the sweep below. The cases
therefore send the beat of the last header row after 64 idle cycles.

Cases and runs
~~~~~~~~~~~~~~

``jumbo_window_256`` and ``jumbo_window_320`` are written by the model at
their window (``tests/cases/index.rst``). Each starts with a reference
super-packet, so that the window rows hold other bytes when the flagged
super-packets arrive.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - case
     - flagged super-packets
     - a row waits, after the gap
     - others
   * - ``jumbo_window_256``
     - 8, ``H`` from 164 to 256, 8 to 16 headers, ``mss`` 64 to 9,000, 6
       after the gap
     - 4, ``H`` from 196 to 236, TCP header from byte 140 to 176 (row 2)
     - 2 reference super-packets, an unflagged GENEVE chain with ``H`` = 256
       with and without the gap, the runs of ``close_mismatch`` and
       ``queued_pass``
   * - ``jumbo_window_320``
     - 8, ``H`` from 164 to 320, 8 to 20 headers, ``mss`` 64 to 9,000, 6
       after the gap
     - 3 with ``H`` from 260 to 296 and the TCP header from byte 220 to 236
       (row 3), 1 with ``H`` = 224 (row 2)
     - as for 256, with ``H`` = 320, then the runs of super-packets dropped
       whole (section Header latency after a length mismatch)

The bench runs each case alone with ``+test=case`` and its ``HDR_BYTES``
set to match (section Running). ``make final-window-bench`` writes the
final's sources, copies the final RTL once for each window with the top's
``HDR_BYTES`` default set to it, runs both cases in the simulator and
passes only if both runs exit without error and print ``BENCH PASS``. ``make
final-window-bench-fails`` runs them on a copy of the final RTL with the
mutant applied and passes only if both runs fail on an egress beat that
differs. Both run in CI.

.. list-table:: Runs at bdc660d (final RTL of 72a8feb), one thread a run
   :header-rows: 1
   :widths: 30 52 18

   * - target
     - result
     - time
   * - ``make final-window-bench``
     - pass. Both runs print ``BENCH PASS`` after 17,057 and 17,217 cycles,
       every segment within 8 cycles of header latency and the counters
       matching
     - 3 s
   * - ``make final-window-bench-fails``
     - pass. Both runs fail at the first flagged super-packet
     - 3 s

The twin prints::

    HDR_BYTES 256: BENCH FAIL case: egress beat 61 differs in data (case jumbo_window_256, cycle 431)
    mismatch at egress beat 61 of jumbo_window_256 (frame 3, beat 2 of the frame)
    HDR_BYTES 320: BENCH FAIL case: egress beat 62 differs in data (case jumbo_window_320, cycle 433)
    mismatch at egress beat 62 of jumbo_window_320 (frame 3, beat 3 of the frame)

With ``+max_failures`` raised, the mutant's runs miss every segment of the
four super-packets in which a row waits (1,176 of 1,307 segments at 256 and
1,160 of 1,293 at 320) and no other, and the counters match. The mutant takes
the header bytes that move into lanes 56 to 63 of template row ``R - 2`` from
the window row of the super-packet before, and the TCP checksum differs with
them. Each target was seen to fail once. ``make final-window-bench`` with the
mutant applied to ``build/final/src`` fails with the two ``BENCH FAIL`` lines
above, and the twin with a patch that only adds a comment to the walker fails
with two ``BENCH PASS`` lines.

Sweep
~~~~~

The rule above was checked by hand in the simulator, with scripts that are
not part of the repository, on 139 flagged chains with ``H`` above 192 (53
distinct pairs of ``H`` and TCP offset at 256, 86 at 320). Each chain was
sent as the smallest legal jumbogram after a reference super-packet, in
three forms:

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - form
     - final RTL
     - mutant
   * - ``mss`` 64, no gap, so that the ingress holds the beats past the
       least header length
     - 139 pass
     - 139 pass
   * - ``mss`` 9,000, no gap
     - 139 pass
     - 139 pass
   * - ``mss`` 9,000, 40 idle cycles before beats 3 and 4
     - 139 pass
     - 48 fail, exactly those whose first 14 TCP bytes lie below row
       ``R - 1`` (19 at 256, 29 at 320), and 91 pass

Backpressure on egress can also hold the row back. Seven of these chains at
256 sent back to back without gaps, at ``mss`` 64 and 1,344, with
``+ready=random``, passed on the final RTL with seeds 1 to 5, and the mutant
failed with seeds 3 and 4. The committed cases do not rely on that.

The bench with the parameter passed down to the block was also built by
hand in Verilator with ``-GHDR_BYTES=256`` and ``-GHDR_BYTES=320`` (14
minutes for each build on three or four threads). Sign-off's design check
refuses a bench that overrides a parameter of the design, so the committed
bench leaves it to the RTL copies of the make targets. Both builds pass their case after the same 17,057
and 17,217 cycles as in the simulator. With the parameter at its default
the twelve runs of the base bench on the base RTL and of the final bench on
the final RTL print ``BENCH PASS`` in the simulator. Sign-off runs the bench
at 192 alone. The window cases run with ``out_tready`` high only, and the
base revision, synthesis and layout were not run at 256 or 320.
