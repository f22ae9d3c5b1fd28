add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, M5 and M6 straps, M7 to M9 mesh; the block is fed on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The M6 pairs start 0.2 um into the core, so that each net has two straps over the 6 um high 64x28 macro on the
# south edge. VDD's upper strap then overlaps the macro's top edge by 0.128 um, which is enough for its vias.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 and V8 arrays break the via spacing rules, so the cuts are spread
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins are M4 bars: upright macros meet the M5 straps, turned ones (bars running north) the M6 straps
set small_masters {fakeram7_64x28}
set large_masters [lsearch -all -inline -not -exact $macro_masters $small_masters]
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $large_masters \
    -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram_upright -layers {M4 M5}

# The 64x28 macro draws as much as a large one through eight bars 14.4 um long, which the core's straps cross
# only two or three times a net. Its own straps cross every bar each 1.08 um a net and reach both M6 straps of
# the net over it. The core's M5 straps stop at the halo.
define_pdn_grid -name sram_small -voltage_domains CORE -macro -cells $small_masters \
    -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram_small -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 1.08
add_pdn_connect -grid sram_small -layers {M4 M5}
add_pdn_connect -grid sram_small -layers {M5 M6}

define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R90 R270 MXR90 MYR90} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram_turned -layers {M4 M6}

pdngen
