RTL freeze
==========

The base RTL is frozen at commit 95cad5e. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and is recorded
here and in the commit that makes it.

The freeze follows the first whole sign-off (base-9) and the stress traffic
that found five faults in the segmenter, walker and aligner, all fixed before
the freeze. Base-13, the routed layout of the frozen RTL, gives the standard
cell area from which the outline is fixed, as the plan defines utilization:
standard cells with taps, fill and decap excluded, over the core less the
macros.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard-cell area, base-13 routed (taps included)
     - 12,332 um\ :sup:`2`
   * - macro area
     - 15,840.3 um\ :sup:`2`
   * - core at 48 % (macro area + cell area / 0.48)
     - 41,532 um\ :sup:`2`
   * - core at 1.6:1, on the site and row grid (0.432 um by 2.16 um)
     - 257.904 x 162.000 um (41,780 um\ :sup:`2`, 47.5 %)
   * - die, with the 2.16 um margin on each side
     - 262.224 x 166.320 um

Base-13 itself was laid out in the outline that the flow still sizes from the
synthesized netlist (core 249.264 x 155.52 um), where the routed cells stand
at 54.0 %. The hold buffers of the SRAM inputs and of the shift mode, about
4,500 cells, came after that sizing. The frozen outline above replaces the
flow's own sizing in the next layout run, and the final revision must reach
52 % in it.
