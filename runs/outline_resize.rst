Outline resized to 48 %
=======================

The outline of the RTL freeze (die 262.656 x 164.160 um, 592 rows) was sized
on the routed cells of base-13, which carried about 4,500 more hold buffers
than the flow later added. Base-18 stood at 45.71 % in it, against the 48 %
that the specification asks of the routed base. Runs base-19 to base-25 laid
the base out again in smaller 1.6:1 outlines, each from the synthesized
netlist of base-18 (the RTL and constraints are unchanged) with eight threads.

The first smaller outline put the core's north edge off the 0.048 um M4
track grid, and with it bank A, whose pins must lie on tracks. Detailed
routing stopped at once in base-19:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_payload.g_col\[0\].u_bank_b.u_ram/rd_out[0] (fakeram_256x64).
   2502 pins have none ... 2502 pins of blocks lie on no track of their layer

From base-21 on the banks are snapped down onto the M4 grid
(``flow/place_macros.py``), so that any number of rows can be used, and the
floorplan check accepts bank A up to one track below the north edge.

.. list-table::
   :header-rows: 1

   * - run
     - rows
     - die (um)
     - hold buffers, tree and global route
     - routed cells (um\ :sup:`2`)
     - utilization
     - setup after the ECO stage (ps)
   * - base-18
     - 592
     - 262.656 x 164.160
     - 7,926
     - 11,634
     - 45.71 %
     - 27.6
   * - base-19
     - 583
     - 258.768 x 161.730
     - 
     - stopped in detailed routing
     - 
     - 
   * - base-20
     - 584
     - 259.200 x 162.000
     - not kept
     - 11,556
     - 47.46 %
     - 15.9
   * - base-21
     - 582
     - 258.336 x 161.460
     - 9,070
     - 11,765
     - 48.87 %
     - 2.6
   * - base-22
     - 583
     - 258.768 x 161.730
     - not kept
     - 11,813
     - 48.79 %
     - 14.8
   * - base-23
     - 585
     - 259.632 x 162.270
     - 7,381
     - 11,560
     - 47.21 %
     - 25.8
   * - base-24
     - 581
     - 257.904 x 161.190
     - 9,252
     - 11,764
     - 49.14 %
     - 20.3
   * - base-25
     - 586
     - 260.064 x 162.540
     - 9,271
     - 11,756
     - 47.74 %
     - 19.3

The routed cell area does not follow the core area. It falls into two groups
about 2 % apart, set by the hold buffers that the clock tree stage and the
global route add with their margins: 7,400 to 7,900 in base-18 and base-23,
and 9,100 to 9,300 in base-21, base-24 and base-25. Which group an outline
falls into follows from the balance of its clock tree, which no earlier
stage predicts, and 48 % when rounded is a window of only 2 %. Base-20 and
base-23 came out below it, and base-21, base-22 and base-24 above. Base-25,
at 586 rows, rounds to 48 % with 47.74 %, and its cells may grow by 1.6 % or
shrink by 0.5 % before it leaves the window.

Base-25's outline is committed in ``flow/outline.tcl``, with the pin order
and the supplies' feed points written again from it (``make pin-order``,
``make power-sources``). The final revision is laid out in the same outline
(final-2).

Sign-off in the new outline
---------------------------

``make signoff THREADS=8`` at e7b80f6, from a clean checkout, laid out
base-25 again (its DEF is the same run's, with the same figures at every
stage) and final-2, and read SIGNOFF PASS for both
(``signoff_resized.rst``). Against the layouts of the larger outline:

.. list-table::
   :header-rows: 1

   * - figure
     - base-18
     - base-25
     - final-1
     - final-2
   * - utilization
     - 45.71 %
     - 47.74 %
     - 48.39 %
     - 50.42 %
   * - band density, header window density
     - 48.1 %, 50.3 %
     - 50.1 %, 53.2 %
     - 50.3 %, 53.4 %
     - 53.1 %, 55.4 %
   * - setup at SS, sign-off (ps)
     - 32.9
     - 24.3
     - 11.3
     - 4.8
   * - hold at FF, sign-off (ps)
     - 8.1
     - 6.7
     - 8.0
     - 8.1
   * - insertion delay at SS (ps)
     - 312.5
     - 326.0
     - 314.9
     - 331.7
   * - skew at SS (ps)
     - 37.9
     - 36.0
     - 43.4
     - 49.6
   * - static drop, VDD and VSS
     - 2.48 %, 1.88 %
     - 2.47 %, 1.89 %
     - 2.48 %, 1.99 %
     - 2.47 %, 1.89 %
   * - wire length (um)
     - 864,125
     - 839,140
     - 886,216
     - 923,352

The base's wires are 3 % shorter in the smaller core, and the final's 4 %
longer, with 600 more cells. The final keeps 4.8 ps of setup slack. The
clock trees end later (326.0 and 331.7 ps against 350): the balancing
stage pads every tap up to the latest tree below the taps, which reached
285.1 ps at SS in base-25 against 279.0 ps in base-18. Every figure rests on
the SRAMs' typical-only views and is an estimate.
