Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case that they
worked through, with its severity, the fix taken into the plan, and the test
or run that covers it. A second reading of the plan added the findings
R2-1 to R2-6. Bench runs are named by their plusargs (doc/verification.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Back-to-back single-segment 1,500-byte frames: the aligner waits for
       the header length, ``in_tready`` falls for about 11 cycles and each
       frame takes 34 to 35 cycles.
     - serious
     - Payload is stored at its egress lanes; segment k is rotated by
       ``(k * mss) mod 64`` from the descriptor; segment 0 is written during
       the walk and its sum is its rows' sum less the header bytes' sum.
     - ``test=workload`` (``segment_cycles``, boundaries and single-segment
       frames included)
   * - DR-2
     - The 8-cycle header latency fails for short first segments, MSS 536,
       deep chains, steady state behind a predecessor, and MSS 8,960.
     - serious
     - The last payload beat of a segment is accepted only when its header can
       leave within 8 cycles; slot rows are written as header beats arrive;
       the outer UDP checksum comes from header fields.
     - ``test=workload`` (``header_latency``), ``test=short``
   * - DR-3
     - An 8-byte read cannot resolve Ethernet, IPv4 or TCP in one step.
     - serious
     - Each step reads bytes 0 to 13 of the header; a VLAN tag is its own
       header; the bytes read are listed per type.
     - ``test=chains``; assertion in the walker that every step takes two
       cycles
   * - DR-4
     - A core reset in mid-traffic leaves the ports handshaking, misses gated
       counters and loses framing.
     - serious
     - Non-scan reset synchronizers bypassed by ``test_mode``; ports idle from
       the cycle of assertion; clock-gate enables include the reset; the DMA
       and MAC stream sides are reset with ``rst_n`` (see R2-3).
     - ``test=core_reset``
   * - DR-5
     - The register port acknowledges reset data across a core reset and then
       replays the access.
     - serious
     - The core side of the crossing is reset by ``reg_rst_n``; ``reg_ack``
       stays low while the core is in reset; every access is performed once.
     - ``test=reg_cross``, ``test=reg_reset``
   * - DR-6
     - Parity errors that feed a rewrite are hidden, and the parse record has
       no parity.
     - serious
     - The record carries parity; errors that feed a rewrite, a checksum or
       the record poison the segment and are counted; payload bytes keep their
       bad parity.
     - ``test=parity`` (ingress, bank, template and record injection)
   * - DR-7
     - Two rotators spread along the band need about 2.5 times the tracks at
       mid-die.
     - serious
     - The align shifter is a compact block at the west end; one
       column-ordered row runs east to the write registers and one back to the
       merger, which needs no rotation in base.
     - first placed run: congestion at the mid-band cut (runs/)
   * - DR-8
     - At 48% overall the band runs at 72 to 81%.
     - serious
     - Channels of about 11 um, the walker window at the west end of the
       column row, template macros R270 at the south edge; band density held
       to 62% (base) and 68% (final).
     - floorplan check in CI (band density)
   * - DR-9
     - Port registers at opposite ends of the die fail the port-arrival rule,
       worst at the fast corner.
     - serious
     - Both port groups fed from one tap near mid-die through matched
       branches, held within 40 ps of the mean at SS and FF.
     - clock report and sign-off clocks check on the routed base, at SS and
       FF (runs/clock_gate_copies.rst)
   * - DR-10
     - ``4096 / HDR_BYTES`` is not an integer at 192 or 320 bytes.
     - minor
     - floor(64 / (``HDR_BYTES`` / 64)) slots: 21, 16 or 12.
     - the RTL elaborates at 192, 256 and 320 bytes; no run fills all 21
       slots, because the two parse records and the two banks hold fewer
       super-packets in flight (doc/verification.rst)
   * - DR-11
     - The register port has 79 signal pins, not 80.
     - minor
     - Corrected.
     - pin placement script and the floorplan check
   * - DR-12
     - Base would segment a jumbogram when the reserved flag is set.
     - minor
     - A set jumbo flag, a length above base's limit and a Jumbo Payload
       option are descriptor errors in base.
     - ``test=descerr``
   * - DR-13
     - A packet shorter than its chain is walked on stale window bytes.
     - minor
     - The walk is bounded by ``length``; a chain that passes it, or ends
       exactly at it, passes whole.
     - ``test=passwhole`` (truncated chains)
   * - DR-14
     - The egress skid buffer is smaller than the bank read-ahead.
     - minor
     - The egress buffer covers every beat in flight.
     - ``test=random`` (random ``out_tready``)
   * - DR-15
     - Null lanes of the last beat raise false parity errors.
     - minor
     - Ingress gives null lanes good parity; checks are masked by each row's
       byte count.
     - ``test=parity`` (bad parity beyond ``in_tkeep``)
   * - DR-16
     - The column read registers never hold a lane with its parity.
     - minor
     - The payload check is at the merger, where a whole row meets.
     - ``test=parity`` (bank injection)
   * - DR-17
     - ``segment_cycles`` is right only for 24-beat segments.
     - minor
     - The figure is taken over 1,500-byte segments.
     - ``test=workload``
   * - R2-1
     - A short last segment ending in its predecessor's closing beat: the
       acceptance rule waits on a predecessor that waits on that beat.
     - serious
     - The first segment that a beat closes decides acceptance; the remainder
       waits in the carry register; its latency counts from its
       predecessor's last beat.
     - ``test=short`` (1,364-byte payload at MSS 1,344)
   * - R2-2
     - The inner UDP length was not among the rewritten fields.
     - serious
     - Added, and used in the checksum.
     - ``test=chains`` (inner UDP)
   * - R2-3
     - The first super-packet after every core reset was dropped.
     - serious
     - The drop rule is removed; the DMA's stream side is reset with
       ``rst_n``, and the first beat after reset opens a super-packet.
     - ``test=core_reset`` (beat offered in the first cycle after reset)
   * - R2-4
     - Pass-whole packets lost the beats already written to a bank.
     - serious
     - Pass-whole packets travel through both banks in pieces of whole rows,
       starting with the rows already written.
     - ``test=passwhole`` (ESP deep in the chain, a 40,000-byte frame)
   * - R2-5
     - An asynchronously asserted reset reaches synchronous logic in different
       cycles.
     - serious
     - Each synchronizer's output passes two plain flops before any
       synchronous reset or gate enable; the ports are forced idle at once.
     - ``test=reg_reset``, ``test=core_reset``; crossings check at sign-off
   * - R2-6
     - A routing header with Segments Left breaks the pseudo-header.
     - serious
     - Routing types 2 and 4 give the final destination; other types with a
       nonzero Segments Left pass whole.
     - ``test=chains``, ``test=passwhole``

Not taken: locking sign-off's clock latency and skew figures as goals, because
they count registers only; the project's clock script measures the largest
insertion delay and the skew over every sink, SRAM clock pins included.

Final revision
--------------

The plan of the final revision, in the document Final revision, was reviewed
in the same way, by a reviewer who had only the requirements and that plan. The
items F-1 to F-9 are graded high, medium or low. A case named here belongs to
the final bench unless it says otherwise. Every one of them passed in the
sign-off bench run of the final revision (final-1) and in the base's sign-off
run (base-18) for the base cases.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F-1
     - Base wraps its 10-bit segment index past 1,024 segments. The reference
       chain at ``length`` 65,727 and ``mss`` 64 makes 1,025 segments, and
       segment 1,024 reloads the record, with a wrong sequence number and
       lengths and a possible hang. The first-segment flag planned for final
       would have hidden the fault.
     - high
     - Base keeps its interface and widens the segment index for up to 1,026
       segments. Final widens the same index to 14 bits for 8,193 segments
       and adds no error rule for it.
     - ``many_segments`` (base bench, ``test=descerr``), then the base cases
       on final and ``jumbo_longest``
   * - F-2
     - At ``mss`` 1,344 with ``R`` = 8, the closing beat of every jumbo
       segment completes two rows of one bank (rows 22 and 23 of segment 0).
       The plan counted beats only. If the second write cost a cycle,
       ``header_latency`` would be 9.
     - medium
     - The plan gives the timeline of the base RTL. The second row is written
       by the aligner's flush step at ``A + 3``, the entry is made at
       ``A + 2`` with that row counted, and the inner checksum is ready at
       ``A + 7``, so the first beat stays at ``A + 8``. The closing beat takes
       one more aligner step.
     - base bench: ``short``, ``stress_short`` and ``chains`` hold such
       closes to 8 cycles; ``jumbo_workload`` (``header_latency`` 8 at
       ``mss`` 1,344 and 9,000)
   * - F-3
     - The walk rules did not require the inner IP header to be IPv6. An inner
       IPv4 header with protocol 0, followed by 00 00 C2 04 and a matching
       length, would have been accepted with ``J`` undefined.
     - medium
     - With ``jumbo`` set, the inner IP header must be IPv6 with next header
       0, an inner type of 0x0800 is a descriptor error, and ``J`` is the
       offset of the hop-by-hop header.
     - ``jumbo_errors``
   * - F-4
     - Jumbo chains shorter than ``H`` = 152 were undefined (no tunnel, ``H``
       82, and GENEVE carrying IPv6 directly, ``H`` 138), while the latency
       analysis assumed three header rows.
     - medium
     - The plan lists the chains that a flagged super-packet may use, and any
       other chain is a descriptor error. Both examples pass whole in base,
       so they are descriptor errors with the flag set. The shortest listed
       chain has ``H`` = 152 and three header rows.
     - ``jumbo_chains`` (``H`` 152 to 192), ``jumbo_errors``
   * - F-5
     - Precedence was undefined when a byte that the jumbo walk compares has a
       parity error. Byte 131 of the worked example received as 0xC5 instead
       of 0xC4 with bad parity could be a dropped descriptor error or a
       poisoned super-packet.
     - medium
     - The walk compares the bytes as received, as in base. A failed compare
       drops the super-packet (``DESC_ERR`` and ``PAR_IN``, no segment). A
       compare that holds despite bad parity segments it with every segment
       poisoned (``PAR_IN``, and ``POISONED`` for each segment).
     - ``jumbo_parity``
   * - F-6
     - The plan did not say how template parity is formed for the bytes that
       the header pass moves or relinks.
     - low
     - Word parity is generated from the row after the lane select, as base
       generates it from the window row. The ingress parity of those bytes is
       checked on ingress with the first ``H`` bytes. A fault in the select
       itself is not detected, as a fault in the window flops is not in base.
     - ``jumbo_parity`` (ingress errors on a moved and on the
       relinked byte), and no ``PAR_TMPL`` in any other flagged case
   * - F-7
     - With ``jumbo`` clear, a hop-by-hop header with PadN before the Jumbo
       Payload option is segmented, and the option is sent in every segment.
     - low
     - Kept as a known limitation of base and final, because the walk reads
       only the first option type. With ``jumbo`` set the same header is a
       descriptor error.
     - ``jumbo_option_order`` (flag clear and set)
   * - F-8
     - The growth lands at the west end (walker, aligner, ingress), not in the
       rewrite and merge path that the requirements name, and no check
       measured the density there.
     - low
     - The removal stays in the header pass for timing, and the plan says
       where the growth lands. Base-13 routed the area west of column 0 at
       60.6 %. The floorplan check of final reports that area and holds it to
       62 %.
     - floorplan check, window density: 50.3 % on base-18 and 53.4 % on
       final-1 in the frozen outline (base-13, in the old outline, 60.6 %)
   * - F-9
     - The outer UDP checksum text left out the pseudo-header, the revision
       field had two names (``REVISION`` and ``ID`` [7:0]), the outline was
       not 1.6:1, and the plan did not say that a base chain at the walk depth
       becomes a descriptor error with the flag set.
     - low
     - Corrected. The outer checksum includes the outer pseudo-header, the
       field is ``ID`` [7:0] throughout, the outline is 260.064 x 162.540 um,
       and the depth case is stated.
     - floorplan check (outline); ``jumbo_errors`` (12 headers and the
       hop-by-hop header), ``ID`` read in every final case
