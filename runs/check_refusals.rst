Checks on damaged copies
========================

Each check that the flow adds was run once on a damaged copy of base-2, to see
it fail. The placed design itself passes all of them.

The floorplan check (``make check-floorplan-fails``) reads a copy of the
placed DEF in which column 0's bank A is turned R0, away from its channel, and
the channel-mouth blockages are removed. It fails on both, and exits 1:

.. code-block:: text

   MISS column_orientation           0a:R0  (pairs MY and R0 facing one channel, parity R0)
   MISS channel_mouth_blockages      0 of 5
   floorplan check: 2 missed: column_orientation, channel_mouth_blockages

The checks that end ``make place`` were sourced in one session on the placed
database, each after one damage: constraints with a port name that matches
nothing, constraints without the egress output delays, a payload macro moved
onto its neighbour, and one cell's VDD pin disconnected. Each was refused:

.. code-block:: text

   DAMAGED unmatched: refused: Error: func_unmatched.sdc, 13 constraint matches nothing: get_ports out_tdatax
   DAMAGED open_endpoints: refused: constraints leave gaps
   u_payload.g_col\[0\].u_bank_b.u_ram overlaps u_payload.g_col\[0\].u_bank_a.u_ram
   DAMAGED overlap: refused: illegal macros
   unconnected supply pin _071297_/VDD
   DAMAGED supply: refused: 1 supply pins unconnected

The floorplan check also failed once on a good design. In base-3, chain 3
ended after 332 flops: setup repair had put a CKINVDCx20 inverter on the QN
net of ``u_walker.f_ip[8]``, and the check followed buffers and inverters by
name but not the clock inverters. It now follows them too, and base-2 and
base-3 trace all eight chains in full.

.. list-table::
   :header-rows: 1

   * - figure
     - base-3, before
     - base-3, after
   * - chains
     - 1945 1945 1945 332 1945 1945 1946 80
     - 1945 1945 1945 1945 1945 1945 1946 80
   * - scan flops in one chain
     - 12,083 of 13,696
     - 13,696 of 13,696

Not checked: a damaged pin placement and a damaged chain, which the same
figures cover but which were not tried.
