Template macros turned upright
==============================

Base-7 was the first run of the base revision past the clock tree. The
template macros stood on the south edge turned R270, so that their pins faced
north into the band. Global routing found no gcell edge beyond its full
capacity, and timing at the global route was 29.3 ps short at the slow
corner. Detailed routing then stopped after nine rounds with 27,023
violations, because the count no longer fell.

Nearly every violation lay on the north edges of the three template macros,
where their pins are:

.. list-table::
   :header-rows: 1

   * - place
     - rule
     - layer
     - markers
   * - data low and data high, north edge (y = 35.3 to 35.4 um)
     - end-of-line keep-out
     - M4
     - 17,835
   * - same
     - short
     - M4
     - 2,076
   * - same
     - end-of-line spacing
     - M4
     - 2,060
   * - same
     - metal spacing
     - M4
     - 1,688
   * - same
     - cut spacing
     - V4
     - 1,036
   * - 64x28, north edge (y = 16.8 um)
     - all of the above
     - M4, V4
     - 1,220
   * - elsewhere
     - spacing and minimum area
     - M2 to M4
     - 37

The macros' pins are short M4 stubs on one edge, drawn along M4, the
horizontal layer. Turned R270, every stub stands across the M4 tracks, and a
via or a wire into it needs M4 outside the 0.024 um width of the pin. With 523
pins on the 46.8 um edge of each 64x256 macro, the patches of neighbouring pins
meet. The 64x28 had one more fault: 2.16 um plus its 14.63 um length puts its
pin edge where no M4 track lies whole inside the pins, so that no pin had an
access point until it was raised by 0.040 um.

Base-8 stands the three macros upright on the south edge, data low (R0) and
data high (MY) back to back under the parity column, with their pins facing
west and east into the band, and the 64x28 (R0) 15 um east of data high. The
pins then lie along the M4 tracks, as those of the payload banks do, and
every pin is on a track at y = 2.16 um.

Base-8 routed to 31 violations, all where macros abut: bank A on bank B, the
columns that stand back to back, and the two template macros. The macros'
obstructions reach their edges on M1 to M4, so the seam itself breaks the M4
spacing rules, and a wire that passes a seam's end breaks them too. Base-9
keeps ten M4 tracks (0.48 um) between bank A and bank B, and 0.432 um between
the columns and the template macros that stand back to back. It routed with
no violation. The RTL changed between base-8 and base-9, so the two also
differ in their netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - base-7 (R270)
     - base-8 (upright)
     - base-9 (upright, gaps)
   * - detailed route violations
     - 27,023
     - 31
     - 0
   * - setup WNS at global route, slow (ps)
     - -29.3
     - -25.1
     - 13.4
   * - setup TNS at global route (ps)
     - -180.3
     - -121.4
     - 0
   * - hold WNS at global route, slow and fast (ps)
     - 12.6, 1.9
     - 24.5, -4.0
     - 28.1, 6.4
