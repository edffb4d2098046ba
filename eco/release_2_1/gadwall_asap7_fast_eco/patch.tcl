# Netlist patch of gadwall_asap7_fast_eco: sequence field in candidate bits 28:26, release 2.1
# The register flops have only QN, so each index bit is taken behind its existing inverter.

# enable: cand_valid's data input, as bit 24's AND2 takes it with the overflow flop's QN inverted
set enable [pin_net [register core.candidate_queue.cand_valid] D]
set overflow_gate [data_gate {core.candidate_queue.cand_data[24]}]
check_cell $overflow_gate AND2x*
check_driver [inverter_input [pin_net $overflow_gate B]] [register core.candidate_queue.drain_overflow] QN
if {[pin_net $overflow_gate A] ne $enable} { error "eco: bit 24's AND2 does not take the enable" }

# bit 26: AO21 of x2y0 as AND of the enable and drain_index[0], B on the tie
set gate [spare spare_x2y0_ao210 AO21x1_*]
set flop [register {core.candidate_queue.cand_data[26]}]
check_nearest $gate $flop
connect $gate A1 $enable
connect $gate A2 [inverter_output [pin_net [register {core.candidate_queue.drain_index[0]}] QN]]
drive $gate Y [list [pin_of $flop D]]

# bit 27: OA21 of x2y0 as AND of the enable and drain_index[1], A2 on the tie
set gate [spare spare_x2y0_oa210 OA21x2_*]
set flop [register {core.candidate_queue.cand_data[27]}]
check_nearest $gate $flop
connect $gate A1 $enable
connect $gate B [inverter_output [pin_net [register {core.candidate_queue.drain_index[1]}] QN]]
drive $gate Y [list [pin_of $flop D]]

# bit 28: AO22 of x2y0 as AND of the enable and drain_index[2], B1 and B2 on the tie
set gate [spare spare_x2y0_ao220 AO22x1_*]
set flop [register {core.candidate_queue.cand_data[28]}]
check_nearest $gate $flop
connect $gate A1 $enable
connect $gate A2 [inverter_output [pin_net [register {core.candidate_queue.drain_index[2]}] QN]]
drive $gate Y [list [pin_of $flop D]]

# release bit 0: the read multiplexer's input leaves release_tie[0] for the tie-high of x0y0
set release_tie [instance {config_slave.release_tie[0].tie.low.tie}]
check_cell $release_tie TIELO*
set release_input [loads [pin_net $release_tie L]]
if {[llength $release_input] != 1} { error "eco: release_tie\[0\] drives [llength $release_input] pins" }
set tie [spare spare_x0y0_tiehi0 TIEHIx1_*]
check_nearest $tie [[lindex $release_input 0] getInst]
drive $tie H $release_input
