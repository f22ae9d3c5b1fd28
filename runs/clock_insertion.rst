Clock insertion delay, base-14 and base-15
==========================================

Base-13 reached its spines after 170 ps at the slow corner and its latest
sink after 400.6 ps, against the specification's 350 ps. Its clock tree was
built in LVT, from a root beside the clock pin through a trunk stop, a hub
and one spine on each side of the hub. The path to the latest sink of
base-14's first tree shows where the time went:

.. code-block:: text

   21.8   21.8 ^ clk (in)
   27.2   49.0 ^ clk_root (BUFx16f_ASAP7_75t_SL)
   30.7   79.6 ^ clk_trunk (BUFx16f_ASAP7_75t_SL)
   33.0  112.6 ^ clk_hub (BUFx16f_ASAP7_75t_SL)
   38.1  150.7 ^ clk_spine_west (BUFx16f_ASAP7_75t_SL)
   77.6  228.3 ^ clk_pad (BUFx4_ASAP7_75t_L)
   26.6  254.9 ^ clk_tap_window_north (BUFx4_ASAP7_75t_SL)

Each spine drove 23 to 27 taps and gates over 120 um (77 to 107 fF, 66 to
86 ps of slew), so a tap at either end of a spine came 50 to 80 ps after the
spine's driver.

Three changes were made, each judged on the tree before routing and then on
the routed layout:

1. Base-14 builds the tree in SLVT: the root, hub, spines, taps, port
   branches and the tree builder's buffers, and the 41 clock gates (the
   balancing pads stay LVT, since they are there for their delay). The
   latest tree's mean arrival before balancing fell from 354.0 to 304.7 ps
   at the slow corner. SLVT cells then make 10.6 % of the cells against the
   32 % allowed.
2. Base-15 splits each spine into an inner and an outer one over half of
   its side's loads each, and the hub drives the four spines and the two
   port branches.
3. Base-15 drops the trunk stop between the root and the hub, which cost
   more than the 150 um of wire it drove.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - base-13
     - base-14
     - base-15
   * - latest tree's mean arrival before balancing
     - 354.0 ps
     - 304.7 ps
     - 274.7 ps
   * - latest sink, placement estimate
     - not taken
     - 369.9 ps
     - 320.8 ps
   * - insertion delay, routed and extracted
     - 400.6 ps
     - not routed
     - 325.4 ps
   * - skew over every sink
     - 42.2 ps
     - not routed
     - 42.8 ps
   * - port groups from their mean
     - 20.1 ps
     - not routed
     - 8.6 ps ingress, 11.9 ps egress

At the fast corner base-15 reads 216.2 ps of insertion, 34.3 ps of skew and
port groups within 10.8 ps. Sign-off's clocks check passed on base-15 (16 of
16 items, clock skew 47.4 ps, port skew 17.2 ps, clock slew 27.3 ps), and
so did its slack check but for the pending row of the FF hold end, which no
longer fails. Its electrical check failed on 21 clock-gate SE pins at the
slow corner (0.370 ns against 0.32 ns): the gates' copies load the scan_en
tree's nets after its repair, and the flow's repair passed over those nets
because scan_en is held by case analysis. The repair at the global route
now buffers them too (``tools/repair_design.tcl``).

Base-14 and base-15 were synthesized from the frozen RTL (95cad5e) and laid
out in the frozen outline. Base-15's power grid was a trial one, so its
drop was not judged. All figures rest on the SRAMs' typical-only views and
are estimates.
