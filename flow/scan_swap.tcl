set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        continue
    }
    # The first stage of a data synchronizer stays a plain flop, so that no chain ends on it. The reset
    # synchronizer cells have asynchronous pins and no scan twin, and are not matched above.
    set name [$inst getName]
    if {[string match *meta_q* $name]} {
        incr kept
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    # SDFH stores D on QN as DFFHQN does, so every connection carries over
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept synchronizer first stages kept"

# The kit has no scan flop with an asynchronous clear. Each such flop outside the reset synchronizers gets a
# scan multiplexer in front of D instead, an AO22 selected by scan_en and its complement, and so joins a chain.
set ao22 [[ord::get_db] findMaster AO22x1_ASAP7_75t_L]
set enable_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_L] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $enable_low
set wrapped 0
foreach inst [$block getInsts] {
    if {![string match DFFASRHQN* [[$inst getMaster] getName]] || [regexp {\.u_stage[12]$} [$inst getName]]} {
        continue
    }
    set data [[$inst findITerm D] getNet]
    set mux [odb::dbInst_create $block $ao22 scan_mux_$wrapped]
    set muxed [odb::dbNet_create $block scan_data_$wrapped]
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $muxed
    [$mux findITerm Y] connect $muxed
    [$mux findITerm A1] connect $data
    [$mux findITerm A2] connect $enable_low
    [$mux findITerm B2] connect $scan_enable
    incr wrapped
}
puts "scan: $wrapped flops with an asynchronous clear given a scan multiplexer"
