Sign-off in the resized outline
===============================

``make signoff THREADS=8 SIGNOFF_RECORD=--record`` ran on 2026-12-21 at
commit e7b80f6, in a clean checkout of that commit whose ``build/`` was an
empty link to a new folder under ``/var/cache``. It synthesized and laid out
the base to GDS, ran the project's own checks on the routed netlist and the
whole sign-off run, did the same for the final revision, and compared the
two revisions' pins. It took 105 minutes and exited 0. The checkout stood
outside the project's folder, so sign-off's lock check found no lock to
compare and reads N/A; the lock is compared by ``signoff lock`` in CI.

The base's layout is base-25, the run that chose the outline
(``outline_resize.rst``): every stage printed the same figures. The final's
is final-2. ``runs/signoff.csv`` is this run's record. Every timing, power
and drop figure rests on the SRAMs' typical-only views and is an estimate.

Sign-off's verdicts and the slowest checks (the run's log, abridged):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 454 s
   PASS  ir           2 of 2 items passed, 1719 s
   PASS  drc          3 of 3 items passed, 1812 s
   PASS  mutants      2 of 2 items passed, 1893 s
   PASS  clocks       16 of 16 items passed, 2842 s
   SIGNOFF PASS tx_gso-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 420 s
   PASS  slack        42 of 42 items passed, 807 s
   PASS  ir           2 of 2 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1915 s
   PASS  mutants      2 of 2 items passed, 1990 s
   PASS  clocks       16 of 16 items passed, 2607 s
   SIGNOFF PASS tx_gso-final: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

   every pin on the same edge, layer and position in all layouts: yes

The project's own checks on each routed netlist, as the run printed them:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - final
   * - floorplan check
     - every figure met; utilization 47.74 %, band 50.1 %, window 53.2 %,
       SLVT 14.3 % of 79,411 cells
     - every figure met; utilization 50.42 %, band 53.1 %, window 55.4 %,
       SLVT 10.4 % of 86,049 cells
   * - clock report, SS
     - insertion 326.0 ps, skew 36.0 ps over 13,105 sinks, port groups
       within 20.8 ps
     - insertion 331.7 ps, skew 49.6 ps over 13,350 sinks, port groups
       within 16.1 ps
   * - clock report, FF
     - insertion 214.0 ps, skew 28.8 ps, port groups within 10.5 ps
     - insertion 223.8 ps, skew 41.3 ps, port groups within 8.8 ps
   * - scan shift
     - SCAN PASS: 8 chains, 3,802 shift cycles, no bit wrong
     - SCAN PASS: 8 chains, 3,872 shift cycles, no bit wrong
   * - four-state check after reset
     - XCHECK PASS, 300 cycles
     - XCHECK PASS, 300 cycles

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base-25
     - final-2
   * - setup at SS, both modes
     - +24.3 ps
     - +4.8 ps
   * - hold at SS and FF, both modes
     - +28.1 ps, +6.7 ps
     - +27.4 ps, +8.1 ps
   * - static drop, VDD and VSS
     - 2.47 %, 1.89 %
     - 2.47 %, 1.89 %
   * - clock slew, port skew
     - 26.8 ps, 15.5 ps
     - 27.1 ps, 17.1 ps
   * - power on the workload
     - 144.9 mW
     - 148.8 mW

The run was repeated at commit 4f9b0bc, which adds only the records of the
first, in a clean checkout inside the project's folder, so that the lock is
compared too. It took 108 minutes, exited 0 and left ``runs/signoff.csv``
unchanged. Both routed DEFs are byte for byte those of the first run
(``cmp``), and every figure above stands for it:

.. code-block:: text

   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 526 s
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes

A third run at commit bdc660d, after the testbench gained its own
``HDR_BYTES`` parameter and a run of one named case, went the same way in a
clean checkout inside the project's folder. It took 83 minutes, exited 0,
left ``runs/signoff.csv`` unchanged and produced routed DEFs byte for byte
those of the second run. ``make handoff`` in the same checkout then wrote
both revisions' views in 25 seconds, their Liberty files byte for byte those
of the second run's:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1126 s
   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 1614 s
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes

A fourth run at commit d0f716f, which adds only records and the checks of
the aligner mutant, started from an empty build folder after the machine's
build cache had been lost. It ran in a clean checkout outside the project's
folder, so that sign-off found no lock to compare (``lock`` not applicable,
where the runs above passed it). It took 80 minutes and exited 0. Every
figure that ``runs/signoff.csv`` holds equals the run's own report to the
digits recorded there. The routed DEFs of the third run were not kept, so
they were not compared; the fourth run's are recorded by their SHA-256 for
the next comparison (``build/base/final.def`` ``cec9fbea6470...``,
``build/final/final.def`` ``7be1394d8417...``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1199 s
   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 294 s
   PASS  mutants      2 of 2 items passed, 1370 s
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   every pin on the same edge, layer and position in all layouts: yes

The mutation draw left the same control survivors in the base as before
(``gso_aligner.sv:246`` and ``gso_walker.sv:692``), and in the final only the
aligner's, since it judged the walker's mutant equivalent
(``doc/verification.rst``, section Mutation survivors).

A fifth run at commit 2f717a5, which adds only checks and records, started
on a replaced machine from an empty build folder, in a clean checkout beside
the project's folder, so that sign-off found the lock and passed it. It took
131 minutes at eight threads, with open proof jobs running beside it on the
other cores, and exited 0. Both routed DEFs have the SHA-256 of the fourth
run's (``cec9fbea6470...`` and ``7be1394d8417...``), so the layouts rebuilt
byte for byte on the other machine, and ``runs/signoff.csv`` came out the
same. The mutation draw left the same survivors as the fourth run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2413 s
   SIGNOFF PASS tx_gso-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 572 s
   PASS  mutants      2 of 2 items passed, 2607 s
   SIGNOFF PASS tx_gso-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   every pin on the same edge, layer and position in all layouts: yes

Hand-off
--------

``make handoff THREADS=8`` then wrote every view of both revisions from the
second run's build folder in 40 seconds and exited 0 (``doc/integration.rst``,
section Views). The two Liberty views were each written in a session with
one corner loaded, and they differ as they should: the base's
``in_tready`` rises 407 to 649 ps after the clock in the slow view and 253
to 367 ps in the fast one, over the views' load points.
