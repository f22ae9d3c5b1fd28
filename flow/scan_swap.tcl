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
