Runs
====

Every run below is of the base revision through the flow's ``make place``,
with the constraints of the functional mode at the slow corner. Runs base-1 to
base-3 used the RTL's first header window of 256 bytes, and base-4 on the
192-byte window that the RTL then took. Timing is placed timing with ideal
clocks on the SRAMs' typical-only views, so its figures are estimates. Overflow
is the global router's estimate after placement: gcell edges beyond their full
capacity, and in parentheses those beyond the 25 % reserve that the platform
keeps. No run has been routed yet, so there is no DRC count. Cell area counts
the standard cells with taps, and cells count them without taps.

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

Base-6 is the current placement: the floorplan check meets every figure, and
its netlist is proved equal to the RTL. Records of the runs that decided
something:

- ``placement_repair.rst``: base-1 to base-2, setup repair after placement.
- ``outline_sizing.rst``: base-3 against base-2, the scan twins in the outline.
- ``reset_bound.rst``: base-4 to base-6, the bound on the reset ports.
- ``rtl_copy.rst``: the equivalence check against the RTL that was synthesized.
- ``check_refusals.rst``: the flow's checks on damaged copies of base-2.
