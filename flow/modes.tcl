# The functional constraints hold scan_in at 0, so the first SI pin of each chain is timed in the shift mode
# alone. Both modes are loaded from the clock tree on, and each repair then sees the paths of both.
read_sdc -mode func $::env(SDC)
read_sdc -mode shift constraints/shift.sdc
foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [dict get $corner_files $corner]
}
set_mode func
set timing_scenes [concat $corners [lmap corner $corners {string cat shift_ $corner}]]
