Sign-off of the base revision, base-18
======================================

Base-18 is the routed layout of the base RTL at commit 00e8e93: the frozen
RTL with the three recorded fixes (the backlog hold, the 11-bit segment
index and the early release after a length mismatch), laid out in the
frozen 1.6:1 outline with the SLVT clock tree, the parity SRAM's macro grid,
the global route's 8 ps hold margin and the ECO stage. ``make
revision-signoff REVISION=base SIGNOFF_RECORD=--record THREADS=10`` built
it from synthesis, ran the project's own checks on the routed netlist and
then the whole sign-off run, which wrote ``runs/signoff.csv``. The sign-off
run took 31 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check had nothing to compare, because the run wrote the record.

.. list-table::
   :header-rows: 1

   * - figure
     - base-13
     - base-18
     - limit
   * - setup slack, SS (ps)
     - 15.0
     - 32.9
     - 0
   * - hold slack, FF (ps), worst of both modes
     - -2.7
     - 8.1
     - 0
   * - hold slack, SS (ps)
     - 2.3
     - 24.6
     - 0
   * - clock latency, mean at registers, SS (ps)
     - 354.7
     - 272.7
     -
   * - clock skew, sign-off (ps)
     - 42.6
     - 35.0
     -
   * - port skew, sign-off (ps)
     - not recorded
     - 18.5
     -
   * - static drop, VDD and VSS
     - 3.44 %, 3.12 %
     - 2.48 %, 1.88 %
     - 3 %
   * - power on the workload (mW)
     - 146.1
     - 144.9
     -
   * - cells after synthesis
     - 61,282
     - 60,704
     -
   * - cells placed (sign-off's count)
     - 85,965
     - 78,050
     -
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0

The project's own checks ran in the same make call, on the routed DEF and
netlist:

.. code-block:: text

   ok   utilization                  45.71 % (11634 of 25452 um2)  (48 % when rounded)
   ok   outline                      die 262.656 x 164.160 um, 43118 um2, 1.6000:1
   ok   slvt_share                   12.1 % of 78050 cells  (at most 32 %)
   ok   band_density                 48.1 % (5971 of 12413 um2)  (at most 62 %)
   slow insertion_ps 312.5 (u_walker.g_row[0].row_data[101]$_DFF_P_/CLK)
   slow skew_ps 37.9 over 13105 sinks
   slow ingress registers 3516 mean_ps 267.4 from_group_mean_ps 23.1 from_port_mean_ps 22.9
   slow egress registers 650 mean_ps 268.7 from_group_mean_ps 14.0 from_port_mean_ps 12.8
   fast insertion_ps 207.3 (u_payload.g_col[6].u_bank_b.u_ram/clk)
   fast skew_ps 32.4 over 13105 sinks
   fast ingress registers 3516 mean_ps 171.7 from_group_mean_ps 14.5 from_port_mean_ps 14.5
   fast egress registers 650 mean_ps 171.3 from_group_mean_ps 4.6 from_port_mean_ps 4.9
   SCAN PASS: 8 chains, 3802 shift cycles
   XCHECK PASS

The worst static drop on VDD is still at the parity SRAM (2.48 %), and on
VSS at a cell at the top of channel 2 (1.88 %). The utilization lies under
the 48 % at which the outline was fixed, for the reason given in
``hold_margin.rst``. The mutants check passes with one survivor among the
control mutants (``gso_aligner.sv:246``); doc/verification.rst gives what was
done about it. All timing, power and drop figures rest on the SRAMs'
typical-only views and are estimates.

The flow's own extraction of the same layout (``make clock-report``, which
extracts with the platform's via resistance and reads the wires before the
constraints) reads hold within 1.4 ps of the sign-off run and setup a few
picoseconds worse, so the ECO stage repairs against what sign-off judges,
with a little in hand on setup:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - flow, extracted
     - sign-off
   * - setup, func, SS
     - 27.6
     - 32.9
   * - hold, func, SS
     - 26.0
     - 24.6
   * - setup, func, FF
     - 231.7
     - 233.1
   * - hold, func, FF
     - 8.2
     - 8.1
   * - setup, shift, SS
     - 243.1
     - 256.2
