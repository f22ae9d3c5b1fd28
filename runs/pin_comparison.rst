Pin placement of the two revisions
==================================

Both revisions are placed from the committed pin order
(``flow/pin_order.txt``) in the same outline. The final revision's sign-off
configuration holds its ports, pin shapes, pin order and outline to the
base's routed layout by the ``[frozen]`` table
(``signoff/revision_final.toml``, start ``build/base/final.def``). In the
sign-off run of final-1 against base-18 that check passed:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 716 s

``make pin-comparison`` reads both routed DEFs and writes the table below
(``flow/pin_table.py``, generated, with each pin's edge, layer and position
compared). It prints ``every pin on the same edge, layer and position in all
layouts: yes`` for base-18 and final-1, and it failed on a copy of final-1
with ``in_tvalid`` moved 0.48 um along the west edge, which the counts of the
table do not show.

.. list-table::
   :header-rows: 1

   * - edge
     - base
     - final
   * - west, pins
     - 707
     - 707
   * - west, layers
     - M4, M6
     - M4, M6
   * - west, first
     - ``in_tvalid``
     - ``in_tvalid``
   * - west, last
     - ``in_tkeep[63]``
     - ``in_tkeep[63]``
   * - east, pins
     - 643
     - 643
   * - east, layers
     - M4, M6
     - M4, M6
   * - east, first
     - ``out_tvalid``
     - ``out_tvalid``
   * - east, last
     - ``out_tkeep[63]``
     - ``out_tkeep[63]``
   * - south, pins
     - 99
     - 99
   * - south, layers
     - M5, M7
     - M5, M7
   * - south, first
     - ``clk``
     - ``clk``
   * - south, last
     - ``scan_out[7]``
     - ``scan_out[7]``
   * - north, pins
     - 0
     - 0
   * - north, layers
     - none
     - none
   * - north, first
     - none
     - none
   * - north, last
     - none
     - none
