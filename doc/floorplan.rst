Floorplan
=========

tx_gso is one flat rectangle, 1.6 times as wide as it is high, with the long
side east-west. The eighteen payload SRAMs stand along the north edge in nine
columns, and the datapath runs from west to east in a band below them, from
the ingress pins on the west edge to the egress pins on the east edge. The
template SRAMs stand upright at the south edge in the middle of the band,
with their pins facing west and east. The clock, the resets, the register port and the
scan ports enter on the south edge at its west end. The north edge has no pins.

The outline is fixed. The scripts in ``flow/`` take it from one figure in
``flow/outline.tcl`` and place every macro, port, channel, strap and clock tap
in it by query, so both revisions get the same floorplan. The pins come from
the committed pin order, ``flow/pin_order.txt``. Figures given here are those
of the routed base revision named in each section.

Outline
-------

Utilization is the area of the standard cells, taps included and fill and
decap excluded, over the core area less the macro area. The outline is sized
so that the routed base stands at 48 %. The specification asks for a 1.6:1
rectangle. The core is a whole number of 0.27 um rows high, with a 2.16 um
margin on each side, and the die is 1.6 times as wide as it is high. Its
width is then 0.432 um times the number of rows plus six, which lies on the
0.054 um site and on the 0.048 um M5 track pitch, so the core is on whole
rows and sites. The payload banks stand on the 0.048 um M4 track grid so
that their pins lie on tracks, and bank A stands as close under the core's
north edge as that grid allows.

The routed cell area moves with the outline, because the hold buffers that
the clock tree and global routing stages add follow the balance of each
tree. In outlines of 581 to 586 rows the routed base held 7,381 to 9,271 of
those buffers and 11,556 to 11,813 um\ :sup:`2` of cells, a spread of
2.2 %, while 48 % when rounded is a window of 2 %. The outline was therefore
chosen by laying the base out in each and taking the one whose routed cells
round to 48 % (``runs/outline_resize.rst``). For a given outline and thread
count the flow repeats exactly.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core, 586 rows
     - 255.744 x 158.220 um (40,464 um\ :sup:`2`, 4,736 sites wide)
   * - die, with the 2.16 um margin
     - 260.064 x 162.540 um (42,271 um\ :sup:`2`, within the 43,614 um\ :sup:`2`
       that the specification allows)
   * - macros
     - 15,840.3 um\ :sup:`2`
   * - core less the macros
     - 24,624 um\ :sup:`2`
   * - standard cells, base-29 routed, taps included
     - 11,758 um\ :sup:`2`
   * - utilization
     - 47.75 %
   * - cell area that rounds to 48 % in this core
     - 11,696 to 11,942 um\ :sup:`2`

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
     - 50.544
     - 78.354
     - 95.526
     - 123.336
     - 151.092
     - 168.264
     - 196.020
     - 213.192
     - 240.948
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

Bank A is placed at y = 118.368 um, 0.012 um below the core's north edge,
and bank B at y = 75.888 um, ten M4 tracks (0.48 um) below bank A. Both are
on the M4 track grid, so every pin lies on a track. Columns that stand back
to back (1 and 2, 8 and 4, 5 and 6) are 0.432 um apart. The macros'
obstructions reach their edges, and abutting macros break the M4 spacing
rules at the seam. The five channels are 11.04 to 11.09 um wide, from
67.264, 112.246, 140.056, 184.984 and 229.912 um. The row of columns is
207.1 um wide and ends 0.24 um short of the east core edge. The 48.4 um west
of column 0 hold the header window, beside the ingress pins.

Band
----

The band is the area below the columns, from the west edge of column 0 to the
east edge of column 7 and from the core's south edge to the bottom of bank B.
In run base-29 that is 50.544 to 257.668 um by 2.16 to 75.888 um. Its free
area is 12,071 um\ :sup:`2` once the template macros are taken out. Band
density is the area of the cells whose centre lies in the band over that free
area. Design review item DR-8 holds it to 62 % for base and 68 % for final.

.. list-table::
   :header-rows: 1

   * - figure
     - base-29, routed
     - limit
   * - band density
     - 50.2 % (6,064 of 12,071 um\ :sup:`2`)
     - 62 %

Template site
-------------

The two 64x256 macros stand upright on the south edge, back to back under the
parity column (33.25 x 46.8 um each), 0.432 um apart. Data low
(``u_template/u_data_lo``, R0) is at x = 126.144 um with its pins facing west,
and data high (MY) at x = 159.840 um with its pins facing east. The 64x28
macro (R0) stands 15 um east of data high, at x = 208.224 um, with its pins
facing west across that gap. Their x origins are on the 0.432 um grid, and at y = 2.16 um every pin
lies on an M4 track. The macros were first turned R270 with their pins facing
north. The pins then stood across the M4 tracks, and detailed routing could
not close their edges (``runs/template_orientation.rst``).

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
     - 0.224 um over the core height
   * - east
     - 643 egress (``out_*``)
     - M4, M6 alternating
     - ``out_tvalid``, ``out_tready``, ``out_tlast``, then the lanes as on
       the west edge
     - 0.246 um over the core height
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

Clock tree
----------

The ``clk`` tree is built by ``flow/clock_tree.tcl`` on the placed design. A
trunk runs from the southwest corner to a hub in the band, and every
register, clock gate and SRAM hangs on it through a spine and a tap. Trunk
buffers are placed by the script, and the tree builder makes only the trees
below the taps and the gates. Every buffer and clock gate of the tree is
SLVT, except the balancing pads, which are there for their delay.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - place
   * - root
     - one BUFx16f
     - beside the ``clk`` pin in the southwest corner
   * - hub
     - one BUFx16f
     - 20 um below the band's top edge, where the two port branches are of
       equal length
   * - spines
     - four BUFx16f
     - an inner and an outer one on each side of the hub, each amid half of
       the taps and clock gates of its side
   * - port branches
     - two BUFx12f on each side
     - at one and two thirds of the way from the hub to the ingress and
       egress registers
   * - taps
     - BUFx4 for registers, BUFx12f for SRAMs
     - two in the header window, one for each fifth of the band, one at each
       channel mouth, one for each side's port registers, one for the SRAMs
       of each channel and one for the template macros

The ingress registers (3,517 in base-29, at the west edge) and the egress
registers (651, at the east edge) are those that take a port's input or
drive an output. Both groups hang on the hub through branches of equal
length and depth, so that a change of corner moves them alike (design review
item DR-9). The clock gates hang on their spine, or on their port branch,
without a tap, because a gate and its own subtree take about as long as a tap
and its tree. The SRAM clock pins are taken off the clock before the tree
builder runs, so that it builds no separate tree for them, and are hung on
their own taps afterwards.

Five clock gates drive more than 256 registers spread over more than 100 um
of the row: the aligner's second stage, and the read and write gates of the
payload and of the template. Each is copied after placement, and the copies
share the gate's enable and test enable. Their registers are halved along the
longer side until no part has more than 160, and each part gets a gate of its
own amid its registers (``u_payload.u_icg_rd.u_cell_copy_1`` and so on), 24
gates in all. The other large gates, whose registers lie close together,
are not copied, because their copies only loaded the spines further.

The trees below the taps, the port taps and the 41 clock gates are built with
BUFx4 to BUFx12f, at most 30 ps of skew within each and clusters of up to 48
registers. Clock wires are estimated as M5. The trunk, hub, spine and branch
nets are routed at double width and spacing on M6 and M7. ``reg_clk`` has a
small tree of its own from its port.

The trees below the taps differ in depth, and the gated ones are later by the
gate. The script then balances them at the taps and gates. Each tap or gate
whose registers' mean arrival is early gets BUFx4 pads in front, as many as
bring it nearest the latest tree at both corners without passing it at either.
A pad is counted as 25 ps at the slow corner and 15 ps at the fast one. Setup
and hold are then repaired at both corners and in both modes, with a hold
margin of 10 ps, and the cells are placed again. At the global route hold is
repaired with 8 ps in hand, and 10 ps more at the SRAM inputs. The ECO stage
then mends the last hold and setup ends and the slew and capacitance limits
on the routed and extracted design. Case analysis holds ``scan_en``
constant, and a constant net shows no slew, so the ECO stage lifts it for
the repair to see the slew of the ``scan_en`` tree as routed.

``flow/clock_report.tcl`` measures the tree on the extracted routed design
(``make clock-report``) and fails on a miss. Arrival is the mean of the early
and late arrival of the rising edge, insertion delay is the latest late
arrival, and skew is taken over every ``clk`` sink, the SRAM clock pins
included.

.. list-table::
   :header-rows: 1

   * - figure (base-29, extracted)
     - slow
     - fast
     - limit
   * - largest insertion delay
     - 332.1 ps
     - 227.5 ps
     - 350 ps at the slow corner
   * - skew over 13,132 sinks
     - 62.9 ps
     - 49.8 ps
     - 80 ps
   * - ingress registers from their mean, largest
     - 24.6 ps
     - 14.2 ps
     - 40 ps
   * - egress registers from their mean, largest
     - 14.6 ps
     - 8.4 ps
     - 40 ps
   * - port registers from the mean of both groups, largest
     - 23.0 ps
     - 13.3 ps
     - 40 ps
   * - mean arrival, ingress and egress
     - 274.4 and 266.8 ps
     - 180.2 and 174.1 ps
     -

The hub's output is reached after about 108 ps at the slow corner (the port's
driver, the root and the hub, with about 150 um of trunk wire), and the
spines' outputs after about 150 ps. Runs base-14 and base-15 built the tree
in SLVT, split each side's spine in two and dropped a trunk stop, which took
the insertion delay from base-13's 400.6 ps to 325.4 ps
(runs/clock_insertion.rst). ``make clock-report-fails`` runs the report on
the placed design, whose clock is one unbuffered net, and must see it fail.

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

The M6 straps start 0.2 um into the core, so that two straps of each net
cross the 6 um high 64x28 macro on the south edge.

The SRAMs' supply pins are M4 bars. Every SRAM stands upright, so the bars
run east-west and meet the M5 straps. The 64x28 macro draws about as much as
a 64x256 macro (5.3 mW at the workload) through eight bars of each net, 14.4
um long, which the core's straps crossed only three times a net. It has a
macro grid of its own: M5 straps 0.216 um wide, one of each net every 1.08
um, which cross every bar and reach both M6 straps of the net over the
macro, while the core's M5 straps stop at its 1.08 um halo. The M6 to M7 vias
are placed at a cut pitch of 0.078 um and the M8 to M9 vias at 0.114 um,
because the default via arrays break the via spacing rules there. Both supply
nets pass the grid's connectivity check, and every supply pin is on its net.

Feed points and static drop
---------------------------

The block's supply pins are its M9 straps. As a hard block in the DPU it is
fed from the parent's grid above M9, and that grid is not yet known. Its top
straps are assumed to run east-west at a pitch of 21.6 um for each net, over
the block's own M8 straps of the same net, and to feed the block wherever they
cross one of its M9 straps of that net. That gives 84 feed points for VDD
and 96 for VSS, 21.6 um apart both ways, since the VSS straps reach one
more row of crossings at the north edge. ``make power-sources`` writes them into the ``[power]``
table of ``signoff/tx_gso.toml`` from the floorplan's straps
(``flow/power_sources.py``), and must be run again if the parent's pitch or
the block's straps change.

The specification's 3 % is the block's static drop from these feed points
to its cells' and SRAMs' supply pins, as the sign-off run measures it, with
2.5 mW counted for each SRAM on top of its Liberty power. The parent's grid
and bumps add their own drop, which is not part of this figure, and the
project keeps no share of the 3 % for them as a target.

.. list-table::
   :header-rows: 1

   * - figure (base-29 sign-off run)
     - VDD
     - VSS
     - limit
   * - worst drop
     - 2.47 % at ``u_template.u_parity.u_ram``
     - 1.90 % at the same SRAM
     - 3 %
   * - worst standard cell
     - 2.41 % at the top of the core (x = 68.7 um, y = 157.9 um)
     - 1.74 % in channel 4 (x = 239.6 um, y = 138.8 um)
     -
   * - mean over every supply pin
     - 0.38 %
     - 0.28 %
     -
   * - power on the workload
     - 144.7 mW
     -
     -

Base-13, whose grid reached the parity SRAM through only three 0.12 um M5
straps of each net, read 3.44 % and 3.11 %. The macro grid over that SRAM
took its drop to 2.48 % on VDD (runs/power_grid.rst). What is left there lies
mostly in the single VDD M7 strap over the macro. The worst standard cells
stand at the top of the channels, above the last M8 strap of VDD.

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
against the tracks that are free there. The figures below are those of the
placement of run base-25. The cut is the global router's grid line nearest
mid-die, x = 129.96 um, over the band's height (2.16 to 75.888 um).
Wires are the router's guide segments that cross the cut on a horizontal
layer. Tracks are those of M2, M4 and M6 over the band, less those under a
supply strap or over a macro that obstructs the layer. At this cut the low
template macro (x = 126.144 to 159.394 um) takes the M2 and M4 tracks below
y = 48.96 um, so most of the band's wires cross on M6 there.

.. list-table::
   :header-rows: 1

   * - layer
     - wires
     - tracks
     - free tracks
   * - M2
     - 175
     - 1,912
     - 606
   * - M4
     - 316
     - 1,536
     - 561
   * - M6
     - 543
     - 1,152
     - 1,008
   * - all
     - 1,034
     - 4,600
     - 2,175

The cut is used to 48 % of its free tracks. The global router's estimate
finds no gcell edge beyond its full capacity, and 280 edges beyond the 25 %
that the platform keeps in reserve. ``make congestion`` writes these figures
to ``reports/mid_cut.txt``.

Scan
----

Every flop but the reset synchronizer cells and the first stage of each data
synchronizer (``meta_q``) is in a chain. After the floorplan each plain flop
is replaced by its scan twin. The kit has no scan twin of a flop with an
asynchronous clear, so each of the register side's cleared flops (``req_q``,
``reg_ack``, ``reg_rdata``, 34 in all) gets an AO22 in front of D instead,
selected by ``scan_en`` and its complement from one shared inverter. Eight
chains are stitched after a first global placement. Chains 0 to 6 take the
``clk`` flops in seven slices of equal count from west to east, and chain 7
the 80 ``reg_clk`` flops. Each chain snakes north through its slice in 5.4 um
bands. ``scan_en`` reaches the 13,152 SE pins and the 34 multiplexers of
base-27 through a buffer tree.

.. list-table::
   :header-rows: 1

   * - chain (base-27)
     - clock
     - flops
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,872 each
   * - 3, 6
     - ``clk``
     - 1,873 each
   * - 7
     - ``reg_clk``
     - 80

Checks
------

``make check-floorplan`` holds the routed DEF (the placed one in CI) and the
flow's settings to the figures of this document: the outline (at most
43,614 um\ :sup:`2` at 1.6:1), utilization (48 % for base and 52 % for final,
rounded), band density (at most 62 % for base and 68 % for final), the density of the header window west of column 0 (at most 62 %, where the final revision's growth lands; 52.8 % on base-29), the SLVT share of the
cells, the column order and orientation, the channel widths, the template site
and orientation, the channel-mouth blockages, rows clear of macros, the pin
sides and layers, the clock entry, the top routing layer (M7 for signals and
clock), and the chains traced through the netlist (every flop but the
synchronizer cells above in exactly one chain, one clock a chain, balanced
clock chains, a tree on ``scan_en``).
It prints each figure and fails on a miss.

Picture
-------

.. image:: layout.png

``doc/layout.png`` is drawn from the routed DEF by ``make layout-picture``.
Each standard cell is filled in the colour of its unit. Synthesis keeps the
unit's name on registers, clock gates and macros only, so a logic cell takes
the unit of most of its neighbours, and buffers, the clock tree and cells
left without a unit are grey. The SRAMs are outlined (payload banks A0 to A8
above B0 to B8, and the template's data_lo, data_hi and parity), and the
black marks outside the die edge are the pins.

Estimates
---------

Timing, power and drop rest on the SRAMs' typical-only views at every
corner, so their figures are estimates. The drop also rests on the assumed
feed from the parent's straps.
