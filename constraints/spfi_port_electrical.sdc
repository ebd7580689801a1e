# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]                                 ;# pF
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CLOCK SLEW
# The project's clock script reads clock_max_slew and holds every pin of the tree to it at each corner
set clock_max_slew 0.40                                      ;# ns
set_max_transition $clock_max_slew -clock_path [all_clocks]
