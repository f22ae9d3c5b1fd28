source flow/platform.tcl
read_db $::env(BASE)/floorplan.odb
read_sdc $::env(SDC)
source flow/design.tcl

# a first placement gives the chains their order
set density 0.60
global_placement -density $density
source flow/scan_stitch.tcl

# port buffers, and a tree for scan_en, which stays constant in this mode
buffer_ports
source tools/repair_design.tcl

# buffer_ports passes over inputs under case analysis, as the scan inputs are in this mode
set block [ord::get_db_block]
foreach port [get_ports {scan_in[*]}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [expr {[ord::dbu_to_microns [$box yMax]] + 1.0}]]
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx6f_ASAP7_75t_L -location $location \
        -buffer_name scan_input -net_name scan_input]
    set_dont_touch $buffer
}

global_placement -incremental -timing_driven -density $density

# setup repair on placed wires, ideal clocks; the slow corner's SLVT twins are allowed here
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
write_db $::env(BASE)/global.odb
