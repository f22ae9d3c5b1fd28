Sign-off of both revisions in one call
======================================

``make signoff THREADS=10 SIGNOFF_RECORD=--record`` ran on 2026-12-21 at
commit 5b363a3, in a clean checkout of that commit whose ``build/`` was an
empty link to a new folder under ``/var/cache``. It synthesized and laid out
the base to GDS, ran the project's own checks on the routed netlist and the
whole sign-off run, did the same for the final revision (the frozen RTL and
bench with the patches of ``eco/`` applied to a copy), and then compared the
two revisions' pins. It took 88.5 minutes and exited 0.

Both routed DEFs are byte for byte those of base-18 and final-1 (``cmp``
against the DEFs of those runs), and the ``--record`` option left
``runs/signoff.csv`` unchanged, since every figure is the same. The figures
of ``signoff_base18.rst`` and ``signoff_final1.rst`` therefore stand for this
run too; they rest on the SRAMs' typical-only views and are estimates.

Sign-off's verdicts and the slowest checks (the run's log, abridged):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 523 s
   PASS  ir           2 of 2 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1466 s
   PASS  mutants      2 of 2 items passed, 1524 s
   PASS  clocks       16 of 16 items passed, 2082 s
   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 341 s
   PASS  slack        42 of 42 items passed, 627 s
   PASS  ir           2 of 2 items passed, 1195 s
   PASS  drc          3 of 3 items passed, 1326 s
   PASS  mutants      2 of 2 items passed, 1382 s
   PASS  clocks       16 of 16 items passed, 2512 s
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   every pin on the same edge, layer and position in all layouts: yes

The project's own checks on each routed netlist, as the run printed them:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - floorplan check
     - every figure met; utilization 45.71 %, band 48.1 %, window 50.3 %,
       SLVT 12.1 % of 78,050 cells
     - every figure met; utilization 48.39 %, band 50.3 %, window 53.4 %,
       SLVT 11.1 % of 85,320 cells
   * - clock report, SS
     - insertion 312.5 ps, skew 37.9 ps over 13,105 sinks, port groups
       within 23.1 ps
     - insertion 314.9 ps, skew 43.4 ps over 13,350 sinks, port groups
       within 12.9 ps
   * - clock report, FF
     - insertion 207.3 ps, skew 32.4 ps, port groups within 14.5 ps
     - insertion 213.3 ps, skew 37.1 ps, port groups within 9.5 ps
   * - scan shift
     - SCAN PASS: 8 chains, 3,802 shift cycles, no bit wrong
     - SCAN PASS: 8 chains, 3,872 shift cycles, no bit wrong
   * - four-state check after reset
     - XCHECK PASS, 300 cycles
     - XCHECK PASS, 300 cycles

The per-check times above are the sign-off run's own, counted from its
start; the base's whole run took 35 minutes and the final's 42, and the
synthesis, layout and project's checks of both revisions the other 11.5
minutes, at ten threads.

The hand-off views were then written from the same build folder by ``make
handoff THREADS=10``, one session for each corner's Liberty
(section Hand-off below).

Hand-off
--------

``make handoff THREADS=10`` wrote every view of both revisions in 28
seconds, reusing the routed databases and parasitics of the run above, and
exited 0. Each revision's ``build/<revision>/handoff/`` holds ``tx_gso.gds``,
``tx_gso.lef``, ``tx_gso_slow.lib``, ``tx_gso_fast.lib``, ``tx_gso.v``,
``tx_gso_slow.spef``, ``tx_gso_fast.spef``, ``tx_gso_func.sdc`` and
``tx_gso_shift.sdc`` (none of them committed). The two Liberty views were
each written in a session with one corner loaded, and they differ as they
should: the base's ``in_tready`` rises 381 to 624 ps after the clock in the
slow view and 234 to 349 ps in the fast one, over the views' load points.
