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
repair_design -case_ports

global_placement -incremental -timing_driven -density $density

# setup repair on placed wires, ideal clocks; the slow corner's SLVT twins are allowed here
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
write_db $::env(BASE)/global.odb
