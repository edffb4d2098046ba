# ASAP7 figures for the mode constraints, in ps and fF

set clk_period 943
set cfg_clk_period 1886
set shift_period 10000

set setup_uncertainty 28
set hold_uncertainty 8

set hit_input_delay 424
set cand_output_delay 377
set axi_delay 943

set driver_cell BUFx4_ASAP7_75t_L
set driver_pin Y
set port_load 5
set max_fanout 0

# The cell tables are sampled at 80, 160 and 320 ps of input slew, and 320 ps is their max_transition.
# Data is held to 160 ps (17% of the core period), below the widest step of the tables.
set data_max_transition 160
# Sign-off holds register clock pins to 60 ps at the typical corner, and the buffer and clock gate
# tables give 1.4 to 1.55 times that at SS, so the tree is held to the table point of 80 ps.
set clock_max_transition 80
