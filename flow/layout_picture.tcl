set platform /opt/orfs/flow/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(BASE)/final.def

# signal wires on M3 and M4, which carry no supply straps, and the macros' M4 obstructions
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M3 M4} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Shape Types/Pins" visible false

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 0.6 [file normalize $::env(BASE)/layout.png]
