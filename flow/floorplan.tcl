source flow/platform.tcl
read_db $::env(BASE)/outline.odb
read_sdc $::env(SDC)

# macros and pins from the plan
source $::env(BASE)/macros.tcl
source $::env(BASE)/pins.tcl

# rows stop a little short of every macro; taps every 25 um keep each cell well within reach of a tap
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

source flow/power_grid.tcl
source flow/scan_swap.tcl
global_connect

write_db $::env(BASE)/floorplan.odb
write_def $::env(BASE)/floorplan.def
