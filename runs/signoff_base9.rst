First whole sign-off, base-9
============================

Base-9 is the first base layout taken to GDS. ``make signoff`` found every
stage up to date, ran the floorplan check and the clock report, and then the
whole sign-off run with 8 jobs. The floorplan check met every figure. The
clock report missed the insertion delay at the slow corner:

.. code-block:: text

   slow insertion_ps 469.3 (u_ingress.q1[550]$_DFF_P_/CLK)
   slow skew_ps 70.2 over 13093 sinks
   MISS slow insertion delay over 350.0 ps
   slow ingress registers 3507 mean_ps 431.7 from_group_mean_ps 14.7 from_port_mean_ps 12.2
   slow egress registers 650 mean_ps 415.6 from_group_mean_ps 8.8 from_port_mean_ps 15.9
   fast insertion_ps 280.3 (u_template.u_parity.u_ram/clk)
   fast skew_ps 33.8 over 13093 sinks

The layout checks passed: placement, macros, grid, routing, LVS and DRC
(the deck on 84 of the die's 416 windows, with 61,705 markers in the 13 rules
that stock blocks break too). Setup and hold met in the functional mode at
every corner, and equivalence, the RTL check, the structure check and power
passed. These failed:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
           fail hold/shift/SS: -0.063704 ns (at least 0), scan_in[1] to u_regs.cmd_wdata_q[31]$_DFFE_PP_/SI; 8 of 28205 endpoints miss
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 3 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 7.6391 % (at most 3), 53.5 mV at u_payload.g_col[7].u_bank_a.u_ram (242.882, 136.848)
           fail drop/VSS: 6.1164 % (at most 3), 42.8 mV at rebuffer11290 (115.56, 151.74)
   FAIL  crossings    5 of 6 items passed
           fail reset/rst_n: reg_rst_n to reg_ack: stage 1 of 2 (reg_ack) must feed one flip-flop of its own clock and nothing else
   FAIL  bench        14 of 16 items passed
           fail run/test=random,seed=1: BENCH FAIL random: cannot open tests/cases/stress_random/ingress.hex
   ERROR coverage, ERROR mutants: the same run could not open its case
   FAIL  gatesim      21 of 24 items passed
           fail final/test=random,seed=1: BENCH FAIL random: nothing moved for 20000 cycles (ingress beat 6038 of 8144, egress beat 5917 of 7173)

Causes:

- Shift-mode hold and the port buffers both come from ``scan_in``. The flow
  is timed in the functional mode alone, where ``scan_in`` is held at 0, so
  the eight scan inputs got no port buffer and their paths to the first SI of
  each chain no hold repair. The clock reaches those flops about 430 ps after
  the port. A buffer on each scan input, and a hold repair with the shift
  constraints loaded, are the fix.
- The drop was computed with the chip's feed points taken as one point on
  every second M9 strap of each net, three heights 50 um apart. The worst
  points lie in the northeast corner and along the north edge, beyond the last
  feed point. The feed pattern is the chip's, and must be settled with it.
- The reset crossing fails in the RTL. The asynchronously asserted reset of
  ``u_rst_core`` reaches 302 walker and ingress registers and five clock-gate
  enables, and that of ``u_rst_reg`` reaches the D of ``reg_ack``, where the
  interface allows it only at the ``in_tready`` and ``out_tvalid`` gates.
- The stress cases and the testbench were changed while the run went on. The
  bench, coverage and mutants runs could not open the new cases, and the
  final netlist's random run stopped on a case newer than its synthesis. These
  checks must be run again on a settled tree.

The run took 48 minutes, most of it in the timing audit behind the clocks,
sdc, constrained and exceptions checks, and all four passed. The run ended:

.. code-block:: text

   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tx_gso-base: run once with --record, and commit it
   SIGNOFF FAIL tx_gso-base (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, crossings, ir, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - limit
   * - setup slack, functional mode, SS and FF (ps)
     - 21.9, 234.3
     - 0
   * - hold slack, functional mode, SS and FF (ps)
     - 20.2, 4.1
     - 0
   * - hold slack, shift mode, SS and FF (ps)
     - -63.7, -45.3
     - 0
   * - clock latency, SS (ps)
     - 423.6
     -
   * - clock skew (ps)
     - 42.6
     -
   * - port registers from the mean (ps)
     - 24.0
     - 50
   * - clock slew (ps)
     - 30.0
     - 60
   * - power (mW)
     - 145.8, of which the SRAMs 112.3
     -
   * - static drop, VDD and VSS
     - 7.64 %, 6.12 %
     - 3 %
   * - cells, without taps and fill
     - 87,938
     -
   * - wire length (um)
     - 871,094
     -

Every miss stands in ``signoff/pending``. The run has no row in
``runs/signoff.csv`` yet, because the first run with ``--record`` should be
one whose bench and netlists are settled.
