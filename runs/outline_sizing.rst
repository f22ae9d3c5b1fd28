Scan twins in the outline
=========================

The core was first sized from the synthesized cell area plus 10 % for scan,
the clock tree and repair. The scan step replaces 13,696 DFFHQN flops by SDFH
flops, which are a quarter larger, so scan alone adds 998 um\ :sup:`2`, or
10.5 % of the synthesized 9,488 um\ :sup:`2`. Nothing was left for the port
buffers, the ``scan_en`` tree and repair, and utilization ended above the
specification's 48 %.

Base-3 repeats base-2 with the first sizing, to measure it on the same
netlist and flow. The outline now counts every flop that will be replaced at
its scan twin's area, and adds 10 % for the rest.

.. code-block:: text

   outline: cells 9487.8 um2, scan 998.4 um2, macros 15840.3 um2, core 37583.1 um2 planned, core 245.376 x 153.360 um
   MISS utilization                  51.8 % (11290 of 21791 um2)  (at most 48 %)

.. list-table::
   :header-rows: 1

   * - figure
     - base-3, cells + 10 %
     - base-2, scan twins + 10 %
   * - core (um)
     - 245.38 x 153.36
     - 252.72 x 159.84
   * - utilization
     - 51.8 %
     - 45.8 %
   * - band density
     - 54.1 %
     - 49.0 %
   * - mid-die cut, wires over free tracks
     - 1,336 of 2,514 (53 %)
     - 1,377 of 2,884 (48 %)
   * - edges beyond the routing reserve
     - 1,612
     - 514
   * - WNS clk (ps)
     - 11.0
     - 5.7

Base-2 leaves 2.2 points of utilization for the clock tree and hold repair.
The outline is not frozen yet: it will be set from the first routed base, and
the final revision has to fit in it at 52 %.

Not checked: how much the clock tree and hold repair add, which decides
whether 2.2 points are enough.
