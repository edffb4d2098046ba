# ASAP7 figures for the mode constraints, in ps and fF

# Core clock grade: gadwall_asap7 runs at 1.06 GHz, the speed grade gadwall_asap7_fast
# (GRADE fast) at 1.2 GHz. The configuration clock is half the core clock on both, and the port
# budgets are the same shares of the periods: hits 45%, candidates 40%, AXI4-Lite 50%.
if {![info exists GRADE]} { set GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}] }
switch -- $GRADE {
    "" {
        set clk_period 943
        set cfg_clk_period 1886
        set hit_input_delay 424
        set cand_output_delay 377
        set axi_delay 943
    }
    fast {
        set clk_period 833
        set cfg_clk_period 1666
        set hit_input_delay 375
        set cand_output_delay 333
        set axi_delay 833
    }
    default { error "kit_asap7: no clock grade $GRADE" }
}
set shift_period 10000

set setup_uncertainty 28
set hold_uncertainty 8

set driver_cell BUFx4_ASAP7_75t_L
set driver_pin Y
set port_load 5
set max_fanout 0

# The cell tables are sampled at 80, 160 and 320 ps of input slew, and 320 ps is their max_transition.
# Data is held to 160 ps (17% of the core period, 19% on the speed grade), below the widest step
# of the tables.
set data_max_transition 160
# Sign-off holds register clock pins to 60 ps at the typical corner, and the buffer and clock gate
# tables give 1.4 to 1.55 times that at SS, so the tree is held to the table point of 80 ps.
set clock_max_transition 80
