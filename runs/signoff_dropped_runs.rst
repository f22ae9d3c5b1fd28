Dropped super-packets in a row and the register side in scan
============================================================

Two faults were left after the port repairs of base-26 and final-5. A
segment closed behind two super-packets in a row that a length mismatch
dropped whole left 9 cycles after its closing beat, and the 34 register-side
flops that ``reg_rst_n`` clears asynchronously stood outside the scan chains.
Both are mended in one new layout of each revision, base-28 and final-6, in
the same outline and pin placement.

Dropped super-packets
---------------------

The segmenter's early release served only the end entry directly behind the
entry being issued. The second end entry of a pair found its super-packet's
prepared set still in place at the head, discarded it there and was popped a
cycle later, while the ready flag had counted it as one row. The segmenter
now works out each queued entry's super-packet, releases a dropped one's
sets and record wherever its end entry stands, and holds the ready and
backlog flags while such a super-packet still holds either (6f4e1af,
``rtl_freeze.rst``, section Dropped super-packets in a row). The final's
patch carries the change unaltered.

.. list-table::
   :header-rows: 1

   * - run of the bench
     - RTL of 6017083
     - RTL of 6f4e1af
   * - base and final, ``+test=short``
     - fail, 44 segments above 8 (9 to 18 cycles)
     - pass
   * - final at ``HDR_BYTES`` = 320, ``jumbo_window_320``
     - fail, 30 segments above 8 (9 to 14 cycles)
     - pass
   * - base and final, the other eleven runs, ``segment_cycles`` and
       ``header_latency``
     - pass, 25 and 8
     - pass, 25 and 8

Register side in scan
---------------------

The kit has no scan flop with an asynchronous clear, so the swap passed over
``req_q``, ``reg_ack`` and ``reg_rdata`` and chain 7 held 46 flops. The swap
now puts an AO22 in front of D of each such flop outside the reset
synchronizers, selected by ``scan_en`` and its complement, and the stitch
takes the AO22's free input as the flop's scan input (b57bc25). The
asynchronous clear and its crossing entry of scheme ``other`` stay as they
were. The floorplan check now counts every flop but the reset synchronizer
cells and the data synchronizers' first stages:

.. code-block:: text

   base-26  MISS flops_in_one_chain  13127 of 13161 flops; 34 outside, such as u_regs.reg_ack$_DFFE_PP0P_, ...
   final-5  MISS flops_in_one_chain  13372 of 13406 flops; 34 outside, ...
   base-28  ok   flops_in_one_chain  13186 of 13186 flops
   base-28  ok   chains              1872 1872 1872 1873 1872 1872 1873 80
   final-6  ok   flops_in_one_chain  13431 of 13431 flops
   final-6  ok   chains              1907 1907 1907 1908 1907 1907 1908 80

The chain table script refuses base-26's netlist with the same 34 flops.
The scan shift bench passes all eight chains of both routed netlists.

Layout runs
-----------

The first layout of this RTL gave the AO22 and its output net the same name,
and sign-off's netlist reader refused the netlist. The net is now
``scan_data_N`` (58d71c9), and base-27 and final-6 were laid out from there.
Base-27 failed sign-off on slew:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst u_aligner.s2_lane[59][3]$_DFF_P_/SE 0.3596 ns (at most 0.32)
   SIGNOFF FAIL tx_gso-base (not signed off): 27 passed; failed: electrical, record

Case analysis holds ``scan_en`` constant in both modes, and the flow's timer
gives a constant net no slew, so the routed repair saw nothing ("pins at or
over limits 0"). With the case analysis lifted, the flow's extraction of
base-27 gives 0.371 ns on that pin. A slew margin on the global route's
buffering was tried on base-27's clock tree database and made it worse
(0.421 ns), since that buffering sees the nets constant too. The ECO stage
now lifts the case analysis on ``scan_en`` for the routed repair (14ea70a).
On base-27's routed database the repair then buffers the net and routes it
again, and the pin reads 35 ps. Base-28 is that ECO. On final-6 the same
stage found no violation and left the routed DEF byte for byte the same. The
record failure of base-27 is the comparison with base-26's figures, which the
runs below renew.

Sign-off
--------

``make revision-signoff REVISION=base SIGNOFF_RECORD=--record`` on base-28
and the same for final-6, at 14ea70a, then the pin comparison:

.. code-block:: text

   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes

.. list-table::
   :header-rows: 1

   * - figure
     - base-26
     - base-28
     - final-5
     - final-6
   * - setup, SS
     - +20.4 ps
     - +22.7 ps
     - +22.7 ps
     - +16.8 ps
   * - hold, SS and FF
     - +27.4, +8.6 ps
     - +27.2, +8.9 ps
     - +26.8, +7.5 ps
     - +27.6, +8.7 ps
   * - insertion delay, SS and FF
     - 345.9, 230.4 ps
     - 328.0, 218.4 ps
     - 324.9, 216.5 ps
     - 309.0, 206.0 ps
   * - skew, SS and FF
     - 52.5, 36.5 ps
     - 46.8, 35.2 ps
     - 39.6, 29.8 ps
     - 41.7, 30.9 ps
   * - port registers from their group's mean, SS and FF
     - 29.3, 19.9 ps
     - 13.1, 10.5 ps
     - 14.6, 10.9 ps
     - 17.0, 12.0 ps
   * - static drop, VDD and VSS
     - 2.47, 1.89 %
     - 2.47, 1.90 %
     - 2.71, 1.89 %
     - 2.47, 1.89 %
   * - power on the workload
     - 144.9 mW
     - 144.9 mW
     - 148.4 mW
     - 148.4 mW
   * - cells after synthesis, placed
     - 61,391, 80,325
     - 62,365, 80,259
     - 67,663, 85,992
     - 67,732, 86,190
   * - flops in a scan chain
     - 13,127 of 13,161
     - 13,186 of 13,186
     - 13,372 of 13,406
     - 13,431 of 13,431

Sign-off counts 450 excepted endpoints on each revision, against 514 on
base-26 and final-5. In the shift mode the scan multiplexer in front of
``reg_rdata`` takes its scan input, so the 32 paths from ``read_data_q``
that the maximum delay and hold cut from ``clk`` to ``reg_clk`` cover are cut
there. The timing audit of the shift mode at SS shows those two exceptions
covering 1 endpoint each, against 33 on base-26, and the functional mode's
counts are unchanged. ``make handoff`` then
wrote both revisions' views, and each mode's SDC read back alone matched the
project's constraints on all 5,798 slacks.

Timing, power and drop rest on the SRAMs' typical-only views, so they are
estimates. The clock figures are those of ``make clock-report`` on the
extracted routed design.

Clean rebuild
-------------

``make signoff THREADS=8`` then ran as one call from a clean checkout of
fdfa952 whose ``build/`` was an empty link. Both routed DEFs came out byte
for byte those of base-28 and final-6, and both runs passed with the record
compared against ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS tx_gso-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tx_gso-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   every pin on the same edge, layer and position in all layouts: yes
