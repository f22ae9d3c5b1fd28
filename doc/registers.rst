Register port
=============

The register block (``gso_regs``) holds the configuration, status and
counters in the ``clk`` domain and serves the host's four-phase handshake in
the ``reg_clk`` domain. The register map is given in the tx_gso interface,
section Registers. This section describes the crossing between the two clocks,
its behaviour across each reset, and the rules of the counters and the
``INJECT`` bits.

Crossing
--------

The crossing is a four-phase request and acknowledge of its own, behind the
host's handshake. Only two levels cross the clock boundary through
synchronizers (``gso_sync``, two flops each): the request ``req_q`` into
``clk`` and the acknowledge ``ack_q`` into ``reg_clk``. Address, write flag,
write data and read data cross as qualified data. They are held stable by the
sending side for as long as the receiving side may sample them, and the
receiving side samples them only after it has seen the synchronized level.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - held stable
     - sampled
   * - ``req_q``
     - ``reg_clk``
     - ``clk``
     - level, synchronized
     -
   * - ``host_we_q``, ``host_addr_q``, ``host_wdata_q``
     - ``reg_clk``
     - ``clk``
     - from before ``req_q`` rises until the acknowledge is seen
     - once, in the cycle after the synchronized request rises
   * - ``ack_q``
     - ``clk``
     - ``reg_clk``
     - level, synchronized
     -
   * - ``read_data_q``
     - ``clk``
     - ``reg_clk``
     - from the cycle that raises ``ack_q`` until the request falls
     - once, in the cycle that raises ``reg_ack``

An access runs as follows:

1. The register side sees ``reg_req`` high while it is idle. It captures
   ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``req_q``.
2. The core side sees the synchronized request and captures the command in
   ``clk`` flops (``cmd_*_q``). In the next cycle, if the core is out of reset,
   it performs the write or reads the register into ``read_data_q``, and raises
   ``ack_q``.
3. The register side sees the synchronized acknowledge. It copies
   ``read_data_q`` into ``reg_rdata``, raises ``reg_ack`` and lowers ``req_q``.
4. The core side sees the request fall and lowers ``ack_q``.
5. The register side lowers ``reg_ack`` once the host has lowered
   ``reg_req``. It takes the next request after the synchronized acknowledge
   has fallen.

Every path between the two domains runs from a flop to a flop, through no
logic other than the enable and reset of the capturing flop. The constraints bound these
paths by a maximum delay, and the qualification leaves at least one cycle of
the receiving clock before the data is used.

.. list-table:: Latency with the core out of reset
   :header-rows: 1

   * - figure
     - ``reg_clk`` cycles
   * - ``reg_req`` raised to ``reg_ack`` high, read
     - 4
   * - ``reg_req`` raised to ``reg_ack`` high, write
     - 4
   * - one request raised to the next, with a host that lowers ``reg_req`` on
       the edge after it sees ``reg_ack`` high and raises the next request on
       the edge after it sees ``reg_ack`` low
     - 7

Cycles are counted from the ``reg_clk`` edge after which the host raises
``reg_req`` to the edge after which ``reg_ack`` is high. The core part takes
four ``clk`` cycles, well inside one ``reg_clk`` cycle, so the latency does
not depend on the phase between the clocks. Read and write take the same path
and the same time.

Resets
------

The register side is reset by ``reg_rst_n`` through ``u_rst_reg``. Its flops
are cleared by the synchronizer's output (``reg_async_n``) as ``reg_rst_n``
falls, and released by the retimed reset (``reg_rst_n_sync``). The core
side of the crossing (request synchronizer, command, ``read_data_q`` and
``ack_q``) is reset by ``reg_rst_n`` through ``u_rst_reg_core``, in the
``clk`` domain. The registers and counters are reset by ``rst_n``. A core
reset therefore leaves the crossing in its state, and an access in flight is
neither dropped nor repeated by it.

The core side performs an access only in a cycle where ``core_rst_n`` is
high. A request seen during a core reset waits with its command captured, and
is performed in the first cycle after the reset. When the core side leaves
its own reset, it waits for the synchronized request to be low before it
accepts one, so that the request of an access that the reset abandoned is
never taken again.

.. list-table:: Reset cases
   :header-rows: 1

   * - case
     - core side
     - outcome
   * - access raised while the core is in reset
     - command held until ``core_rst_n`` rises
     - performed once on the reset values, ``reg_ack`` about three
       ``reg_clk`` cycles after the core leaves reset
   * - access raised before ``rst_n`` falls, core part not done
     - as above
     - as above
   * - core part done before ``core_rst_n`` falls
     - ``ack_q`` stays high
     - completes once with the value read before the reset. A write is then
       cleared by the reset and is not repeated.
   * - ``reg_rst_n`` before the core part
     - command dropped
     - nothing is written, no ``reg_ack``
   * - ``reg_rst_n`` after the core part
     - ``ack_q`` cleared
     - the write stays in the core, no ``reg_ack``
   * - ``reg_rst_n`` alone, no access
     - idle
     - the core runs on, registers and counters keep their values

Because ``core_rst_n`` is seen in ``reg_clk`` only through the acknowledge
synchronizer, an acknowledge sent before the core reset may still raise
``reg_ack`` after ``core_rst_n`` has fallen. This happens within three
``reg_clk`` cycles of the fall, and only for an access whose core part was
done before it. The core also serves an access in the two ``clk`` cycles
between the fall of ``rst_n`` and that of ``core_rst_n``, and such an access
counts as done before the reset.

``reg_ack`` is low from the moment ``reg_rst_n`` falls, also after a pulse
shorter than one ``reg_clk`` cycle, and an acknowledge that arrives later
belongs to the abandoned access and is dropped. The host must hold
``reg_req`` low while ``reg_rst_n`` is low, because a request that is high
when the register side leaves reset is taken as a new access. A request
raised in the first cycle after ``reg_rst_n`` rises is served normally. The
register side leaves its reset on the fourth ``reg_clk`` edge after
``reg_rst_n`` rises and takes a request raised before that edge only after
it, so such a request is acknowledged up to four cycles later than the table
gives (one cycle less for each cycle by which it is raised later).

Counters
--------

Each counter is 32 bits wide, wraps, and is cleared by a write of any value.
The event pulses are registered on entry to the register block, and the clear
of a write is registered with them, so that an event in the core cycle of the
clearing write is the one that survives it. The counter then reads 1, and an
event in the cycle before the write is cleared with the rest. An event is
visible in a read two cycles after its pulse.

Each counter stands behind its own clock gate (``gso_icg``), enabled by its
registered event, its clear, or the core reset, so that the synchronous reset
reaches the gated flops. ``scan_en`` opens every gate.

INJECT
------

A write to ``INJECT`` sets its three bits to the written value. A bit is
cleared in the cycle after its done pulse from the core (``inj_bank_done``,
``inj_tmpl_done``, ``inj_rec_done``). When a write and a done pulse fall in
the same cycle, the write's value is kept, so a bit written during an
injection of the same kind waits for the next one. The core must raise the
done pulse in the cycle in which it takes the bit for the injection, because
a write between that cycle and a later pulse would be cleared unused.
