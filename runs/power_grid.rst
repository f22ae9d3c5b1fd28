Macro grid over the 64x28 SRAM
==============================

Base-13 read 3.44 % of static drop on VDD and 3.12 % on VSS at the parity
SRAM (``u_template.u_parity.u_ram``, the 64x28 macro on the south edge),
against the specification's 3 %. The grid of ``flow/power_grid.tcl`` now
gives that macro a macro grid of its own and moves the core's M6 straps, and
the sign-off check reads 2.43 % on VDD and 1.86 % on VSS on base-13's routed
cells. These figures come from base-13 re-gridded, not from a routed layout,
and must be confirmed on the next one.

Cause
-----

The 64x28 macro draws 5.3 mW at the workload (2.8 mW from its Liberty view
and the 2.5 mW that the specification counts), about as much as a 64x256
macro, but through eight M4 bars of each net that are 14.4 um long and
0.096 um high. The core's M5 straps (0.12 um, 5.4 um apart) crossed the bars
only three times a net, through two V4 cuts each. The solver joins a macro's
supply pin to each bar at one point (x = 208.627 um), so each bar's current
runs along the bar to the nearest strap. The largest segment currents of
base-13's VDD solution near the macro lie between the bars and M6:

.. code-block:: text

   M5,207.8520,7.9680,M5,207.8520,8.4570,1.794e-03
   M5,207.8520,3.0570,M6,207.8520,3.0570,1.506e-03
   M5,207.8520,8.4570,M6,207.8520,8.4570,1.328e-03
   M4,207.8520,7.9680,M4,208.6270,7.9680,1.046e-03
   M4,207.8520,7.9680,M5,207.8520,7.9680,7.674e-04

On the path from the top VDD bar to the M6 strap at 8.457 um, the bar
segment (3.9 ohm in the solver's network), its V4 (5.9 ohm) and the strap
(1.9 ohm) drop about 12 of the 24.1 mV. The 64x256 macros, with 62 bars of
each net and six straps, read 0.67 %.

Change
------

The 64x28 has a macro grid of its own (``sram_small``) in both upright
orientations. Its M5 straps are 0.216 um wide, one of each net every 1.08 um,
so that no bar point is more than 0.54 um from a strap of its net. They take
the bars through two-row V4 bars and the core's M6 straps through four V5
cuts. The core's M5 straps stop at the 1.08 um halo. The payload and 64x256
macros keep the grid of base-13.

A macro grid's straps cover the instance only, so they reach M6 only where
an M6 strap of the net lies over the macro. With the old M6 offset (0.513
um) only one VDD strap (y = 3.057 um) crossed the 6 um high macro, and the
strap at 8.457 um that the core's M5 straps had reached was lost. The core's
M6 pairs therefore start 0.2 um into the core. Each net then has two M6
straps over the template macros on the south edge (VSS at 2.36 and 7.76 um,
VDD at 2.744 and 8.144 um). VDD's upper strap overlaps the macro's top edge
by 0.128 um, and the M5 straps are drawn up to 8.288 um to take its vias.
The M6 straps keep their width, spacing and pitch everywhere else, and M7 to
M9 are unchanged, so the feed points stay as ``make power-sources`` writes
them (``flow/power_sources.py`` on the new DEF writes the same table).

.. list-table::
   :header-rows: 1

   * - grid tried
     - VDD (%)
     - VSS (%)
   * - base-13's grid, rebuilt
     - 3.44
     - 3.12
   * - macro M5, 0.312 um every 2.16 um a net, M6 as before
     - 4.63
     - 1.96
   * - macro M5 and M6 straps, halo 0
     - 4.16
     - 2.55
   * - macro M5 and M6 straps, halo 1.08 um
     - 4.70
     - 2.25
   * - macro M5, 0.312 um every 2.16 um a net, M6 from 0.2 um
     - 2.68
     - 1.90
   * - macro M5, 0.12 um every 1.08 um a net, M6 from 0.2 um
     - 2.63
     - 1.92
   * - macro M5, 0.312 um every 1.08 um a net, M6 from 0.2 um
     - 2.45
     - 1.87
   * - macro M5, 0.216 um every 1.08 um a net, M6 from 0.2 um (kept)
     - 2.43
     - 1.87

The tries were judged with a scratch script in the build folder (not
committed) that runs OpenROAD's solver as the sign-off check does, with
base-13's instance powers from its power report, 2.5 mW more for each SRAM,
the configuration's feed points and the kit's layer resistances. On
base-13's grid it read 3.44 % and 3.12 %, as the sign-off run did. Macro M6
straps cut the core's M6 straps around the macro and leave VDD to a single
M7 strap, which is why they were dropped.

What was run
------------

Base-13's routed database (``build/base/final.odb``) was read in the layout
tool, the VDD and VSS wires and pins were removed, and the grid was built by
``flow/power_grid.tcl``. The signal wiring was removed from that scratch copy
first, because with it in place pdngen left out five short straps at the tops
of the channels and did not rebuild base-13's grid. The new special nets,
supply pins and via definitions were then spliced into base-13's routed DEF
as ``build/irtest/final.def``, with ``final.gds`` and ``synth/tx_gso.v``
linked to base-13's. Rebuilt from the old file in the same way, the special
nets equal base-13's in every shape and via count.

The signal wires of that DEF overlap the moved M6 straps and the new M5
straps over the 64x28, so the test layout is not routable. It serves for the
drop, which depends on the supply wires and the cells' power only. The run
was ``signoff run signoff/tx_gso.toml -D variant=irtest --only ir,power,grid
-j 4 --out build/ir/so_1`` and took 16.7 minutes:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 138 s
   PASS  power        4 of 4 items passed, 747 s
   FAIL  ir           2 of 4 items passed, 996 s
           fail pending/drop/VDD: nothing fails under the pending row tx_gso:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row tx_gso:ir:drop/VSS: remove the row

with the items of ``report.json``:

.. code-block:: text

   drop/VDD  pass  2.4301 % (at most 3), 17 mV at u_template.u_parity.u_ram (208.627, 5.28)
   drop/VSS  pass  1.8636 % (at most 3), 13 mV at rebuffer6135 (70.119, 154.98)

The ir check fails only on the two pending rows, which must be removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base-13
     - base-13 re-gridded
   * - worst drop, VDD
     - 3.44 % (24.1 mV) at the 64x28
     - 2.43 % (17.0 mV) at the 64x28
   * - worst drop, VSS
     - 3.12 % (21.8 mV) at the 64x28
     - 1.86 % (13.0 mV) at ``rebuffer6135`` (70.1, 155.0)
   * - 64x28, VSS
     - 3.12 %
     - 1.69 %
   * - worst payload SRAM, VDD
     - 1.42 %
     - 1.42 %
   * - worst standard cell, VDD
     - 2.36 % at (142.9, 153.6)
     - 2.32 % at (142.9, 153.6)
   * - worst standard cell, VSS
     - 1.81 % at (107.0, 151.2)
     - 1.86 % at (70.1, 155.0)
   * - mean drop, VDD
     - 3.01 mV
     - 2.99 mV
   * - power (mW)
     - 146.08
     - 145.97

Both rails meet the specification's 3 %. The worst standard cell on VSS
is now ``rebuffer6135`` at the top of the westmost channel, which read
12.6 mV before and 13.0 mV now. The topmost VSS M6 strap lies 0.313 um
lower than before, which probably accounts for the rise. That was not
traced.

Routing resource
----------------

.. list-table::
   :header-rows: 1

   * - place
     - tracks
     - under supply wires, base-13
     - under supply wires, new grid
   * - M5 over the 64x28 (14.63 um)
     - 305
     - 22
     - 153
   * - M6 over the band at the mid-die cut (x = 126.54 um)
     - 1,110
     - 154
     - 158
   * - M6 over the core height at the same cut
     - 2,430
     - 326
     - 326
   * - M5 across the core at y = 80 um
     - 5,184
     - 342
     - 342

Half the M5 tracks over the 64x28 are taken. The macro stands on the south
edge with nothing south of it, and its M4 is blocked by its own obstruction,
so these tracks carry little. The signal pins lie within 0.036 um of the
macro's west edge. The nearest new strap is 0.54 um inside that edge in
base-13 and 0.97 um inside it in the frozen outline, and the core's straps
keep 1.08 um away. The number of M2 to M5 via stacks on the cell rails is
unchanged.

Design rules
------------

The grid was also built on the floorplan of the frozen outline
(``build/base/floorplan.odb``, with taps and macros only), where the 64x28
stands at x = 210.816 um. Every via was made and both nets passed the grid's
connectivity check. The platform's KLayout deck (``asap7.lydrc``, a run-time
copy set to two threads) then ran on M4 to M9 and V4 to V8 of that floorplan,
with the SRAMs' supply bars added from their LEF, once with the old grid and
once with the new:

.. list-table::
   :header-rows: 1

   * - rule
     - old grid
     - new grid
   * - V4.M5.AUX.2
     - 48,716
     - 48,628
   * - V5.M6.AUX.2
     - 5,768
     - 5,952
   * - V6.M7.AUX.2
     - 40,320
     - 40,320
   * - V7.M8.AUX.2
     - 56,448
     - 56,448

These four rules are among those that the sign-off's DRC check leaves
unjudged. The same check on a grid without ``-cut_pitch`` on V6 and V8 found
74,880 V6.S.1-2-3 markers, so it sees via spacing. The new V4 bars have an
M4 enclosure 0.096 um high, as high as the SRAM's bar. Alone it breaks
M4.W.3 (400 markers with the bars left out), and inside the bar it adds no
edge. The sign-off's DRC check did not run on the new grid, because the test
DEF is not clean.

Not done
--------

- The figures rest on base-13's cells and power with a new grid under
  wiring that was routed for the old one. The next routed layout must confirm
  them. In the frozen outline two VDD M7 straps cross the 64x28, against
  one in base-13, and one VSS strap as before.
- The largest single part of VDD's remaining drop at the 64x28, about
  5 mV, lies in the one M7 strap of the net over the macro, which carries
  3.6 mA from the M6 strap at 8.144 um up to the M8 strap at 10.76 um. M8
  and M7 were left as they are. The block's own share of 1.5 % is not met
  there, nor by the cells at the tops of the channels (2.32 % VDD, 1.86 %
  VSS). The top 17 um of the core lie above the last M8 strap of each net
  (VDD at 140.36 um, VSS at 137.16 um) and are fed through M7 and the
  channels' own M5 straps. This round did not change that part of the grid.
- pdngen leaves out 37 M2 to M5 via stacks at x = 224.1 um when the grid is
  built on base-13's placed cells, before the change as after it, and none on
  the frozen outline's floorplan.
- The outline stage needs no change for this grid.
