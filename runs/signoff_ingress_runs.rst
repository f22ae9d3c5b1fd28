Ingress holds, the idle flag and the final's ready flop
=======================================================

Three faults were left after base-28 and final-6. A single segment ending in
a header beat missed its bound of 26 cycles behind a length-mismatch beat
that followed a long segment's closing beat, and behind a short pass-whole
frame taken whole while no bank was free, and ``STATUS.idle`` read 1 while a
frame's last beat stood on ``out_tvalid``. All three are mended in the RTL
(4bde60a, ``rtl_freeze.rst``, section Holds behind a closing beat and a
queued frame, and the idle flag) and laid out once in each revision, in the
same outline and pin placement.

Layout runs
-----------

Base-29 and final-7 were laid out from 4bde60a with the flow unchanged.
Base-29 closed. Final-7 missed setup on one endpoint, and the ECO stage's
routed repair could not mend it:

.. code-block:: text

   final-7  routed: setup_wns_ps -18.2    eco: setup_wns_ps -14.9
   Startpoint: in_tvalid (input port clocked by clk)
   Endpoint: u_ingress.in_tready_q$_DFF_P_
   ... _115820_/CON (FAx1_ASAP7_75t_SL) ... 19 cells ...
   -14.9   slack (VIOLATED)

The same flop was already the worst endpoint at placement (-2.2 ps, from
``in_tdesc[16]``), 40 ps earlier on the clock tree than the mean arrival
that the ingress inputs are timed against (266.7 against 306.2 ps). Its
input depends on ``in_tvalid`` through ``accept``, which selects the next
beat index, and the final's 14-bit index compares, the window sums and the
beat count's decrement all stood behind that select. Final-6 had met timing
with the same form of this logic. The final's patch now works out the flop's
input for a beat taken and for none, and the port's valid selects between
the two (7640a93, doc/final_revision.rst). For a taken first beat the next
beat is beat 1, which is the last by count at a length of 65 to 128 bytes,
so no adder of the descriptor's length is on the path. The clock tree was
left as it is, because the port group's other registers launch paths with
little slack (``u_ingress.q0`` to the aligner, +10.6 ps on final-7) that a
later clock would take.

.. list-table::
   :header-rows: 1

   * - stage, flow's timer
     - final-7
     - final-8
   * - placement, worst endpoint
     - -2.2 ps (``in_tready_q``)
     - +40.6 ps (walker); ``in_tready_q`` +47.6 ps
   * - clock tree
     - -19.4 ps
     - +10.2 ps
   * - routed, after the ECO stage
     - -14.9 ps
     - +11.4 ps

The equivalence checker proved final-8's placed netlist equal to the final
RTL before 7640a93 (the patch of 4bde60a), with that RTL as the reference:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make equivalence REVISION=final`` proves the same netlist equal to the
final RTL of 7640a93. The final bench's twelve runs and ``make
final-window-bench`` pass on it, with ``segment_cycles`` 25 and
``header_latency`` 8.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran from a clean
checkout of 82021d6 whose ``build/`` was an empty link. It laid both
revisions out again, with routed DEFs byte for byte those of base-29 and
final-8, and read for base-29:

.. code-block:: text

   ok   flops_in_one_chain  13186 of 13186 flops
   SCAN PASS: 8 chains, 3810 shift cycles
   XCHECK PASS
   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and for final-8, then the pin comparison:

.. code-block:: text

   ok   flops_in_one_chain  13431 of 13431 flops
   SCAN PASS: 8 chains, 3880 shift cycles
   XCHECK PASS
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes

``make handoff`` then wrote both revisions' views, and each mode's SDC read
back alone matched the project's constraints on all 5,798 slacks. Sign-off
counts 450 excepted endpoints on each revision, as on base-28 and final-6.

.. list-table::
   :header-rows: 1

   * - figure
     - base-28
     - base-29
     - final-6
     - final-8
   * - setup, SS
     - +22.7 ps
     - +8.6 ps
     - +16.8 ps
     - +12.5 ps
   * - hold, SS and FF
     - +27.2, +8.9 ps
     - +28.3, +4.2 ps
     - +27.6, +8.7 ps
     - +24.9, +5.8 ps
   * - insertion delay, SS and FF
     - 328.0, 218.4 ps
     - 332.1, 227.5 ps
     - 309.0, 206.0 ps
     - 319.9, 211.1 ps
   * - skew, SS and FF
     - 46.8, 35.2 ps
     - 62.9, 49.8 ps
     - 41.7, 30.9 ps
     - 48.0, 30.9 ps
   * - port registers from their group's mean, SS and FF
     - 13.1, 10.5 ps
     - 24.6, 14.2 ps
     - 17.0, 12.0 ps
     - 12.8, 7.7 ps
   * - clock slew, port skew (sign-off)
     - 27.1, 18.0 ps
     - 27.8, 35.9 ps
     - 26.5, 20.1 ps
     - 28.1, 20.0 ps
   * - static drop, VDD and VSS
     - 2.47, 1.90 %
     - 2.47, 1.90 %
     - 2.47, 1.89 %
     - 2.47, 1.89 %
   * - power on the workload
     - 144.9 mW
     - 144.7 mW
     - 148.4 mW
     - 148.3 mW
   * - cells after synthesis, placed
     - 62,365, 80,259
     - 61,458, 79,695
     - 67,732, 86,190
     - 67,900, 86,814
   * - utilization, band, header window
     - 48.15, 51.0, 53.7 %
     - 47.75, 50.2, 52.8 %
     - 50.53, 52.2, 56.6 %
     - 50.69, 52.1, 56.2 %
   * - flops in a scan chain
     - 13,186 of 13,186
     - 13,186 of 13,186
     - 13,431 of 13,431
     - 13,431 of 13,431

Base-29's setup margin is 14 ps less than base-28's, on the same kind of
path (``in_tdesc[16]`` to ``in_tready_q``, +7.6 ps in the flow's timer), and
its skew is 16 ps more, within the limits of 80 ps and 40 ps. Base keeps the
single form of the ready flop's input, which meets timing.

Timing, power and drop rest on the SRAMs' typical-only views, so they are
estimates. The clock figures are those of ``make clock-report`` on the
extracted routed design.

``make revision-signoff REVISION=final`` on the same final-8 in the working
checkout, whose tracked files were those of 82021d6 but for documents, read
the same (29 passed) and wrote the same figures.
