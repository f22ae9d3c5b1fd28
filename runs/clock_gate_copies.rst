Copies of the wide clock gates, base-10 to base-13
==================================================

In base-9 the clock report found 469.3 ps of insertion delay at the slow
corner, against the specification's 350 ps. Before balancing, the trees of
the payload read and write gates were the latest by far, because each gate
drove 577 registers spread over every channel through three levels of
buffers:

.. code-block:: text

   clock: tree at u_payload.u_icg_rd.u_cell/CLK, mean arrival 414.1 ps at the slow corner
   clock: tree at u_payload.u_icg_wr.u_cell/CLK, mean arrival 382.1 ps at the slow corner
   clock: tree at u_merger.u_icg_pay.u_cell/CLK, mean arrival 353.3 ps at the slow corner

Every other tree was then padded up to 414 ps. In base-10 the clock tree
script copied each gate with more than 256 registers in three channels or
more, one copy a channel on the same enable, placed amid its registers. No
payload tree was then among the twelve latest, which ranged from 328 to
357 ps. The balancing
pads still overshot, and the latest tree grew from 357 to 384 ps in the four
rounds, so base-11 counts a pad as 25 ps at the slow corner instead of 20, and
15 ps at the fast corner instead of 12. The spines became BUFx16f.

Two ways of copying were tried up to the clock tree on the base-10 placement.
Copying by channel left the payload write gate's channel-0 part at 354 ps
and the aligner's compact 794-register gate at 347 ps. Copying every gate of
more than 256 registers into parts of at most 160 put 70 gates on the spines
and made the header window's taps the latest at 366 ps. Base-11 copies only
the five gates whose registers spread over more than 100 um of the row, into
parts of at most 160 registers, 24 gates in all.

Base-10 and base-11 also keep the trunk nets to M6 and M7, by the router's
own setting (``tools/clock_trunk.tcl``). A trial without it on the same
placement made the header window's north tap the latest tree before
balancing, at 409.1 ps against 341.0 ps, and 419.5 ps after it, so the
setting stays.

.. list-table::
   :header-rows: 1

   * - figure
     - base-9
     - base-10
     - base-11
   * - latest tree before balancing, slow (ps)
     - 414.1
     - 357.0
     - 354.0
   * - latest tree after balancing, slow (ps)
     - not recorded
     - 383.5
     - 357.4
   * - pads
     - 208
     - 182
     - 127
   * - insertion delay, slow and fast (ps)
     - 469.3, 280.3
     - 421.3, 262.6
     - 401.0, 249.6
   * - skew over 13,093 sinks, slow and fast (ps)
     - 70.2, 33.8
     - 44.2, 36.0
     - 40.6, 38.0
   * - port registers from the mean, slow and fast (ps)
     - 15.9, 11.8
     - 25.3, 11.8
     - 18.4, 11.1

Base-12 and base-13 keep base-11's clock tree and change only the repair at
the global route (``shift_hold.rst``). Their extracted insertion delay at the
slow corner is 402.4 and 400.6 ps, and their skew 43.1 and 42.2 ps.

The insertion delay still misses 350 ps by 51 ps. In base-11 the spines'
outputs are reached after 170 ps, and the latest trees (the merger's payload
gate and the header window's taps) need about 190 ps more through a tap or
gate and two or three levels of buffers. Fewer levels below the spines, or
spines that drive fewer and nearer loads, are still needed. Skew and the port
registers stay within their limits at both corners.
