Bound on the reset ports
========================

In the first RTL with the 192-byte window, ``reg_ack`` was ANDed with the
register port's asynchronous reset after its flop, so that it fell with
``reg_rst_n`` itself, as ``in_tready`` and ``out_tvalid`` fall with ``rst_n``.
The constraints bound every path from the reset ports to one clk period
(``set_max_delay 1000``). The path from ``reg_rst_n`` through the clear pin of
``u_rst_reg.u_stage2`` to ``reg_ack`` then had to arrive 1,000 ps after the
port less the register port's 5,000 ps output delay, which no path can meet.
Synthesis reported it first:

.. code-block:: text

   Note: [FLOW-040] 64348 cells, 13039 of them registers, area 24690.0; the clock of 10000 ps is missed by 3972 ps, at reg_clk
   Note: [FLOW-046] the latest path runs from reg_rst_n to reg_ack

In base-4 placement reported a worst slack of -4,123.9 ps, and setup repair
spent itself on that path: the ``clk`` paths ended 322.6 ps short.

Base-5 bounded the reset ports only up to the reset synchronizer cells and
timed the assertion to the outputs as ordinary paths. Timing closed, but the
sign-off tool's early run refused the constraints, because an asynchronous
input must keep a bound on every path, and a port that is not bound on all of
them is held to its port budget:

.. code-block:: text

   fail port_hold: 2 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): reg_rst_n, rst_n
   fail input_delay/func: reg_rst_n: [0, 0] ns as written at SS (min at most 0, max at least 5); rst_n: no [[timing.port]] gives input_ns

The constraints went back to the bound on every path from the reset ports. The
RTL then moved the gate in front of the ``reg_ack`` flop, so that the
acknowledge falls at the first ``reg_clk`` edge of a reset and leaves from a
flop, and the impossible path is gone. ``in_tready`` and ``out_tvalid`` keep
their gates, whose paths are allowed 550 and 600 ps under the bound.

.. list-table::
   :header-rows: 1

   * - figure
     - base-4
     - base-5
     - base-6
   * - reset bound
     - every path
     - synchronizers only
     - every path
   * - ``reg_ack``
     - gated after its flop
     - gated after its flop
     - from a flop
   * - worst slack, all groups (ps)
     - -4,123.9
     - 21.7
     - 13.2
   * - WNS clk (ps)
     - -322.6
     - 21.7
     - 13.2
   * - TNS clk (ps)
     - -21,090.2
     - 0
     - 0
   * - early sign-off of the constraints
     - passed
     - refused
     - passed

Not checked: these paths behind the clock tree.
