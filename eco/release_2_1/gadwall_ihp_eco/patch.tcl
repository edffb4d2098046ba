# Netlist patch of gadwall_ihp_eco: sequence field in candidate bits 28:26, release 2.1
# The gate-to-flop nets take 185 to 241 um of wire. In this patch's round they reach at most 0.22 ns
# of transition at the slow corner, under 80% of the 0.64 ns limit, so no second buf_2 follows a gate.

# enable: cand_valid's data input, as bit 24's AND2 takes it with the overflow flop's Q
set enable [pin_net [register core.candidate_queue.cand_valid] D]
set overflow_gate [data_gate {core.candidate_queue.cand_data[24]}]
check_cell $overflow_gate sg13g2_and2_*
check_driver [pin_net $overflow_gate B] [register core.candidate_queue.drain_overflow] Q
if {[pin_net $overflow_gate A] ne $enable} { error "eco: bit 24's AND2 does not take the enable" }

# enable copy for the three gates: buf_2 of x4y0, so that no net passes the kit's fanout of 8
set copy [spare spare_x4y0_buf0 sg13g2_buf_2]
check_nearest $copy [register {core.candidate_queue.cand_data[26]}]
connect $copy A $enable
set enable_copy [drive $copy X {}]

# bit 26: a21o of x4y0 as AND of the enable copy and drain_index[0], B1 on the tie
set gate [spare spare_x4y0_ao210 sg13g2_a21o_1]
set flop [register {core.candidate_queue.cand_data[26]}]
check_nearest $gate $flop
connect $gate A1 $enable_copy
connect $gate A2 [pin_net [register {core.candidate_queue.drain_index[0]}] Q]
drive $gate X [list [pin_of $flop D]]

# bit 27: a21o of x4y0 as AND of the enable copy and drain_index[1], B1 on the tie
set gate [spare spare_x4y0_ao211 sg13g2_a21o_1]
set flop [register {core.candidate_queue.cand_data[27]}]
check_nearest $gate $flop
connect $gate A1 $enable_copy
connect $gate A2 [pin_net [register {core.candidate_queue.drain_index[1]}] Q]
drive $gate X [list [pin_of $flop D]]

# bit 28: mux2 of x4y0 that selects drain_index[2] with the enable copy, A0 on the tie
set gate [spare spare_x4y0_mux20 sg13g2_mux2_1]
set flop [register {core.candidate_queue.cand_data[28]}]
check_nearest $gate $flop
connect $gate S $enable_copy
connect $gate A1 [pin_net [register {core.candidate_queue.drain_index[2]}] Q]
drive $gate X [list [pin_of $flop D]]

# release bit 0: the read multiplexer's input leaves release_tie[0] for the tie-high of x0y0
set release_tie [instance {config_slave.release_tie[0].tie.low.tie}]
check_cell $release_tie sg13g2_tielo
set release_input [loads [pin_net $release_tie L_LO]]
if {[llength $release_input] != 1} { error "eco: release_tie\[0\] drives [llength $release_input] pins" }
set tie [spare spare_x0y0_tiehi0 sg13g2_tiehi]
check_nearest $tie [[lindex $release_input 0] getInst]
drive $tie L_HI $release_input

# The one Metal2 track over the tie-high's output carries another net, which moves to open the pin.
give_way $tie L_HI
