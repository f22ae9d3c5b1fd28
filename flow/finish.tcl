set corners {slow fast}
source flow/platform.tcl
read_db $::env(BASE)/eco.odb
source flow/design.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

# plain fill in every gap; decap cells after routing could break spacing to the wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# the DEF is written here, ahead of any extraction, which would drop the router's patches
write_db $::env(BASE)/final.odb
write_def $::env(BASE)/final.def
write_verilog $::env(BASE)/final.v

# routed cell area, with taps and without fill and decap, and the outline that it gives at 48 %
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [expr {$macro_area + $cell_area / 0.48}]
set core_width [expr {sqrt($core_area * 1.6)}]
set core_height [expr {$core_area / $core_width}]
puts [format "final: cells %d cell_area_um2 %.1f macro_area_um2 %.1f core_at_48_um2 %.1f core_um %.1f x %.1f die_um %.1f x %.1f" \
    $cells $cell_area $macro_area $core_area $core_width $core_height [expr {$core_width + 4.32}] [expr {$core_height + 4.32}]]
