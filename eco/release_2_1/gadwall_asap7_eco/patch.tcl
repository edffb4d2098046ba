# Netlist patch of gadwall_asap7_eco: sequence field in candidate bits 28:26, release 2.1
# The register flops have only QN, so the NOR2 gates take the enable and the index inverted, as
# bit 24's does.

# enable: cand_valid's data input, and its inverter into bit 24's NOR2 with the overflow flop's QN
set enable [pin_net [register core.candidate_queue.cand_valid] D]
set overflow_gate [data_gate {core.candidate_queue.cand_data[24]}]
check_cell $overflow_gate NOR2x*
check_driver [pin_net $overflow_gate B] [register core.candidate_queue.drain_overflow] QN
set enable_low [pin_net $overflow_gate A]
if {[inverter_input $enable_low] ne $enable} { error "eco: bit 24's NOR2 does not take the enable inverted" }

# bit 26: NOR2 of x2y0 on the inverted enable and drain_index[0]'s QN
set gate [spare spare_x2y0_nor20 NOR2x1_*]
set flop [register {core.candidate_queue.cand_data[26]}]
check_nearest $gate $flop
connect $gate A $enable_low
connect $gate B [pin_net [register {core.candidate_queue.drain_index[0]}] QN]
drive $gate Y [list [pin_of $flop D]]

# bit 27: NOR2 of x2y0 on the inverted enable and drain_index[1]'s QN
set gate [spare spare_x2y0_nor21 NOR2x1_*]
set flop [register {core.candidate_queue.cand_data[27]}]
check_nearest $gate $flop
connect $gate A $enable_low
connect $gate B [pin_net [register {core.candidate_queue.drain_index[1]}] QN]
drive $gate Y [list [pin_of $flop D]]

# bit 28: AO21 of x2y0 on the enable and drain_index[2] through its existing inverter, B on the tie
set gate [spare spare_x2y0_ao210 AO21x1_*]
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
