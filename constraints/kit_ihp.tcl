# IHP SG13G2 figures for the mode constraints, in ns and pF

set clk_period 5.714
set cfg_clk_period 11.428
set shift_period 40.0

set setup_uncertainty 0.17
set hold_uncertainty 0.05

set hit_input_delay 2.57
set cand_output_delay 2.29
set axi_delay 5.7

set driver_cell sg13g2_buf_4
set driver_pin X
set port_load 0.020

# The kit's cells are characterized for a fanout of eight, and this is checked on clock nets too.
set max_fanout 8

# The delay tables are sampled at 0.33, 0.64 and 1.26 ns of input slew and the flop setup tables only
# at 0.52 and 1.26 ns, so above 0.64 ns (11% of the core period) every lookup spans a step of 0.6 ns or more.
set data_max_transition 0.64
# Sign-off holds register clock pins to 0.150 ns at the typical corner, and the buffer tables give
# 1.54 to 1.65 times that at the slow corner, so the tree is held to 0.25 ns there.
set clock_max_transition 0.25
