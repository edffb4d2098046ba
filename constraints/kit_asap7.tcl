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
