Sign-off of the final revision, final-1
=======================================

Final-1 is the final revision's first layout: the base RTL and bench at
commit 00e8e93 with ``eco/final_rtl.patch`` and ``eco/final_tb.patch``
applied (commit 6c97d55), laid out by the base's own stages in the frozen
outline from the committed pin order. Synthesis gave 68,326 cells, 13,412 of
them registers, against 60,725 and 13,167 for the base; most of the growth is
the walker's lane select and its second header decode (doc/final_revision.rst).
``make revision-signoff REVISION=final SIGNOFF_RECORD=--record THREADS=10``
ran the project's own checks on the routed netlist and then the whole
sign-off run, which added the final's rows to ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compares the final's ports, pin shapes, pin order and
outline with base-18's routed DEF (``signoff/revision_final.toml``). The
mutants check passes with one control survivor, the same aligner line as in
the base (``gso_aligner.sv``, line 255 after the patch).

.. list-table::
   :header-rows: 1

   * - figure
     - base-18
     - final-1
     - limit
   * - setup slack, SS (ps)
     - 32.9
     - 11.3
     - 0
   * - hold slack, FF (ps), worst of both modes
     - 8.1
     - 8.0
     - 0
   * - hold slack, SS (ps)
     - 24.6
     - 25.3
     - 0
   * - clock latency, mean at registers, SS (ps)
     - 272.7
     - 269.2
     - 
   * - clock skew, sign-off (ps)
     - 35.0
     - 43.4
     - 
   * - port skew, sign-off (ps)
     - 18.5
     - 15.7
     - 
   * - clock slew, sign-off (ps)
     - 31.6
     - 27.9
     - 
   * - static drop, VDD and VSS
     - 2.48 %, 1.88 %
     - 2.48 %, 1.99 %
     - 3 %
   * - power on the workload (mW)
     - 144.9
     - 147.8
     - 
   * - cells after synthesis (sign-off's count)
     - 60,704
     - 68,305
     - 
   * - cells placed (sign-off's count)
     - 78,050
     - 85,320
     - 
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
     - 0

The project's own checks ran in the same make call:

.. code-block:: text

   ok   utilization                  48.39 % (12315 of 25452 um2)  (52 % when rounded)
   ok   outline                      die 262.656 x 164.160 um, 43118 um2, 1.6000:1
   ok   slvt_share                   11.1 % of 85320 cells  (at most 32 %)
   ok   band_density                 50.3 % (6239 of 12413 um2)  (at most 68 %)
   ok   window_density               53.4 % (4348 of 8148 um2)  (at most 62 %)
   slow insertion_ps 314.9 (u_payload.wdata_q[13]$_DFF_P_/CLK)
   slow skew_ps 43.4 over 13350 sinks
   slow ingress registers 3535 mean_ps 268.0 from_group_mean_ps 12.8 from_port_mean_ps 14.7
   slow egress registers 650 mean_ps 255.6 from_group_mean_ps 12.9 from_port_mean_ps 12.8
   fast insertion_ps 213.3 (u_payload.wdata_q[31]$_DFF_P_/CLK)
   fast skew_ps 37.1 over 13350 sinks
   SCAN PASS: 8 chains, 3872 shift cycles
   XCHECK PASS

The utilization is 48.39 %, not the 52 % that the specification expects of
the final. The final's routed cells take 682 um\ :sup:`2` (5.9 %) more than
the base's, where the plan estimated 8 %, and the base itself stands at
45.71 % (runs/hold_margin.rst). Nothing was padded. All timing, power and
drop figures rest on the SRAMs' typical-only views and are estimates.
