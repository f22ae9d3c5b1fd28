Sign-off after the port faults
==============================

The five RTL changes of ``rtl_freeze.rst`` (section Reset gates, extension
header length and latency holds) and the hand-off SDC were laid out and
signed off on 2026-12-23 in the committed outline and pin placement. Every
timing, power and drop figure rests on the SRAMs' typical-only views and is
an estimate.

Runs
----

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran at commit 008c637 in
a clean checkout whose ``build/`` was an empty link to a new folder under
``/var/cache``. It laid out base-26 and final-3 and exited 2 after 59
minutes, with two failures:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 81 s
           fail reset/rst_n: reg_rst_n to u_regs.reg_ack: stage 1 of 2 (u_regs.reg_ack) must feed one flip-flop of its own clock and nothing else, ...
   SIGNOFF FAIL tx_gso-base (not signed off): 27 passed; failed: crossings
   FAIL  slack        47 of 48 items passed, 455 s
           fail setup/func/SS: -0.007963 ns (at least 0), in_tdesc[17] to u_ingress.counted_q$_DFFE_PP_/D; 2 of 28703 endpoints miss, by 0.01323 ns in all
   SIGNOFF FAIL tx_gso-final (not signed off): 28 passed; failed: slack
   every pin on the same edge, layer and position in all layouts: yes

The crossing search takes ``reg_rst_n`` through the reset synchronizer's
asynchronous output to the clear pins of the register side, and judges those
flops as the first stage of a synchronizer. Their clear is asserted with
``reg_rst_n`` and released on a ``reg_clk`` edge, so ``signoff/tx_gso.toml``
now lists them as a crossing of scheme ``other`` with that reason (847189c),
which sign-off takes as listed and not verified. Its release is timed as
recovery and removal, and the bench pulses ``reg_rst_n`` during writes.

Final-3 missed setup on the paths from the descriptor pins to
``counted_q``, ``ev_desc_err`` and ``in_tready_q``, by 11.9 ps in the flow's
own extraction. The path ran the 20-bit length through the beat count's
adder, its decrement and a compare, 20 cells after the port's buffer, and
the capture flop's clock arrived 49 ps before the reference pin's. The
final's patch now checks a first beat's length against 64 and later beats
against the count stored with the first (2307706). Final-4, laid out from
that patch, closed setup with 29.2 ps to spare and failed sign-off's
electrical check on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 329 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: in_tdesc[24]
   SIGNOFF FAIL tx_gso-final (not signed off): 28 passed; failed: electrical

The placed netlist still had the port's buffer, and a setup repair of the
clock tree or global route stage had removed it and joined a NOR gate to the
port net. The global route stage now gives every input whose net reaches a
cell other than a buffer its buffer back after its repairs (193f1b8). On
base-26's clock tree database that step finds nothing, and the stage's
database came out byte for byte the same, as did the routed DEF
(SHA-256 8246b0e434222cf2...); the GDS differs only in its header, and
KLayout's comparison of the two found the same layout. Final-5 was laid out
again from the global route with the step, which buffered ``in_tdesc[24]``
alone.

The base's sign-off was run again with the crossing listed (``make
revision-signoff REVISION=base``, at 847189c's configuration, which 193f1b8
keeps), then the final's on final-5 (``make revision-signoff
REVISION=final`` at 193f1b8), the pin comparison and ``make handoff``:

.. code-block:: text

   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes
   handoff sdc func: 5798 slacks, 0 differ
   handoff sdc shift: 5798 slacks, 0 differ

``make handoff-sdc-fails`` on base-26 reads the earlier hand-off SDC, one
line that sources the constraints, and must see it differ; it differed on
5,613 of the 5,798 slacks and found both clocks ideal.

``runs/signoff.csv`` holds the base rows of the first of these runs and the
final rows of the second.

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` then ran as one call at
ce8673e, the commit that records these runs, in another clean checkout with
an empty ``build/`` link. It took 60 minutes and exited 0:

.. code-block:: text

   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes

Both routed DEFs were byte for byte those of base-26 and final-5 (SHA-256
8246b0e434222cf2... and 9a0d7e44257a998a...), and ``runs/signoff.csv`` came
out unchanged. ``make handoff`` in the same checkout wrote both revisions'
views, and each mode's SDC matched the project's constraints on all 5,798
slacks in both.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base-25 (before)
     - base-26
     - final-2 (before)
     - final-5
   * - setup at SS
     - +24.3 ps
     - +20.4 ps
     - +4.8 ps
     - +22.7 ps
   * - hold at SS, FF
     - +28.1, +6.7 ps
     - +27.4, +8.6 ps
     - +27.4, +8.1 ps
     - +26.8, +7.5 ps
   * - insertion delay at SS, FF
     - 326.0, 214.0 ps
     - 345.9, 230.4 ps
     - 331.7, 223.8 ps
     - 324.9, 216.5 ps
   * - skew at SS, FF
     - 36.0, 28.8 ps
     - 52.5, 36.5 ps
     - 49.6, 41.3 ps
     - 39.6, 29.8 ps
   * - port registers from their group's mean at SS, FF
     - 20.8, 10.5 ps
     - 29.3, 19.9 ps
     - 16.1, 8.8 ps
     - 14.6, 10.9 ps
   * - cells after synthesis, placed
     - 60,704, 79,411
     - 61,391, 80,325
     - 68,305, 86,049
     - 67,663, 85,992
   * - utilization, band density, window density
     - 47.74, 50.1, 53.2 %
     - 48.05, 49.7, 54.4 %
     - 50.42, 53.1, 55.4 %
     - 50.41, 52.1, 56.2 %
   * - static drop VDD, VSS
     - 2.47, 1.89 %
     - 2.47, 1.89 %
     - 2.47, 1.89 %
     - 2.71, 1.89 %
   * - power on the workload
     - 144.9 mW
     - 144.9 mW
     - 148.8 mW
     - 148.4 mW

Base-26's largest insertion delay stands 4.1 ps inside the specification's
350 ps, 19.9 ps more than base-25's, on the same tree plan. The latest sink
is a payload write register (``u_payload.wdata_q[15]``), and the ingress
group's spread from its mean grew from 15.8 to 29.3 ps. Neither was
examined further, since both limits hold. Final-5's worst VDD drop, 2.71 %,
lies at a standard cell at the top of channel 0 (x = 77.1 um, y = 155.8 um),
where base-26's worst cell reads 2.32 %; final-2's worst point was the parity
SRAM at 2.47 %.

Each routed netlist also passed the project's own checks that ``make
signoff`` runs on it: the floorplan check, the clock report, the scan shift
through all eight chains and the four-state check. On the new RTL, ``make
unseen`` proved the aligner's unit of design and mutant and the walker
again and passed the quick units, and the segmenter's check still fails as
before; ``make mutant-relation-equivalence`` proved its eight links in 8
minutes. CI (``.ci/run``) passed 25 of 25 at 008c637.
