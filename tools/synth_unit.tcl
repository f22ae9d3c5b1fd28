# Synthesis of one unit, or of a copy of the block, for an equivalence check, with the settings of synth.tcl but
# no constraints:
# gatesyn tools/synth_unit.tcl TOP FILE_LIST RESULT_DIR THREADS
lassign $argv top file_list result_dir threads
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top $top {*}$sources
synthesize -stages $result_dir/stages
report_results
write_netlist $result_dir/synth.v
