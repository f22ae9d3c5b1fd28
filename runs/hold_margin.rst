Hold margin at the global route, base-16 and base-17
====================================================

Base-16 was the first full layout of the fixed RTL in the frozen outline. Its
routed cells stood at 49.15 % of the free core, against the specification's
48 %, and the floorplan check failed. The cells were not logic: the global
route's hold repair, which aimed 20 ps over the limit and 35 ps more at the
SRAM inputs, found 11,592 ends under that margin and added 12,761 buffers,
and the routed design then carried 21,035 hold buffers in all (15,091
BUFx2, 5,929 BUFx4), about 1,900 um\ :sup:`2`.

That margin had been set when the flow's extraction read hold at the ports
about 8 ps apart from sign-off's, because the constraints were read before
the wires (the port budgets count from the register nearest the mean clock
arrival, which the SDC picks from the wires at hand). With the wires read
first, the flow's extracted hold came within 0.3 ps of sign-off's at FF on
base-15, and the ECO stage can mend the last ends on the routed design. Two
margins were tried from base-16's clock tree:

.. list-table::
   :header-rows: 1

   * - figure
     - 20 ps, SRAMs +35 (base-16)
     - 12 ps, SRAMs +24
     - 8 ps, SRAMs +18 (base-17)
   * - hold buffers at the global route
     - 12,761
     - 3,757
     - 2,094
   * - hold at FF, routed, before the ECO stage
     - -2.2 ps
     - -15.8 ps
     - -5.4 ps
   * - hold buffers added by the ECO stage
     - 1,465
     - 2,257
     - 2,231
   * - setup at SS after the ECO stage
     - 3.1 ps
     - 2.5 ps
     - 3.3 ps
   * - routed cell area
     - 12,509 um\ :sup:`2`
     - 11,848 um\ :sup:`2`
     - 11,703 um\ :sup:`2`
   * - utilization
     - 49.15 %
     - 46.5 %
     - 45.98 %

The flow takes 8 ps and 18 ps. The 12 ps trial read worse hold after routing
than the 8 ps one, so a larger margin at this stage buys nothing that the
ECO stage does not mend. The ECO stage pads ten or so buffers for each end
that it repairs (203 ends, 2,231 buffers in base-17), more than the misses
need, which a later layout may trim with delay cells.

Base-17 then routed with no violation, and the project's checks passed on
it: utilization 45.98 %, band density 47.8 %, SLVT 13.7 %, insertion delay
315.6 ps at SS with 39.7 ps of skew, port groups within 10.2 ps, a scan shift
through all eight chains, and the four-state check. The utilization now lies
below the 48 % at which the outline was fixed, because the outline was
sized on base-13's cells, which carried about 4,500 more hold buffers than
the flow now adds. Nothing was padded to reach 48 %.
