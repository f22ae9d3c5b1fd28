set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}

set_thread_count $::env(THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# The slow corner alone up to placement, as synthesis. From the clock tree on a stage sets corners to
# {slow fast}, and a hand-off view to one of them. The SRAMs have a typical view only, read at every corner.
if {![info exists corners]} {
    set corners slow
}
set corner_libraries {slow SS fast FF}
set corner_files {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set pattern $lib_dir/asap7sc7p5t_${group}_${vt}_[dict get $corner_libraries $corner]_nldm_*
            set library [lindex [lsort [glob $pattern]] 0]
            read_liberty {*}$corner_option $library
            dict lappend corner_files $corner $library
        }
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
        dict lappend corner_files $corner $lib_dir/$macro.lib
    }
}
