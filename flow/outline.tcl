source flow/platform.tcl
read_verilog $::env(NETLIST)
link_design tx_gso
read_sdc $::env(SDC)

# The outline is sized on the routed base at 48 % (doc/floorplan.rst): a 1.6:1 die with the core on whole rows and
# sites. Both revisions are laid out in it.
set core_width 255.744
set core_height 158.220
set margin 2.160
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set rows [llength [[ord::get_db_block] getRows]]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), %d rows" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] $rows]

write_db $::env(BASE)/outline.odb
write_def $::env(BASE)/outline.def
