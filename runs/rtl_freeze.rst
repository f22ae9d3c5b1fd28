RTL freeze
==========

The base RTL is frozen at commit 95cad5e. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here and in the commit that makes it.

The freeze follows the first whole sign-off (base-9) and the stress traffic
that found five faults in the segmenter, walker and aligner, all fixed before
the freeze. Base-13, the routed layout of the frozen RTL, gives the standard
cell area from which the outline is fixed, as the plan defines utilization:
standard cells with taps, fill and decap excluded, over the core less the
macros.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, base-13 routed (taps included)
     - 12,332 um\ :sup:`2`
   * - macro area
     - 15,840.3 um\ :sup:`2`
   * - core at 48 % (macro area + cell area / 0.48)
     - 41,532 um\ :sup:`2`
   * - core at 1.6:1, on the site and row grid (0.432 um by 2.16 um)
     - 257.904 x 162.000 um (41,780 um\ :sup:`2`, 47.5 %)
   * - die, with the 2.16 um margin on each side
     - 262.224 x 166.320 um

Base-13 itself was laid out in the outline that the flow still sizes from the
synthesized netlist (core 249.264 x 155.52 um), where the routed cells stand
at 54.0 %. The hold buffers of the SRAM inputs and of the shift mode, about
4,500 cells, came after that sizing. The frozen outline above replaces the
flow's own sizing in the next layout run, and the final revision must reach
52 % in it.

The outline was then made exactly 1.6:1 (die 262.656 x 164.160 um), and
later resized to 260.064 x 162.540 um, where the routed base stands at
48 % (``outline_resize.rst``).

Backlog hold for short super-packets
------------------------------------

The first change after the freeze answers a failing test case,
``backlog_header`` in the short run (``+test=short``). It sends single
segments whose payload ends in a header beat right behind a reference
super-packet whose last frame takes 4 to 143 egress beats. On the frozen RTL
29 of its 88 such frames missed the interface's bound of ``2 * n + 12``
cycles from the first beat:

.. code-block:: text

   case backlog_header: frame 42 (157 bytes, 7 headers) ends in a header beat, 150 cycles from its first beat, bound 26, 149 earlier beats waiting
   case backlog_header: frame 118 (145 bytes, 9 headers) ends in a header beat, 35 cycles from its first beat, bound 30, 34 earlier beats waiting
   BENCH FAIL short: 29 segments above their header latency bound (case backlog_header, cycle 34478)

The ingress took the first beat of such a super-packet whatever was queued
for the reader. The specification's count for these frames reaches the bound
only when the rows of earlier frames are issued by ``D + 5`` and their
template rows are read before the header pass at ``D + 1``. Behind a deeper
backlog the header waited for the reader, and template reads of earlier
segments also held up the header pass itself.

The ingress now holds a first beat while the backlog could delay the header
of a super-packet of at most ``HDR_BYTES`` bytes (doc/specification.rst,
section Ingress and descriptor check). The segmenter registers a backlog flag
from its count of pending rows, set above 16 rows. The ingress counts the
beats of the segment still open and, after a last beat that ends a long
segment, holds the next first beat for the five cycles that the entries take
to reach the flag. A first beat whose descriptor is on the port with a longer
``length`` is not held. The change adds one port to each of ``gso_ingress``
and ``gso_segmenter`` and none to ``tx_gso``. The limits of 16 rows, 18 beats
for an only segment and 7 beats otherwise were set with directed and seeded
traffic in simulation, which is not committed. The frames of the directed traffic end at least one
cycle inside their bound. In the seeded traffic no frame exceeds it, and about
700 whose walk waited a cycle for a beat reach it exactly, as on the frozen
RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL
     - with the hold
   * - ``backlog_header`` frames over their bound
     - 29 of 88
     - 0 of 88
   * - largest latency above the bound (cycles)
     - 124 (150 against 26)
     - none, every frame at least 1 below
   * - bench runs passed (12 runs)
     - 11, the short run fails
     - 12
   * - ``segment_cycles``, ``header_latency`` on the workload
     - 25, 8
     - 25, 8
   * - coverage of lines, branches
     - not run
     - 99.86 %, 99.66 %
   * - mutants caught, all and control
     - not run
     - 30 of 30, 19 of 20 (survivor: the dropped-beat state of ``u_aligner``)
   * - back-to-back reference super-packets of 18 to 23 beats
     - one every 23 cycles
     - one every 24 cycles
   * - seeded short super-packets, 100 seeds of 600, ``out_tready`` high
     - 4 seeds with a frame over its bound (up to 4 cycles)
     - none; 0.13 % more cycles on average
   * - cells and registers after synthesis
     - 61,303 and 13,155
     - 61,435 and 13,165
   * - estimated slack after synthesis (ps)
     - 10
     - 19
   * - ``u_ingress.in_tready_q``, unplaced netlist, ideal clock, SS
     - -82.0 ps (from ``in_tvalid``), -67.9 ps from ``in_tdesc``
     - -76.6 ps (from ``in_tvalid``), -71.4 ps from ``in_tdesc``

The bench runs were made on the test case's commit (c2d563d) before and after
the change, and coverage and mutants after it, with the short run's row taken
out of ``signoff/pending``. With the change the bench reports that row as one
with nothing failing under it, so the row must go with this change. The ready
flop's path from the ports is negative on the unplaced netlist before and
after the change, by about the same amount. No layout, equivalence proof,
four-state check or scan simulation was run on the changed RTL, so its timing
after layout is not known.

The mutant draw placed one change in the new logic, and the short run caught
it. Two changes made by hand pass the committed bench: no hold after a long
only segment (a single-segment super-packet of 18 beats or more followed at
once by a short one), and a segment 0 that the last beat closes together with
a short last segment taken as an only segment. The directed traffic above
catches both, with 7 frames over their bound each, and the committed cases do
not yet hold such super-packets. Lower limits hold first beats longer and
cost only throughput, which no case checks outside the workload.

The seeded traffic also found a miss that this change does not address. With
``out_tready`` high, a segment sent from a super-packet with a length mismatch
(as in ``stress_random``) can take 9 to 13 cycles against the bound of 8, on
the frozen RTL as well. The random run sends that case with random
``out_tready`` and does not check latency there.

Segment index for long super-packets
------------------------------------

The second change answers the failing case ``many_segments`` in the
``descerr`` run (``+test=descerr``, doc/verification.rst, section
Super-packets of more than 1,024 segments). A legal super-packet at the base
length limit of 65,727 bytes with ``H`` = 112 and ``mss`` = 64 makes 1,026
segments, but the field engine of the segmenter counted segments in a 10-bit
index, ``e_k``. At segment 1,024 the index wrapped to 0, and the engine took
the segment for the first of a new super-packet. It reloaded the payload
length, sequence number and identification from the record, and applied the
first mask of ``TCP_FLAGS`` and the header sum. With the segmenter as it was
before the change the bench stops at the first wrong byte:

.. code-block:: text

   case many_segments: 5399 ingress beats, 16650 egress beats, 5126 frames
   mismatch at egress beat 9293 of many_segments (frame 3064, beat 1 of the frame)
     data: first differing lane 24, expected 02 got fe
   BENCH FAIL descerr: egress beat 9293 differs in data (case many_segments, cycle 22661)

The index is now 11 bits wide, set by the local parameter ``KW`` of
``gso_segmenter``, and its comparisons with 0 and its increment follow that
width. The base limit allows at most 1,028 segments (doc/specification.rst,
section Segment pipeline). The index is only ever compared with 0, so a
first-segment flag would also do, but the design review (doc/design_review.rst,
item F-1) keeps the index, which the final revision widens to 14 bits. No
other unit counts the segments of a super-packet. The ingress and the aligner
follow segments by byte offsets (17 bits) and beat indices (11 bits), the
merger and the egress buffer see beats only, and the ``SEG_OUT`` counter has
32 bits. The change adds one register and no port.

.. list-table::
   :header-rows: 1

   * - figure
     - 10-bit index
     - 11-bit index
   * - ``many_segments``
     - fails at egress beat 9,293 (frame 3,064, cycle 22,661)
     - 5,126 frames match, header latency at most 8
   * - bench runs passed (12 runs)
     - 11, the ``descerr`` run fails
     - 12
   * - ``segment_cycles``, ``header_latency`` on the workload
     - 25, 8
     - 25, 8
   * - coverage of lines, branches
     - not run
     - 99.86 %, 99.66 %
   * - mutants caught, all and control
     - not run
     - 30 of 30, 19 of 20 (survivor: the dropped-beat state of ``u_aligner``)
   * - cells and registers after synthesis
     - 61,435 and 13,165
     - 61,080 and 13,166
   * - estimated slack after synthesis (ps)
     - 19
     - 0 (0.47)

Both columns come from the same sources, which differ only in
``gso_segmenter.sv``. The bench was run in Verilator only, and the other
eleven runs take the same number of cycles in both columns. Coverage and
mutants were run once, after the change, with the ``descerr`` row taken out of
``signoff/pending``. No mutant of the draw fell in the index logic, and the
survivor is the one of the previous change.

The slack estimate after synthesis fell from 19 to 0 ps, with 355 fewer cells.
The latest path moved to one from the walker's record queue to
``u_segmenter.e_ps16``, which the index does not drive. The same sources with
``KW`` set to 10 give the figures of the RTL before the change exactly, and
with 12 and 14 bits they give 9 and 8 ps (61,088 and 62,112 cells), each on
another path. The estimate therefore follows the structure that synthesis
settles on rather than the index logic, and the clock is met in each case. No
layout, equivalence proof, four-state check or scan simulation was run on the
changed RTL, so its timing after layout is not known.

Early release after a length mismatch
-------------------------------------

The third change answers the failing case ``mismatch_latency``, last in the
short run (``+test=short``, doc/verification.rst, section Header latency after
a length mismatch). With ``out_tready`` high, the first segment of a
super-packet that follows one whose ``in_tlast`` came 1 to 8 beats after
segment 0 closed, at mss 1,000 or 1,344, missed the header latency bound of 8
cycles. Before the change the run printed:

.. code-block:: text

   case mismatch_latency: header latency at most 15 over 435 segments (frame 242)
     frame 133 (412 bytes): header latency 13, bound 8
     frame 242 (412 bytes): header latency 15, bound 8
     frame 247 (1500 bytes): header latency 12, bound 8
   BENCH FAIL short: 25 segments above their header latency bound (case mismatch_latency, cycle 62138)

The cause lies in the segmenter. Its field engine prepares the sets of later
segments while earlier ones are read, so by the time a super-packet ends early
it has written sets for segments that are then dropped, and it still holds the
record. The end entry that the aligner makes at the mismatch beat discarded
those sets and the record only once it reached the head of the reader's queue,
after the rows of the last segment sent. A trace of frame 242 (mss 1,344,
``in_tlast`` one beat after the close, the next super-packet at mss 256 at
once) shows the sets of segments 1 and 2 written and waiting behind the 24
rows of segment 0. The ready flag counted them as spare, so the ingress took
the next super-packet's closing beat at once, in cycle ``A``. The end entry
reached the head at ``A + 3`` and discarded the two sets and the record in
that cycle and the next two. The field engine started the next record at
``A + 7``. Row 0 was issued at ``A + 10`` instead of ``A + 3``, so the first
beat left 7 cycles late. Neither the drop of the remaining beats nor the aligner's carry
was involved, and the walker had pushed the next record in time.

The end entry now acts as soon as it stands directly behind the entry whose
rows are being issued, because no set of its super-packet is claimed after
that entry. A registered flag, ``end_next_q`` in ``gso_segmenter``, is set in
the cycle after the end entry is seen second in the queue while the head is
being issued, and it lets the existing discard, hold and record drop of the
end entry run from there. The pop of the end entry, the release of the
template slot and the tag of the issue side stay at the head as before. The
change adds one register to ``gso_segmenter`` and no port
(doc/specification.rst, section Segment pipeline).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``mismatch_latency`` segments over the bound of 8
     - 25 of 435, up to 15 cycles
     - 0 of 435, at most 8
   * - bench runs passed (12 runs)
     - 11, the short run fails
     - 12
   * - ``segment_cycles``, ``header_latency`` on the workload
     - 25, 8
     - 25, 8
   * - cycles of the random run
     - 66,287
     - 66,157, and the ten other runs that passed before take the same
       cycles
   * - ``stress_random`` with ``out_tready`` high, outside the bench
     - 2 of 953 segments over the bound (10 and 9 cycles)
     - none
   * - seeded traffic with ``out_tready`` high, 20 seeds, each of 200 short
       super-packets as in ``stress_short`` and 200 early ends as in
       ``stress_random``
     - 13 segments over the bound in 11 seeds, up to 12 cycles
     - none, every beat and counter as the model gives
   * - coverage of lines, branches
     - not run, refused while the short run fails
     - 99.58 % (1,433 of 1,439), 99.50 % (594 of 597)
   * - mutants caught, all and control
     - not run, refused while the short run fails
     - 30 of 30, 18 of 20 (survivors below)
   * - cells and registers after synthesis
     - 61,080 and 13,166
     - 60,725 and 13,167
   * - estimated slack after synthesis (ps)
     - 0
     - 3
   * - setup slack into ``set_state``, ``set_cp``, ``set_tag``, ``e_k``,
       ``e_tag``, ``e_st`` and ``rec_take`` of ``u_segmenter``, synthesis
       netlist, ideal clock, SS (ps)
     - 342 or more
     - 341 or more

The "before" column is the committed RTL, the same from 1834f40 to 9b952e1,
and the "after" column differs from it only in ``gso_segmenter.sv``. The
bench, coverage and mutants ran through sign-off in Verilator, with the short
run's row taken out of ``signoff/pending``. The bench was not run in the
simulator. The ``stress_random`` row and the seeded traffic come from a
Verilator build of the bench with the models of ``tb/models/`` and a trace
added, run with ``+test=mismatch_latency`` on cases that the case generator's
own functions wrote into a folder outside the repository. With random
``out_tready`` the 20 seeds also pass after the change. The setup slacks come
from OpenSTA on the synthesis netlist with the functional constraints. The
latest path after the change runs from the ingress skid entry into the
aligner's rotated step register, and does not pass the changed logic.

Two control mutants survive. The dropped-beat state of ``u_aligner`` is the
survivor of the earlier changes. The other one is new to the draw:
``gso_walker.sv`` line 692, where ``b_d2_hi``, the upper bound of the inner
pseudo-header destination, is loaded in every cycle instead of only at a
decode. Its inputs ``f_din`` and ``f_v4`` change only at a decode or when a
first beat is taken, and a first beat is taken only while the walker is idle,
after the header pass that reads the bound. The mutant therefore holds the
same value wherever the bound is used. This was reasoned from the source and
not proved. Applied by hand to the RTL before and after the change, it passes
every run that the same RTL passes without it.

The ready flag no longer counts the dropped sets as spare, so the closing beat
of the next super-packet can wait for it. In frame 242 that beat is now taken
22 cycles after the super-packet's first beat instead of 20, and the frame's
first beat leaves 30 cycles after it instead of 35. The ``mismatch_latency``
case as a whole drains one cycle sooner. No case measures throughput after a
mismatch. No layout, equivalence proof, four-state check or scan simulation
was run on the changed RTL, so its timing after layout is not known.

Reset gates, extension header length and latency holds
------------------------------------------------------

Simulation at the ports against the interface document found five faults,
each on input that the interface allows. Each change below answers a test
that the project's bench now holds and that failed on the RTL before it. The
final revision takes each change through its patch in ``eco/``, which was
regenerated where its context moved.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - change
     - test, before and after
   * - a write raised right after a short ``reg_rst_n`` pulse was
       acknowledged by the abandoned write's acknowledge and never performed
     - ``gso_regs``: ``req_q``, ``reg_ack`` and ``reg_rdata`` cleared
       asynchronously by ``reg_async_n``, the synchronizer's output, and
       released by ``reg_rst_n_sync`` as before
     - ``+test=reg_reset``, 36 writes after pulses of 0.8 and 10 ns: 18 lost
       and ``reg_ack`` falling under ``reg_req``; all 36 land
   * - an ``rst_n`` pulse with no rising ``clk`` edge inside reopened both
       ports for the cycle before the retimed reset acted
     - ``gso_ingress``, ``gso_egress``: ``in_tready`` and ``out_tvalid`` also
       gated by the retimed core reset
     - ``+test=core_reset``, pulses of 50 to 450 ps: a held frame's beat
       taken and a first beat lost at the third edge; ports idle, frames
       whole
   * - an extension header with Hdr Ext Len 255 was walked as 0 bytes long
     - ``gso_walker``: the length summed on nine bits, 2,048 bytes
     - ``+test=passwhole``: egress beat 1,894 differs; both frames pass whole
   * - segments closed while a mismatched super-packet drains left at 9 or
       10 cycles
     - ``gso_segmenter``: an end entry counts as one row of the ready and
       backlog flags, and the early release compares the end entry's own
       super-packet (``end_tag_q``)
     - ``mismatch_latency``: 7 segments above 8; all within 8
   * - the first-beat hold missed a pass-whole frame's backlog, and at the
       larger windows the rows of later segments
     - ``gso_ingress``: ``open_long`` also after every pass-whole frame, and
       ``LONG_OTHER`` = 12 - 2 * ``HDR_BYTES`` / 64 (6, 4 and 2 at 192, 256
       and 320 bytes)
     - ``backlog_header``: 14 frames at 27 to 35 cycles against 26;
       ``jumbo_window_320``: 4 at 27 to 29. All within their bound

Before the committed cases were written, the two latency changes were also
run on wider sweeps outside the repository, built with the case generator's
functions. Behind a pass-whole frame (segments of 3 to 32 beats, pass-whole
frames of 1 to 15 beats, three lengths, gaps of 0 to 2 cycles) 989 of 4,209
frames were late before, up to 38 cycles, and none after. At ``HDR_BYTES`` =
320 50 of 930 were late before, up to 29, and at 256 5 of 684, and none after
at either. A super-packet of at most ``HDR_BYTES`` bytes that follows a
pass-whole frame can now wait up to five more cycles for its first beat.
``segment_cycles`` and ``header_latency`` on the workload stay 25 and 8.

Synthesis of the base with the two latency changes gave 60,916 cells against
60,725, and an estimated slack of +1 ps against +3 ps; the latest path,
``u_walker.rs_q`` to ``u_segmenter.e_v4csum``, passes none of the changed
logic. The reset gates add an AND input on the ``in_tready`` and
``out_tvalid`` outputs and 34 flops with asynchronous clear, which the scan
chains leave out as they leave out the reset synchronizers. All five changes
were laid out together as base-26 and final-3. Final-3 missed setup on the
paths from the descriptor pins, and the final's patch then took the beat
count's adder off them: a first beat is beat 0, so its length checks
compare the length with 64, and later beats take the count stored with the
first, which always equals the count of the stored length. Base-26 and
final-5 are signed off (``signoff_port_fixes.rst``).

Dropped super-packets in a row
------------------------------

A segment closed behind two super-packets in a row that a length mismatch
dropped whole could leave 9 cycles after its closing beat. The early release
served only the end entry directly behind the entry being issued, so the
second end entry found its super-packet's prepared set still in place at the
head, discarded it there and was popped a cycle later, while the row count
of the ready flag had taken it as one row.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - change
     - test, before and after
   * - the end entry of a dropped super-packet that stood behind another end
       entry freed its set and record only at the head
     - ``gso_segmenter``: each queued entry's super-packet is worked out from
       the one being issued. A super-packet whose end entry is queued gets no
       set beyond those its queued segments can claim, its record is dropped
       once those are written, and its other sets are discarded as soon as no
       segment of it is left to claim one. The ready flag is low and the
       backlog flag high while such a super-packet still holds a set or its
       record. Tags are three bits wide.
     - ``mismatch_latency``, 46 runs of two or three dropped super-packets
       after an 87-beat segment: 44 late, at 9 to 18 cycles; all within 8.
       ``jumbo_window_320``, 18 directed and 24 random runs: 30 late, at 9
       to 14 cycles; all within 8

The bench was run on the RTL of 6017083 and of 6f4e1af (doc/verification.rst,
section Header latency after a length mismatch). On 6f4e1af every run of the
base bench and of the final bench passes, ``make final-window-bench`` passes
at 256 and 320 bytes, and random runs of seeds 2 to 9 with random egress
ready pass on both revisions. ``segment_cycles`` and ``header_latency`` on
the workload stay 25 and 8. Synthesis of the base gave 25 more flops (the
three masks of eight super-packets and the wider tags, less the old release
registers). Base-27 and final-6 are laid out from this RTL with the register
side's cleared flops in the scan chains (``signoff_dropped_runs.rst``).

Holds behind a closing beat and a queued frame, and the idle flag
-----------------------------------------------------------------

Three faults were found at the ports of both revisions. Two were holes in the
ingress's first-beat hold, through which a single segment ending in a header
beat missed its bound of 26 cycles, and the third made ``STATUS.idle`` read 1
while a frame's last beat stood on ``out_tvalid``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - fault
     - change
     - test, before and after
   * - a length-mismatch beat right behind the closing beat of a long segment
       closes nothing, so the hold after a long segment was not armed and the
       next short super-packet was taken before the closing beat's entries
       reached the backlog flag
     - ``gso_ingress``: the hold is armed by a closing beat of a long segment
       as well as by a last beat
     - ``close_mismatch``, 27 runs: all late, at 35, 65 or 107 cycles; all at
       25
   * - a short pass-whole frame with a length mismatch, taken whole while no
       bank was free, kept its beats in the skid queue with no entry, so its
       rows were not in the backlog count
     - ``gso_ingress``: a first beat is held while a beat of the previous
       super-packet taken two or more cycles before is still in the skid
       queue
     - ``queued_pass``, 108 runs: the 36 behind a frame cut on beat 1 late at
       30 cycles; the largest 26
   * - the segmenter's idle term left out its output register
     - ``gso_segmenter``: ``w_valid`` is in the term
     - ``status_idle``, 112 reads: 3 read 1 with a beat on ``out_tvalid``;
       none of the 59 sampled with a frame in the block reads 1

The changes are commit 4bde60a, and the final's patch carries them
unaltered. The bench was run on the RTL of cd7f107 and of 4bde60a
(doc/verification.rst, sections Header latency behind a closing beat, Header
latency behind a queued pass-whole frame and STATUS.idle at a frame's last
beat), with the same counts in the base bench, the final bench and both
window cases. On 4bde60a every run of both benches passes, ``make
final-window-bench`` passes at 256 and 320 bytes, random runs of seeds 2 to 9
with random egress ready pass on both revisions, and ``segment_cycles`` and
``header_latency`` stay 25 and 8. The final's ready flop then took a
layout-driven change of form (commit 7640a93, doc/final_revision.rst), and
base-29 and final-8 are laid out from this RTL
(``signoff_ingress_runs.rst``).
