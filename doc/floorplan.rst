Floorplan
=========

tx_gso is one flat rectangle, 1.6 times as wide as it is high, with the long
side east-west. The eighteen payload SRAMs stand along the north edge in nine
columns, and the datapath runs from west to east in a band below them, from
the ingress pins on the west edge to the egress pins on the east edge. The
template SRAMs stand at the south edge in the middle of the band, turned so
that their pins face north. The clock, the resets, the register port and the
scan ports enter on the south edge at its west end. The north edge has no pins.

The scripts in ``flow/`` build the floorplan from the synthesized netlist and
find every macro and port by query, so the figures below follow from the
netlist and are rebuilt with it. The figures given here are those of the
current placement of the base revision (run base-6), with the 192-byte header
window. The outline will be frozen from the first routed base revision, and
the final revision must fit in it at 52 %.

Outline
-------

Utilization is the area of the standard cells, taps included and fill and
decap excluded, over the core area less the macro area. The core is sized for
48 % from the synthesized netlist. Every flop that the scan step will replace
is counted at the area of its scan twin, and 10 % is added for the clock tree,
port buffers and repair.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after synthesis
     - 9,186 um\ :sup:`2` (64,452 cells, 13,041 registers)
   * - growth from scan twins
     - 950 um\ :sup:`2` (13,033 flops)
   * - macros
     - 15,840 um\ :sup:`2`
   * - core area, 15,840 + (9,186 + 950) x 1.10 / 0.48
     - 39,069 um\ :sup:`2`
   * - core
     - 250.128 x 157.68 um
   * - die, with a 2.16 um margin
     - 254.448 x 162.00 um
   * - utilization after placement
     - 46.2 % (10,911 of 23,600 um\ :sup:`2`)

The core width is a multiple of 0.432 um, which is on both the 0.054 um site
and the 0.048 um M5 track pitch. The core height is a multiple of 2.16 um,
which is on both the 0.27 um row and the 0.048 um M4 track pitch. The margin
is 2.16 um for the same reason.

Payload columns
---------------

Column ``c`` holds slice ``c`` of bank A (``u_payload/g_col[c].u_bank_a``)
above slice ``c`` of bank B, with bank A's top on the core's north edge. Both
banks of a column share one pin channel, so a column's write and read
registers sit between its own pins. The macros have all their pins on the west
edge on M4. Columns are mirrored in pairs (MY, then R0) so that two columns'
pins face one channel. The parity column, column 8, stands in the middle of
the row with a channel of its own on its west side, where it faces the back of
column 3.

.. list-table::
   :header-rows: 1

   * - column (west to east)
     - 0
     - 1
     - 2
     - 3
     - 8
     - 4
     - 5
     - 6
     - 7
   * - west edge (um)
     - 46.224
     - 74.034
     - 90.774
     - 118.530
     - 146.286
     - 163.026
     - 190.782
     - 207.522
     - 235.278
   * - orientation
     - MY
     - R0
     - MY
     - R0
     - R0
     - MY
     - R0
     - MY
     - R0

Bank A is placed at y = 117.84 um and bank B at y = 75.84 um. Both are on the M4
track grid, so every pin lies on a track. The five channels are 11.04 to
11.09 um wide, from 62.944, 107.494, 135.250, 179.746 and 224.242 um. The row
of columns is 205.8 um wide and ends 0.29 um short of the east core edge. The
44.1 um west of column 0 hold the header window, beside the ingress pins.

Band
----

The band is the area below the columns, from the west edge of column 0 to the
east edge of column 7 (46.224 to 251.998 um) and from the core's south edge to
the bottom of bank B (2.16 to 75.84 um). Its free area is 11,961 um\ :sup:`2`
once the template macros are taken out. Band density is the area of the cells
whose centre lies in the band over that free area. Design review item DR-8
holds it to 62 % for base and 68 % for final.

.. list-table::
   :header-rows: 1

   * - figure
     - base, placed
     - limit
   * - band density
     - 48.6 % (5,818 of 11,961 um\ :sup:`2`)
     - 62 %

Template site
-------------

The two 64x256 macros stand side by side on the south edge, centred under the
parity column, turned R270 so that their pins face north into the band
(46.8 x 33.25 um each). Data low (``u_template/u_data_lo``) is at x = 107.568
um and data high at x = 154.656 um. The 64x28 macro is turned the same way
and stands 2 um east of data high, at x = 203.472 um. Their x origins are on
the 0.432 um grid, so that the pins, which now run along the north edge, lie
on M5 tracks.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - order, from the south or west end
     - spacing
   * - west
     - 707 ingress (``in_*``)
     - M4, M6 alternating
     - ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tdesc[0..63]``, then
       for each lane ``l`` from 0 to 63: ``in_tdata[8l..8l+7]``,
       ``in_tpar[l]``, ``in_tkeep[l]``
     - 0.223 um over the core height
   * - east
     - 643 egress (``out_*``)
     - M4, M6 alternating
     - ``out_tvalid``, ``out_tready``, ``out_tlast``, then the lanes as on
       the west edge
     - 0.245 um over the core height
   * - south
     - 99: clock, resets, test, register port, scan
     - M5, M7 alternating
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``reg_clk``,
       ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[0..9]``,
       ``reg_wdata[0..31]``, ``reg_ack``, ``reg_rdata[0..31]``,
       ``scan_in[0..7]``, ``scan_out[0..7]``
     - 0.432 um, from x = 2.36 to 44.70 um
   * - north
     - none
     -
     -
     -

Each pin is placed on the nearest track of its layer, inside the die. The
lanes run north in the order in which the align shifter and the header window
take them, and the egress lanes mirror them. The pin order is written to
``pin_order.txt`` beside the floorplan database, for the comparison between the
revisions.

Clock entry
-----------

``clk`` is the first pin from the southwest corner (x = 2.36 um, M5) and
``rst_n`` the next (x = 2.83 um, M7), where the chip's clock spine taps the
block. The reset synchronizers, the register port and the clock root are
placed in the southwest corner beside them.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
   * - M5
     - straps, north-south
     - 0.12
     - 5.4
   * - M6
     - straps, east-west
     - 0.288
     - 5.4
   * - M7
     - mesh, north-south
     - 0.544
     - 10.8
   * - M8
     - mesh, east-west
     - 1.6
     - 21.6
   * - M9
     - mesh and block supply pins, north-south
     - 1.6
     - 21.6

The SRAMs' supply pins are M4 bars. Over the upright payload macros the bars
run east-west and meet the M5 straps. Over the turned template macros they run
north-south and are joined to the M6 straps through M5. The M6 to M7 vias are
placed at a cut pitch of 0.078 um and the M8 to M9 vias at 0.114 um, because
the default via arrays break the via spacing rules there. Both supply nets
pass the grid's connectivity check, and every supply pin is on its net.

Keep-outs
---------

Rows stop 1.08 um from every macro, so no cell is placed against a macro edge
or under a channel's pins. A soft placement blockage closes the mouth of each
channel, across its width and from 2.7 um below the bottom of the columns to
5.4 um above it, because every wire between the channel's registers and the
band turns there. Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every
row and every 25 um along it, so that every cell lies well within the kit's
tap distance, in the channels too.

Mid-die cut
-----------

Design review item DR-7 asks for the wires that cross the band at mid-die
against the tracks that are free there. The cut is the global router's grid
line nearest mid-die, x = 127.11 um, over the band's height. Wires are the
router's guide segments that cross the cut on a horizontal layer. Tracks are
those of M2, M4 and M6 over the band, less those under a supply strap or over
a macro that obstructs the layer. At this cut the low template macro takes the
M2 and M4 tracks below y = 35.4 um.

.. list-table::
   :header-rows: 1

   * - layer
     - wires
     - tracks
     - free tracks
   * - M2
     - 420
     - 1,911
     - 908
   * - M4
     - 459
     - 1,535
     - 842
   * - M6
     - 500
     - 1,151
     - 1,007
   * - all
     - 1,379
     - 4,597
     - 2,757

The cut is used to 50 % of its free tracks. The global router's estimate
finds no gcell edge beyond its full capacity, and 588 edges beyond the 25 %
that the platform keeps in reserve.

Scan
----

Every flop but the reset synchronizer cells and the first stage of each data
synchronizer (``meta_q``) is replaced by its scan twin after the floorplan.
Eight chains are stitched after a first global placement. Chains 0 to 6 take
the ``clk`` flops in seven slices of equal count from west to east, and chain
7 the 81 ``reg_clk`` flops. Each chain snakes north through its slice in
5.4 um bands. ``scan_en`` reaches the 13,033 SE pins through a buffer tree.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,850 each
   * - 3, 6
     - ``clk``
     - 1,851 each
   * - 7
     - ``reg_clk``
     - 81

Checks
------

``make check-floorplan`` holds the placed DEF and the flow's settings to the
figures of this document: utilization, band density, the SLVT share of the
cells, the column order and orientation, the channel widths, the template site
and orientation, the channel-mouth blockages, rows clear of macros, the pin
sides and layers, the clock entry, the top routing layer (M7 for signals and
clock), and the chains traced through the netlist (each scan flop in exactly
one chain, one clock a chain, balanced clock chains, a tree on ``scan_en``).
It prints each figure and fails on a miss.

Not yet done
------------

The clock tree, hold repair, routing and the outline freeze follow. The
matched branches to the ingress and egress port registers (design review item
DR-9) are built with the tree. Placed timing uses ideal clocks and rests on
the SRAMs' typical-only views, so its figures are estimates.
