set corners [list $::env(CORNER)]
source flow/platform.tcl
read_db $::env(BASE)/final.odb
read_spef $::env(BASE)/final.spef
set ::clock_tree_built 1

# The views leave the port drivers out: a driver counted into every arc of the model would hide hold at the top.
rename set_driving_cell kept_set_driving_cell
proc set_driving_cell {args} {}
try {
    read_sdc $::env(SDC)
} finally {
    rename set_driving_cell {}
    rename kept_set_driving_cell set_driving_cell
}

set handoff $::env(BASE)/handoff
file mkdir $handoff
write_timing_model -library_name tx_gso_$::env(CORNER) $handoff/tx_gso_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/tx_gso.lef
}
