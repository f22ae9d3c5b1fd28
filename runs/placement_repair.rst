Setup repair after placement
============================

Base-1 was the first placement of the complete base RTL. The flow then ended
with timing-driven global placement and detailed placement, with no repair of
its own. Placed timing missed the clock by 185.5 ps, at 138 endpoints.

.. code-block:: text

   clk setup_wns_ps -185.5 setup_tns_ps -6733.6
   reg_clk setup_wns_ps 860.6 setup_tns_ps 0.0

The failing endpoints were in the aligner (56), the segmenter (36), ingress
(28), the walker (17) and the merger (1). The worst path starts at the
ingress port ``in_tkeep[59]``, which arrives 450 ps after the clock, and runs
through a chain of eight full adders (a count of the keep bits) into
``u_ingress.q0[645]`` before any register. The aligner's and walker's worst
paths start at ``u_aligner.s2_lane`` and ``u_walker.mask_row``, whose loads
are spread over the band, and lose up to 280 ps in their first inverters and
buffers before the adder chains begin. The global router's estimate found no
gcell edge beyond its full capacity, so the fix was repair, not a new
floorplan.

Base-2 adds setup repair on the placed wires at the end of the global
placement stage (``repair_timing -setup``, margin 0), before detailed
placement. It repaired 160 endpoints with 828 buffers and 28,548 resized
cells, most of them threshold swaps. The SLVT share stayed at 9.3 %, well
under the specification's 32 %.

.. list-table::
   :header-rows: 1

   * - figure
     - base-1
     - base-2
   * - WNS clk (ps)
     - -185.5
     - 5.7
   * - TNS clk (ps)
     - -6,733.6
     - 0
   * - hold, ideal clocks (ps)
     - 21.0
     - 21.0
   * - cells
     - 72,634
     - 72,388
   * - SLVT share
     - 6.4 %
     - 9.3 %
   * - utilization
     - 45.6 %
     - 45.8 %
   * - band density
     - 48.9 %
     - 49.0 %

The repaired netlist was proved equal to the RTL by ``make equivalence``. The
port path through the keep count leaves little margin once the clock tree
adds its skew: a register on ``in_tkeep`` ahead of the count would remove it,
and is a question for the ingress RTL.

Not checked: the clock tree and its skew, hold at the fast corner, routing,
and the shift mode's timing beyond its constraint check (worst setup slack
191 ps and hold slack 2.8 ps with ideal clocks).
