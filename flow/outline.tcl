source flow/platform.tcl
read_verilog $::env(NETLIST)
link_design tx_gso
read_sdc $::env(SDC)

# Core from the plan: macros plus cells at 48 %. Flops count at the area of the scan twins that replace them after
# the floorplan, and 10 % more is kept for the clock tree and repair.
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive vt]
        && ![string match *meta_q* [$inst getName]]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
set utilization 0.48
set growth 1.10
set aspect 1.6
set core_area [expr {$macro_area + ($cell_area + $scan_area) * $growth / $utilization}]

# width on the site and M5 grid, height on whole rows and the M4 grid
set width_step 0.432
set height_step 2.16
set core_width [expr {ceil(sqrt($core_area * $aspect) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.1f um2 planned, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $scan_area $macro_area $core_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set outline [open $::env(BASE)/outline.txt w]
puts $outline "cell_area_um2 $cell_area"
puts $outline "scan_area_um2 $scan_area"
puts $outline "macro_area_um2 $macro_area"
puts $outline "core_width_um $core_width"
puts $outline "core_height_um $core_height"
puts $outline "die_width_um $die_width"
puts $outline "die_height_um $die_height"
close $outline

write_db $::env(BASE)/outline.odb
write_def $::env(BASE)/outline.def
