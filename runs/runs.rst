Runs
====

Runs base-1 to base-6 are of the base revision through the flow's
``make place``, and base-7 on through the clock tree and routing (``make
final``), all with the constraints of the functional mode. Runs base-1 to
base-3 used the RTL's first header window of 256 bytes, and base-4 on the
192-byte window that the RTL then took. Up to base-6 timing is placed timing
with ideal clocks at the slow corner. From base-7 on it is the worst over the
slow and fast corners with the clock tree built: at the global route for
base-7 and base-8, and on the extracted routed design for base-9. Hold is
given at the slow and the fast corner. Every figure rests on the SRAMs'
typical-only views, so it is an estimate. Overflow is the global router's:
gcell edges beyond their full capacity, and in parentheses those beyond the
25 % reserve that the platform keeps. DRC is the detailed router's count of
violations. Cell area counts the standard cells with taps, and cells count
them without taps.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um\ :sup:`2`)
     - cells
   * - base-1
     - 2026-12-20
     - uncommitted
     - detailed placement
     - -185.5
     - -6,733.6
     - 21.0
     - 0 (375)
     - not routed
     - 11,205
     - 72,634
   * - base-2
     - 2026-12-20
     - uncommitted
     - detailed placement
     - 5.7
     - 0
     - 21.0
     - 0 (514)
     - not routed
     - 11,236
     - 72,388
   * - base-3
     - 2026-12-20
     - uncommitted
     - detailed placement
     - 11.0
     - 0
     - 20.9
     - 0 (1,612)
     - not routed
     - 11,290
     - 72,979
   * - base-4
     - 2026-12-20
     - uncommitted
     - detailed placement
     - -322.6
     - -21,090.2
     - 20.6
     - 0 (796)
     - not routed
     - 10,788
     - 70,676
   * - base-5
     - 2026-12-20
     - uncommitted
     - detailed placement
     - 21.7
     - 0
     - 21.3
     - 0 (604)
     - not routed
     - 10,893
     - 70,913
   * - base-6
     - 2026-12-20
     - uncommitted
     - detailed placement
     - 13.2
     - 0
     - 21.0
     - 0 (588)
     - not routed
     - 10,911
     - 71,281

   * - base-7
     - 2026-12-20
     - uncommitted
     - detailed route, stopped
     - -29.3
     - -180.3
     - 12.6, 1.9
     - 0 (1,740)
     - 27,023
     - not measured
     - not measured
   * - base-8
     - 2026-12-20
     - uncommitted
     - final database
     - -25.1
     - -121.4
     - 24.5, -4.0
     - 0 (1,292)
     - 31
     - 12,414
     - not measured
   * - base-9
     - 2026-12-20
     - uncommitted
     - GDS, sign-off
     - 16.7
     - 0
     - 23.8, 5.3
     - 0 (1,050)
     - 0
     - 12,521
     - 87,938
   * - base-10
     - 2026-12-20
     - uncommitted
     - GDS
     - -2.4
     - -2.4
     - 24.0, -12.7
     - not recorded
     - 0
     - 11,932
     - 81,844
   * - base-11
     - 2026-12-20
     - uncommitted
     - GDS
     - -2.7
     - -2.7
     - 28.2, -9.9
     - 0 (1,043)
     - 0
     - 11,921
     - 81,416
   * - base-12
     - 2026-12-20
     - uncommitted
     - GDS
     - 2.4
     - 0
     - 22.2, -4.8
     - 0 (918)
     - 0
     - 12,084
     - 83,360
   * - base-13
     - 2026-12-20
     - uncommitted
     - GDS
     - 0.6
     - 0
     - 11.2, -0.2
     - 0 (924)
     - 0
     - 12,333
     - 85,965
   * - base-14
     - 2026-12-20
     - ba9db44 with the flow of 312aa08 but one spine a side
     - global route
     - 18.3
     - 0
     - 32.2, 16.2
     - 0 (654)
     - not routed
     - not recorded
     - not recorded
   * - base-15
     - 2026-12-20
     - 312aa08, trial grid
     - GDS
     - 2.6
     - 0
     - 25.9, 11.1
     - 0 (762)
     - 0
     - 12,310
     - 92,078
   * - base-16
     - 2026-12-20
     - ccadff1
     - GDS
     - 3.1
     - 0
     - 31.9, 14.5
     - not recorded
     - 0
     - 12,509
     - 94,975
   * - base-17
     - 2026-12-21
     - 7828935
     - GDS
     - 3.3
     - 0
     - 27.1, 8.5
     - 0 (187)
     - 0
     - 11,703
     - 85,071
   * - base-18
     - 2026-12-21
     - 00e8e93
     - GDS, sign-off
     - 27.6 (32.9 at sign-off)
     - 0
     - 26.5, 8.2 (24.6, 8.1 at sign-off)
     - 0 (669)
     - 0
     - 11,634
     - 84,081
   * - final-1
     - 2026-12-21
     - 6c97d55 (final)
     - GDS, sign-off
     - 8.0 (11.3 at sign-off)
     - 0
     - 25.8, 8.2 (25.3, 8.0 at sign-off)
     - 0 (888)
     - 0
     - 12,315
     - 91,351
   * - base-19
     - 2026-12-21
     - uncommitted
     - global route; detailed routing stopped
     - 
     - 
     - 
     - 0 (938)
     - 
     - 
     - 
   * - base-20
     - 2026-12-21
     - uncommitted
     - GDS
     - 15.9
     - 0
     - 28.6, 8.9
     - not kept
     - not kept
     - 11,556
     - 82,970
   * - base-21
     - 2026-12-21
     - uncommitted
     - GDS
     - 2.6
     - 0
     - 24.7, 8.0
     - not kept
     - not kept
     - 11,765
     - 85,159
   * - base-22
     - 2026-12-21
     - uncommitted
     - GDS
     - 14.8
     - 0
     - 27.9, 9.0
     - not kept
     - not kept
     - 11,813
     - 85,901
   * - base-23
     - 2026-12-21
     - uncommitted
     - GDS
     - 25.8
     - 0
     - 28.6, 7.5
     - 0 (853)
     - 0
     - 11,560
     - 83,132
   * - base-24
     - 2026-12-21
     - uncommitted
     - GDS
     - 20.3
     - 0
     - 28.5, 8.2
     - 0 (960)
     - 0
     - 11,764
     - 85,278
   * - base-25
     - 2026-12-21
     - e7b80f6
     - GDS, sign-off
     - 19.3 (24.3 at sign-off)
     - 0
     - 28.6, 8.9 (28.1, 6.7 at sign-off)
     - 0 (547)
     - 0
     - 11,756
     - 85,311
   * - final-2
     - 2026-12-21
     - e7b80f6 (final)
     - GDS, sign-off
     - 2.5 (4.8 at sign-off)
     - 0
     - 26.9, 8.0 (27.4, 8.1 at sign-off)
     - 0 (1,020)
     - 0
     - 12,415
     - 91,949
   * - base-26
     - 2026-12-23
     - 008c637
     - GDS, sign-off
     - 19.0 (20.4 at sign-off)
     - 0
     - 28.3, 8.9 (27.4, 8.6 at sign-off)
     - 0 (745)
     - 0
     - 11,831
     - 86,225
   * - final-3
     - 2026-12-23
     - 008c637 (final)
     - GDS
     - -11.9
     - -23.8
     - 28.6, 8.9
     - not kept
     - 0
     - 12,397
     - 91,881
   * - final-4
     - 2026-12-23
     - 2307706 (final)
     - GDS, sign-off failed on one port buffer
     - 29.2
     - 0
     - 28.4, 8.9
     - 0 (1,100)
     - 0
     - 12,416
     - 91,959
   * - final-5
     - 2026-12-23
     - 193f1b8 (final)
     - GDS, sign-off
     - 18.9 (22.7 at sign-off)
     - 0
     - 27.7, 8.4 (26.8, 7.5 at sign-off)
     - 0 (1,077)
     - 0
     - 12,412
     - 91,892
   * - base-27
     - 2026-12-23
     - 58d71c9
     - GDS, sign-off failed on slew
     - 16.4
     - 0
     - 28.0, 8.8
     - 0 (743)
     - 0
     - 11,856
     - 86,158
   * - base-28
     - 2026-12-23
     - 14ea70a
     - GDS, sign-off
     - 16.4 (22.7 at sign-off)
     - 0
     - 28.0, 8.8 (27.2, 8.9 at sign-off)
     - 0 (743)
     - 0
     - 11,856
     - 86,159
   * - final-6
     - 2026-12-23
     - 58d71c9 (final), the same at 14ea70a
     - GDS, sign-off
     - 16.7 (16.8 at sign-off)
     - 0
     - 27.9, 9.1 (27.6, 8.7 at sign-off)
     - 0 (1,665)
     - 0
     - 12,443
     - 92,090
   * - base-29
     - 2026-12-23
     - 4bde60a
     - GDS, sign-off
     - 7.6 (8.6 at sign-off)
     - 0
     - 28.6, 6.4 (28.3, 4.2 at sign-off)
     - 0 (794)
     - 0
     - 11,758
     - 85,595
   * - final-7
     - 2026-12-23
     - 4bde60a (final)
     - GDS, setup missed
     - -14.9
     - -14.9
     - 27.0, 7.2
     - 0 (not kept)
     - 0
     - 12,475
     - 92,945
   * - final-8
     - 2026-12-23
     - 7640a93 (final)
     - GDS, sign-off
     - 11.4 (12.5 at sign-off)
     - 0
     - 24.8, 9.1 (24.9, 5.8 at sign-off)
     - 0 (869)
     - 0
     - 12,482
     - 92,714

Base-19 to base-25 are laid out from base-18's synthesized netlist in
smaller 1.6:1 outlines, to bring the routed base to the specification's
48 % (``outline_resize.rst``). Base-25's outline (260.064 x 162.540 um) is
committed, and final-2 is the final revision in it. ``signoff_resized.rst``
records ``make signoff`` from a clean checkout, which laid both out again
and read SIGNOFF PASS for both.

Base-26 and final-3 are the first layouts of the RTL with the reset gates,
the extension header length and the latency holds (``rtl_freeze.rst``), in
the same outline and pin placement. Final-3 missed setup on the paths from
the descriptor pins through the beat count's adder, which the final's patch
then took off those paths, and final-4 is laid out from that patch. Final-4
failed sign-off on one input whose port buffer setup repair had removed, and
final-5 is laid out again from the global route with the flow's step that
gives such an input its buffer back. On base-26 that step changes nothing:
its global route database and routed DEF came out byte for byte the same.
``signoff_port_fixes.rst`` records the sign-off of base-26 and final-5.

Base-27 and final-6 are laid out from the RTL whose segmenter frees a
dropped super-packet's sets and record wherever its end entry is queued, with
the register side's cleared flops in the scan chains behind an AO22 each.
Base-27 failed sign-off on the slew of six SE pins of the ``scan_en`` tree,
which case analysis hid from the routed repair. Base-28 is base-27 again from
the ECO stage on, with ``scan_en`` free for that repair. The same ECO stage
found nothing to repair on final-6, whose routed DEF it left byte for byte
the same. ``signoff_dropped_runs.rst`` records both sign-off runs.

Base-29 and final-7 are laid out from the RTL whose ingress holds a first
beat behind a long segment's closing beat and behind beats of an earlier
super-packet left in the skid queue, and whose segmenter counts its output
register as busy. Final-7 missed setup by 14.9 ps after the routed repair on
the path from ``in_tvalid`` to the ready flop, and final-8 is laid out from
the final's patch that selects that flop's input by the port's valid.
``signoff_ingress_runs.rst`` records the runs and both sign-off runs.

Base-14 on are laid out in the frozen outline (262.656 x 164.160 um), with
the clock tree in SLVT. Base-14 and base-15 were synthesized from the frozen
RTL, base-16 and base-17 from the RTL with the backlog hold and the 11-bit
segment index (runs/rtl_freeze.rst). Base-16 on have the parity SRAM's macro
grid, and base-17 on the global route's smaller hold margin and the ECO stage
on sign-off's extraction. From base-16 on the slack is that after the ECO
stage: base-16's as the stage's own repair read it, base-17's extracted
again. Records:
``clock_insertion.rst`` (base-14, base-15), ``power_grid.rst`` and
``hold_margin.rst`` (base-16, base-17), ``signoff_base18.rst`` (base-18,
from the RTL with the third fix, the whole sign-off run that reads SIGNOFF
PASS). Final-1 is the final revision, laid out by the same stages
from the frozen RTL with the patches of ``eco/``; ``signoff_final1.rst`` and
``pin_comparison.rst`` record its sign-off run and its pins against
base-18's. ``signoff_release.rst`` records ``make signoff`` at commit
5b363a3 from an empty build folder, which laid both revisions out again,
gave the same DEFs as base-18 and final-1 and read SIGNOFF PASS for both,
and the ``make handoff`` that followed it.

Base-13 was the last layout in the pre-freeze outline. Base-10 to base-13 were synthesized afresh
from the RTL of that day (61,303 cells after synthesis) and share one
placement, and base-11 to base-13 one clock tree. From base-10 on the flow loads the shift mode beside the
functional one from the clock tree on, and its hold figures are the worst
over both modes. Their cell area and cell count are those of the finishing
step, and the slack is the flow's own extracted estimate, which runs a few
picoseconds apart from sign-off's. Base-10 is recorded in
``feed_points.rst``, and all four in ``clock_gate_copies.rst`` and
``shift_hold.rst``.

Base-9 was the layout before them. It is routed with no violation left, the
floorplan check meets every figure, and its sign-off run is recorded in
``signoff_base9.rst``. The RTL changed between base-8 and base-9 (61,271 cells
after synthesis, against 64,452 for base-6), and base-9 was synthesized
afresh. Base-7 and base-8 are recorded in ``template_orientation.rst``, base-8
with its 31 violations where macros abutted, which base-9 cured with gaps
between the macros that stand back to back. Records of the runs that decided
something:

- ``placement_repair.rst``: base-1 to base-2, setup repair after placement.
- ``outline_sizing.rst``: base-3 against base-2, the scan twins in the outline.
- ``reset_bound.rst``: base-4 to base-6, the bound on the reset ports.
- ``rtl_copy.rst``: the equivalence check against the RTL that was synthesized.
- ``check_refusals.rst``: the flow's checks on damaged copies of base-2.
- ``template_orientation.rst``: base-7 to base-9, the template macros turned
  upright and the gaps between abutting macros.
- ``signoff_base9.rst``: the first whole sign-off run, on base-9.
- ``shift_hold.rst``: base-10 to base-13, the scan input buffers and hold
  repair in both modes.
- ``clock_gate_copies.rst``: base-10 to base-13, copies of the wide clock
  gates and the balancing pads.
- ``feed_points.rst``: base-10, the supplies' feed points and the static drop.
- ``window_size.rst``: the cell counts at 256 and 192 bytes that set the
  header window.
- ``signoff_base13.rst``: the second whole sign-off run, on base-13.
- ``rtl_freeze.rst``: the RTL freeze and the outline that base-13's routed
  cell area gives at 48 %.
- ``signoff_port_fixes.rst``: base-26 and final-3 to final-5, the RTL for
  the port faults, the final's descriptor paths, the port-buffer step and
  their sign-off.
- ``signoff_dropped_runs.rst``: base-27, base-28 and final-6, the release of
  dropped super-packets, the register side in scan, the slew of the
  ``scan_en`` tree and their sign-off.
- ``signoff_ingress_runs.rst``: base-29, final-7 and final-8, the ingress
  holds behind a closing beat and a queued frame, the idle flag, the final's
  ready flop and their sign-off.
