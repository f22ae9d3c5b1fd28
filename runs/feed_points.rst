Feed points of the supplies, base-10
====================================

Base-9's sign-off run found 7.64 % of static drop on VDD and 6.12 % on VSS,
against the specification's 3 %. The sign-off configuration fed each net at
18 points, on every second M9 strap of the net (43.2 um apart) at three
heights 50 um apart, and the northeast corner lay 28 um beyond the last row.
Those points were a guess at the chip's bumps, not at the grid that feeds a
hard block.

The block is fed by the DPU's grid through its M9 straps. The parent's top
straps are now taken to run east-west at 21.6 um for each net, over the
block's own M8 straps, and to feed the block where they cross its M9 straps
of the same net. ``flow/power_sources.py`` (``make power-sources``) writes
the 84 points of each net into ``signoff/tx_gso.toml`` from the floorplan's
straps. The 3 % is shared between the levels, because their drops add, and
the block takes 1.5 % of it. The run was ``signoff run signoff/tx_gso.toml -j
4 --only ir,power,grid`` on base-10:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 133 s
   PASS  power        4 of 4 items passed, 444 s
           fail drop/VDD: 3.4411 % (at most 3), 24.1 mV at u_template.u_parity.u_ram (208.627, 5.28)
           fail drop/VSS: 3.1137 % (at most 3), 21.8 mV at u_template.u_parity.u_ram (208.627, 4.896)

.. list-table::
   :header-rows: 1

   * - figure
     - base-9
     - base-10
   * - feed points a net
     - 18
     - 84
   * - power (mW)
     - 145.8
     - 144.9
   * - worst drop, VDD
     - 7.64 % at ``u_payload.g_col[7].u_bank_a``
     - 3.44 % at ``u_template.u_parity.u_ram``
   * - worst drop, VSS
     - 6.12 %
     - 3.11 % at ``u_template.u_parity.u_ram``
   * - worst payload SRAM, VDD
     - 7.64 %
     - 1.41 %
   * - worst standard cell, VDD
     - not recorded
     - 2.07 %, the clock tap and pads at the top of channel 2
   * - mean over every supply pin, VDD
     - 3.8 %
     - 0.41 %

With the feed points where a parent grid would put them, the drop is no
longer set by the distance to a feed point but by the block's own grid in two
places. The parity SRAM (14.6 x 6.0 um) reaches the M6 straps through only
three M5 straps of each net, 0.12 um wide. The clock tap of the channel-2
SRAMs stands with its pads and hold buffers in a few rows at the top of the
channel, which only the channel's own few M5 straps feed. The
grid was not strengthened in this round, so both rails still miss the
specification's 3 % and the block's 1.5 %. Denser M5 straps in the SRAMs'
macro grid, and pads spread along their tap, are the next changes to try.
