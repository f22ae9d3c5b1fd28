# every port sees a BUFx4 outside and 10 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]
