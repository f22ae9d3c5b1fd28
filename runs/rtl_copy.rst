Equivalence against the synthesized RTL
=======================================

``make equivalence`` built its reference from the RTL files as they stood when the
check ran. Twice the RTL was edited between synthesis and the check, while the
flow ran, and the checker could not relate the registers of the two designs:

.. code-block:: text

   diagnosis: registers without partner (none found): golden _13745_[0], golden _13745_[1], golden _13745_[2], golden _13745_[3] and 252 more
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be reg_rst_n=0, rst_n=0

The golden's ``_13745_`` was ``u_segmenter.e_v4p``, which the netlist of the
older text did not have. The synthesized netlist alone gave the same verdict
against the newer text, which placed the fault before layout. A job with the
resets named ran past 700 s without an answer and was stopped.

Synthesis now copies the RTL files it reads into its own folder, and the
equivalence check builds its reference from that copy, so both sides always
come from one text. The next check of the placed netlist passed.

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - time
   * - placed netlist against RTL edited after synthesis, first time
     - inconclusive
     - 6 min
   * - placed netlist against RTL edited after synthesis, second time
     - inconclusive
     - 17 min
   * - placed netlist of base-6 against its own RTL copy
     - equivalent
     - under 2 min

Not checked: the proof with the resets named, which was not needed once both
sides matched.
