Second whole sign-off, base-13
==============================

Base-13 is the routed layout of the frozen RTL (commit 95cad5e), with the
scan input buffers, hold repair in both modes, the copied clock gates and
the feed points of runs/feed_points.rst. The whole sign-off ran with 10 jobs
and ``--record``, and wrote runs/signoff.csv. It took 50 minutes, most of it
in the timing audit behind the clocks, sdc, constrained and exceptions
checks.

Every check that failed on base-9 for the RTL or the bench now passes:
bench, coverage, mutants, gatesim (synthesized and final netlists, three
random starts and all ones), crossings (the raw reset reaches only the two
port gates), equiv and rtl. The layout checks pass as before: placement,
macros, grid, routing (0 violations), DRC, LVS, power, electrical (the scan
inputs now have buffers), clocks and parasitics. Two checks stay open:

.. code-block:: text

   OPEN  slack        40 of 42 items passed
           hold/func/FF and hold/shift/FF: -2.7 ps, u_payload.addr_q[1][7] to u_payload.g_col[8].u_bank_b addr_in[7]
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.444 % (at most 3), 24.1 mV at u_template.u_parity.u_ram
           fail drop/VSS: 3.1159 % (at most 3), 21.8 mV at u_template.u_parity.u_ram

The run also failed three checks only because their rows in signoff/pending
no longer had anything under them (crossings, gatesim, record); the rows are
removed, so the same run now reads SIGNOFF OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - base-9
     - base-13
     - limit
   * - setup slack, SS (ps)
     - 21.9
     - 15.0
     - 0
   * - hold slack, FF (ps), worst of both modes
     - -45.3
     - -2.7
     - 0
   * - clock latency, mean at registers, SS (ps)
     - 423.6
     - 354.7
     -
   * - clock skew, registers (ps)
     - 42.6
     - 41.3
     -
   * - port skew (ps)
     - 24
     - 19.0
     - 30
   * - static IR drop, VDD (%)
     - 7.64
     - 3.44
     - 3
   * - power, workload (mW)
     - 145.8
     - 146.1
     -
   * - placed cells, without taps
     - 87,938
     - 85,965
     -

The project's own clock report gives the largest insertion delay at SS as
400.6 ps against the specification's 350 ps, with 42.2 ps of skew over all
13,093 sinks. The floorplan check on the routed DEF reads 54.0 % utilization
against 48 %, because base-13 stands in the outline sized before the hold
buffers; the frozen outline is in runs/rtl_freeze.rst. Power and the drop
rest on the SRAMs' typical-only views and are estimates.
