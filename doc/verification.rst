tx_gso verification
===================

The top-level testbench (``tb/tx_gso_tb.sv``, module ``tx_gso_tb``) is
written from the interface document and checks tx_gso at its ports alone. It
instantiates the block once as ``dut`` with its default parameters
(``HDR_BYTES`` = 192, which the cases are generated for), sends the ingress
beats of a case from ``tests/cases/`` and compares every egress beat, in
order, with the beats that the reference model expects. After each case has
drained it reads the eight counters and compares them with the model's. A core
reset comes before every case, so each case starts from the reset values.

The testbench runs from the repository root in Verilator
(``--binary --timing``) and in the simulator. It uses no DPI, writes no files
and does not look inside the block. Each run is chosen by plusargs and ends
with ``BENCH PASS`` as its last line, or prints ``BENCH FAIL`` with the reason
and stops at the first failure.

Stimulus and checks
-------------------

``clk`` runs at the period given by ``+period_ns`` (1.0 ns by default) and
``reg_clk`` at 10 ns with an offset of 3.37 ns, so its edges never meet those
of ``clk``. ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The ingress driver offers the beats of ``ingress.hex`` as an AXI4-Stream
master. A beat is held unchanged until ``in_tready`` takes it. In the
``workload``, ``random`` and ``short`` runs the driver leaves ``in_tvalid``
low for the beat's gap cycles before it offers the beat. The other runs offer
their beats back to back. ``out_tready`` is high, or random in the ``random`` run
and with ``+ready=random``, in phases of 0% to 100% ready that last 1 to 64
cycles, drawn from ``+seed``.

The following rules are checked in every run:

- every egress beat equals its line of ``egress.hex`` in data, parity, keep
  and last, and no beat is sent beyond the list,
- egress outputs hold while ``out_tvalid`` is high and ``out_tready`` low,
- ``in_tready`` and ``out_tvalid`` are low at every ``clk`` edge while
  ``rst_n`` is low, and ``in_tready`` rises within 8 cycles after ``rst_n``
  rises,
- ``in_tready``, ``out_tvalid`` and ``reg_ack`` are never unknown after reset,
- ``reg_ack`` rises exactly once for each access, only while ``reg_req`` is
  high, and stays high until ``reg_req`` falls,
- ``reg_ack`` is low from the first ``reg_clk`` edge after ``reg_rst_n``
  falls until it rises,
- ``reg_ack`` does not rise from the fourth ``reg_clk`` edge after ``rst_n``
  falls until ``rst_n`` rises. The three edges before allow for an access
  whose core part was done before the reset,
- a normal access is acknowledged within 64 ``reg_clk`` cycles, not counting
  cycles in core reset,
- ``STATUS.idle`` reads 1 once a case has drained, and the counters then
  match ``counters.hex``,
- in a run with ``out_tready`` high, every segment meets its header latency
  bound (section Header latency),
- something moves (an ingress or egress beat, or a change of ``reg_ack``) at
  least once every 20,000 cycles, and the run stays within its cycle budget
  of 100,000 cycles plus four per ingress beat, gap cycle and egress beat and
  20,000 for each case.

The handshake rules on the ports are also written as concurrent assertions.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 16 44 24

   * - plusargs
     - cases
     - checks
     - covers
   * - ``+test=workload``
     - ``workload``
     - Sustained reference traffic with the case's gaps and ``out_tready``
       high. Prints ``FIGURE segment_cycles`` and ``FIGURE header_latency``
       and fails above 25 and 8.
     - DR-1, DR-2, DR-17; interface, Throughput and latency
   * - ``+test=chains``
     - ``chains``
     - Every chain kind, every header type at every position and every legal
       combination of checksum flags.
     - DR-3, R2-2, R2-6; specification, Header walker
   * - ``+test=random +seed=1``
     - ``random``
     - Random super-packets with the case's gaps and random ``out_tready``.
     - DR-10, DR-14; interface, Streams
   * - ``+test=short``
     - ``short``
     - Short and latency-critical super-packets after idle and back to back,
       among them single segments whose payload ends in a header beat.
     - DR-2, R2-1; interface, Throughput and latency
   * - ``+test=passwhole``
     - ``passwhole``, ``passall``
     - Pass-whole frames in their place among segments, then ``passall`` with
       ``CTRL.PASS_ALL`` = 1.
     - DR-13, R2-4, R2-6; interface, Pass whole
   * - ``+test=descerr``
     - ``descerr``
     - Descriptor errors and length mismatches, each followed by a good
       super-packet.
     - DR-12; interface, Descriptor
   * - ``+test=parity``
     - ``parity``, ``inject_bank``, ``inject_tmpl``, ``inject_rec``
     - Ingress parity errors, then ``INJECT`` = 1, 2 and 4 written while idle.
       ``INJECT`` must read back set before the case and clear after it.
     - DR-6, DR-15, DR-16; interface, Parity errors
   * - ``+test=flags``
     - ``flags``
     - ``TCP_FLAGS`` = 0x00A5C3F0. Reset value and access type of every
       register, before and after a core reset, undefined addresses (0x006 to
       0x01F and every one-bit alias of a register) reading 0 and ignoring
       writes, and counters cleared by a write.
     - interface, Registers
   * - ``+test=core_reset``
     - ``reset_a``, ``reset_b``
     - ``rst_n`` falls in mid-traffic of ``reset_a`` with a frame open on
       egress. The ports must be idle within that cycle. ``reset_b`` is
       offered in the first cycle after ``rst_n`` rises, and ``SCRATCH`` is
       read in the first ``reg_clk`` cycle after it and must hold its reset
       value.
     - DR-4, R2-3, R2-5; interface, Resets
   * - ``+test=reg_reset``
     - ``reset_a``
     - ``reg_rst_n`` falls during a read, later during a write and then
       while ``reg_ack`` is high, all in mid-traffic. The read must not
       complete, ``reg_ack`` must fall at the first ``reg_clk`` edge, the traffic and
       counters are unaffected, ``SCRATCH`` keeps its value, and the access
       in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is served.
       ``STATUS.idle`` reads 0 in mid-traffic.
     - DR-5, R2-5; interface, Resets
   * - ``+test=reg_cross``
     - ``reset_b``, ``passall``
     - ``rst_n`` pulses during a read and during a write of
       ``CTRL.PASS_ALL``. See below.
     - DR-5; interface, Register access and Resets
   * - ``+test=passwhole +ready=random +seed=2``
     - ``passwhole``, ``passall``
     - Pass-whole frames, among them one of 40,000 bytes, with random
       ``out_tready``.
     - DR-14, R2-4

Core reset during an access
---------------------------

The ``reg_cross`` run places ``rst_n`` around four accesses. An access raised
20 cycles into the reset must not be acknowledged until ``rst_n`` has risen.
A read raised that way returns the reset value of ``TCP_FLAGS``, and a write
of ``CTRL.PASS_ALL`` raised that way reads back 1 and makes ``passall`` pass
whole. For an access whose core part is done before the reset, the testbench
first measures the latency of the same access and then asserts ``rst_n`` two
``clk`` cycles before the ``reg_clk`` edge that raises ``reg_ack``, and holds
it for 40 cycles. The read data is taken after ``rst_n`` has risen and must be
the value from before the reset. The write must be cleared by the
reset and not repeated, so ``CTRL`` reads 0 and ``reset_b`` is segmented
normally. This timing holds for the 1.0 ns period, at which every ``reg_clk``
edge meets ``clk`` at the same phase.

Figures
-------

The figures come from the ``workload`` run with ``out_tready`` high. Cycles
are counted at ``clk`` edges. A beat's cycle is the edge at which it is taken.

``segment_cycles`` is the largest count from the first beat of a 1,500-byte
segment to the first beat of the next frame. A pair is left out when an
ingress beat of the next frame, after the last payload beat of the first, was
offered after a gap, because the block then waits for the source. The two
16-segment super-packets at the end of ``workload`` are therefore measured
for latency only.

``header_latency`` is the largest header latency of the segments of
``workload``, counted as below.

Header latency
--------------

A segment's header latency is the count from the acceptance of its last
payload beat (the ingress beat that ``frames.hex`` names) to its first beat on
egress. Every run with ``out_tready`` high holds every segment to 8 cycles,
and prints its largest count. Pass-whole frames are not checked. The two
exceptions of the interface document are marked in ``frames.hex``:

- A short last segment whose payload ends in the beat that closes its
  predecessor (bit 63) is counted from the cycle of the predecessor's last
  beat, and keeps the bound of 8.
- A single-segment super-packet whose last payload byte lies in a beat that
  also holds header bytes (bit 61) is counted from the acceptance of its
  first beat, with a bound of ``2 * n + 12`` cycles, where ``n`` is the number
  of headers walked (bits 45:40). These frames are left out of the largest
  count and of ``header_latency``.

A run that fails on a bound first lists up to ten segments above it.

Running
-------

Verilator builds the testbench with the RTL, the macro and cell models in
``tb/models/`` and a default timescale of 1 ns / 1 ps::

    verilator --binary --timing --timescale 1ns/1ps --top-module tx_gso_tb -f FILES.f
    obj_dir/Vtx_gso_tb +test=workload

``+cases=DIR`` reads the cases from another folder, and ``+max_failures=N``
lets a run go on past its first failures while the RTL is brought up. The
verdict is the same.
