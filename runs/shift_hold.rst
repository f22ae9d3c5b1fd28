Scan input buffers and hold in both modes, base-10 to base-13
=============================================================

Base-9's sign-off run failed hold in the shift mode on the eight paths from
``scan_in[0..7]`` to the first SI pin of each chain, by 63.7 ps at SS and
45.3 ps at FF, and found no buffer on those eight ports. The flow read the
functional constraints alone, which hold ``scan_in`` at 0. Port buffering
passes over inputs under case analysis, and with the ports constant the
timer saw no path from them, so hold repair never padded them.

From base-10 on, global placement puts a BUFx6f on each scan input beside its
pin, after the other port buffers, and keeps it from later repair. From the
clock tree on, every stage loads the functional constraints as mode ``func``
and ``constraints/shift.sdc`` as mode ``shift`` (``flow/modes.tcl``), each at
the slow and the fast corner, so that setup and hold repair see the paths of
both modes. The flow's own timing summary then gives four scenes:

.. code-block:: text

   global_route: setup_tns_ps -0.2 slow setup_wns_ps -0.2 hold_wns_ps 27.2 fast setup_wns_ps 219.9 hold_wns_ps 9.5 shift_slow setup_wns_ps 232.4 hold_wns_ps 27.2 shift_fast setup_wns_ps 397.8 hold_wns_ps 9.5

``signoff run signoff/tx_gso.toml -j 4 --only slack,electrical,clocks`` on
base-11 found both of base-9's misses gone, the shift paths from the scan
inputs met by 13.8 ps at SS, and two new misses:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst hold25522/Y 0.4581 ns (at most 0.32), hold25519/Y 0.4576 ns (at most 0.32)
   fail hold/func/FF: -0.011165 ns (at least 0), u_payload.addr_q[0][2]$_DFFE_PP_/QN to u_payload.g_col[6].u_bank_a.u_ram/addr_in[2]; 12 of 28214 endpoints miss, by 0.05245 ns in all
   fail pending/port_buffers: nothing fails under the pending row tx_gso:electrical:port_buffers: remove the row

The hold misses are at the SRAM inputs, which the flow's global-route
estimate had met with 15 ps to spare, and which its extracted estimate
already showed 10 ps short. The slew misses are hold buffers on long nets.
Base-12 repaired hold at the SRAM inputs 35 ps further at the global route,
by an uncertainty on the SRAMs' clock pins for that step alone, and ran the
electrical repair after the hold repair. Its extracted estimate still missed
hold by 4.8 ps at the fast corner, now between registers (``u_payload.rd_row``
into the aligner). Base-13 repairs every end 20 ps over the limit at the
global route, and the SRAM inputs 25 ps more. It took 2,605 more cells than
base-12 and left setup at the slow corner with 0.6 ps by the flow's estimate.
Base-12 has not been through sign-off's timing.

.. list-table::
   :header-rows: 1

   * - figure (the flow's extracted estimate)
     - base-11
     - base-12
     - base-13
   * - setup slack, slow (ps)
     - -2.7
     - 2.4
     - 0.6
   * - hold slack, slow and fast, both modes (ps)
     - 28.2, -9.9
     - 22.2, -4.8
     - 11.2, -0.2
   * - cells, with taps
     - 87,204
     - 89,148
     - 91,753

The flow's extracted estimate read base-11's setup 13.5 ps worse and its
fast-corner hold 1.3 ps better than sign-off did.

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base-9
     - base-11
     - base-13
   * - hold slack, shift mode, SS and FF (ps)
     - -63.7, -45.3
     - 13.8, -11.2
     - 2.3, -2.7
   * - hold slack, functional mode, SS and FF (ps)
     - 20.2, 4.1
     - 20.7, -11.2
     - 2.3, -2.7
   * - setup slack, functional mode, SS and FF (ps)
     - 21.9, 234.3
     - 10.8, 221.1
     - 15.0, 221.0
   * - ports without a buffer
     - 8
     - 0
     - 0
   * - pins over the slew limit
     - 0
     - 7
     - 0

On base-13 the same run passed the electrical check, and one end still
misses hold at FF in both modes, by 2.7 ps: ``u_payload.addr_q[1][7]`` to
``addr_in`` of ``u_payload.g_col[8].u_bank_b``:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 622 s
           fail pending/slew/*: nothing fails under the pending row tx_gso:electrical:slew/*: remove the row
   OPEN  slack        40 of 42 items passed, 623 s
           fail hold/func/FF: -0.002725 ns (at least 0), u_payload.addr_q[1][7]$_DFFE_PP_/QN to u_payload.g_col[8].u_bank_b.u_ram/addr_in[7]; 1 of 28214 endpoints miss, by 0.002725 ns in all

The clocks check was not run on base-13.
