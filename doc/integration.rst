Integration
===========

tx_gso is delivered as one hard block in two revisions, base and final, with
the same outline, pins, supplies, clocks and scan ports. The parent places
either one in the same slot. This document gives what chip integration needs
to place and time the block. Figures are those of the recorded sign-off runs
named in the README, and every timing, power and drop figure rests on the
SRAMs' typical-only views, so it is an estimate.

Views
-----

``make handoff`` writes, for each revision under
``build/<revision>/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tx_gso.gds``
     - layout, cells and macros merged
   * - ``tx_gso.lef``
     - abstract: outline, pins, obstructions, supply straps
   * - ``tx_gso_slow.lib``, ``tx_gso_fast.lib``
     - timing models at SS and FF, each written in a session of its own and
       from constraints without the port drivers
   * - ``tx_gso.v``
     - routed netlist
   * - ``tx_gso_slow.spef``, ``tx_gso_fast.spef``
     - extracted parasitics (the kit has one set of extraction rules, so
       both corners carry the same wires)
   * - ``tx_gso_func.sdc``, ``tx_gso_shift.sdc``
     - the block's constraints for the functional and the scan shift mode,
       resolved on the routed block

Each mode's SDC is written from the routed block and its extracted wires with
the project's constraints applied as at sign-off. Both clocks are propagated,
and every port budget is set against a reference pin, the clock pin of the
register nearest the mean clock arrival of its clock. The file stands alone
and sources nothing. ``make handoff`` reads it back in a new session with the
routed netlist and SPEF, and stops unless the worst setup and hold slack of
every port, and of the block, match those of the project's constraints at
both corners.

Outline and pins
----------------

The die is 260.064 x 162.540 um, with the core 2.16 um inside each edge. The
north edge has no pins. Ingress pins (``in_``) lie on the west edge and egress
pins (``out_``) on the east edge, on M4 and M6 in turn, in byte-lane order
from south to north. Clock, resets, test, register port and scan pins lie on
the south edge from its west end, on M5 and M7 in turn, with ``clk`` first
and ``rst_n`` next. ``flow/pin_order.txt`` gives every pin's edge, layer and
position, and both revisions are placed from it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - entry
     - insertion delay, SS / FF
     - port registers' mean arrival, SS / FF
   * - ``clk``, base-29
     - 1.0 ns (10 ns in shift)
     - first south pin from the southwest corner
     - at most 332.1 / 227.5 ps
     - ingress 271.6 / 177.6 ps, egress 261.5 / 171.8 ps
   * - ``clk``, final-8
     - 1.0 ns (10 ns in shift)
     - first south pin from the southwest corner
     - at most 319.9 / 211.1 ps
     - ingress 280.6 / 182.6 ps, egress 281.0 / 181.6 ps
   * - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - south edge
     - about 70 / 41 ps (mean)
     -

The ingress and egress port registers are fed from one tap near mid-die by
branches of equal length and depth, so that they move alike between corners.
Each group lies within 24.6 ps (SS) and 14.2 ps (FF) of its own mean in
base-29, and within 12.8 ps and 7.7 ps in final-8. The
parent's DMA and MAC trees are to be matched to these arrivals.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own
registers, not from the clock pin. Each input is driven by a BUFx4 and each
output loaded with 10 fF in the block's constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ingress (``in_tdata``, ``in_tpar``, ``in_tkeep``, ``in_tlast``,
       ``in_tvalid``, ``in_tdesc``; ``in_tready`` out)
     - ``clk``
     - 450 ps
     - 450 ps
   * - egress (``out_*``; ``out_tready`` in)
     - ``clk``
     - 400 ps
     - 400 ps
   * - register port (``reg_*``)
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - scan ports, shift mode only
     - ``clk`` (chains 0 to 6), ``reg_clk`` (chain 7)
     - 3 ns
     - 3 ns

The resets are asynchronous, bounded by 1.0 ns from the pin with hold cut.

Supplies and drop
-----------------

The sign-off runs read a static drop of 2.47 % on VDD and 1.90 % on VSS for
base-29, and 2.47 % and 1.89 % for final-8, against the specification's 3 %.

The supply pins are the block's M9 straps of VDD and VSS, 1.6 um wide and
21.6 um apart for each net. The static drop was measured by sign-off with
the block fed where the parent's top straps are assumed to cross them: straps
running east-west 21.6 um apart for each net, over the block's own M8 straps
of that net, which gives 84 feed points for VDD and 96 for VSS. Each SRAM counts 2.5 mW on top
of its Liberty power. The block's own drop from those points is the figure
against the specification's 3 %; the parent's grid and bumps add their own.
A different parent pitch changes the feed points and needs a new run
(``make power-sources``).

Test
----

Scan is full but for the reset synchronizer cells and the first stage of each
data synchronizer, in eight chains: chains 0 to 6 on ``clk`` (about 1,870
flops each in base, 1,905 in final) and chain 7 on ``reg_clk`` (80 flops).
The register side's flops with an asynchronous clear (``req_q``, ``reg_ack``,
``reg_rdata``) are in chain 7 behind a scan multiplexer, and their clear
follows ``reg_rst_n`` directly in test mode. Each chain runs from
``scan_in[n]`` to ``scan_out[n]``, and a chain may invert, since the scan
flops have only an inverted output. The layout's chain table
(``build/<revision>/scan_chains.txt``) gives the order and polarity. Shift
with ``scan_en`` and ``test_mode`` high and both clocks at 10 ns.
``test_mode`` bypasses the reset synchronizers. In use, ``scan_en``,
``test_mode`` and ``scan_in`` are held low, and ``scan_out`` carries nothing.

Resets and register port
------------------------

``rst_n`` and ``reg_rst_n`` are active low, asynchronous and independent.
Each passes a two-flop synchronizer inside the block. While ``rst_n`` is low,
``in_tready`` and ``out_tvalid`` are low from the cycle in which it falls,
and every frame held in the block is lost, so the DMA's stream side and the
MAC's transmit side must be reset with ``rst_n``. ``in_tready`` and
``out_tvalid`` stay low until the reset has cleared the logic behind them,
also after a pulse shorter than one cycle. ``in_tready`` rises within 8 cycles after ``rst_n`` rises, and the
first beat then opens a super-packet. ``reg_rst_n`` resets the register port
alone, and ``reg_ack`` is low from the moment it falls. The interface document gives the
full rules (``doc/interface.rst``, section Resets).

The register port is a four-phase handshake in the ``reg_clk`` domain: the
host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``,
the block raises ``reg_ack`` with ``reg_rdata`` valid, the host lowers
``reg_req``, and the block lowers ``reg_ack``. The register map is in
``doc/registers.rst``.

Revisions and drivers
---------------------

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - driver release
     - difference
   * - base
     - 0x6750_0C01
     - the customer's first driver release
     - descriptor bit 39 (``jumbo``) is reserved, and a super-packet with it
       set is dropped as a descriptor error
   * - final
     - 0x6750_0C02
     - a release that sets the jumbo flag, which awaits the customer's
       approval
     - inner BIG TCP: with ``jumbo`` set the innermost IPv6 header's
       hop-by-hop Jumbo Payload header is removed from every segment, and a
       super-packet may reach 512 KB (``doc/final_revision.rst``)

With ``jumbo`` clear, final gives base's output, so a driver of the first
release runs on either revision.
