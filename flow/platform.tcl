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

# slow corner only, as synthesis
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
