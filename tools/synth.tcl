lassign $argv file_list sdc_file result_dir threads
set platform /opt/orfs/flow/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $threads

# slow corner, LVT ahead of SLVT, macros last
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]] 0]
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}

# DFFHQx4 has no scan twin, scan flops come in after the floorplan, and only the instantiated gates gate clocks
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers pair by name with the RTL and store its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top tx_gso {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $result_dir/stages
report_results
report_cell_usage -flat > $result_dir/synth_cells.txt
report_estimate > $result_dir/synth_estimate.txt
write_netlist $result_dir/synth.v
