# gadwall_htf in scan shift mode

if {![info exists KIT]} { set KIT $::env(KIT) }
source constraints/kit_$KIT.tcl

# Clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test controls
# Shift mode: every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset ports bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell $driver_cell -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]
if {$max_fanout > 0} {
    set_max_fanout $max_fanout [current_design]
}

# Transition limits
set_max_transition $data_max_transition [current_design]
# The router's timer keeps this limit on propagated clocks and builds the tree to it, but OpenSTA
# drops -clock_path limits once clocks are propagated, so sign-off never reads it. Our clock slew
# check (make check-clock-slew) holds every register and clock gate clock pin to it at the slow corner.
set_max_transition -clock_path $clock_max_transition [all_clocks]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]
set tester_delay [expr {$shift_period / 2}]

# Scan ports, chains 0 to 6 on clk and chain 7 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $tester_delay $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $tester_delay $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$config_clock -max $tester_delay [get_ports {scan_in[7]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$config_clock -max $tester_delay [get_ports {scan_out[7]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[7]}]

# Functional ports, with tester delays but untimed in this mode
set_input_delay {*}$core_clock -max $tester_delay [get_ports hit_*]
set_input_delay {*}$core_clock -min 0 [get_ports hit_*]
set_output_delay {*}$core_clock -max $tester_delay [get_ports cand_*]
set_output_delay {*}$core_clock -min 0 [get_ports cand_*]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$config_clock -max $tester_delay $axi_inputs
set_input_delay {*}$config_clock -min 0 $axi_inputs
set_output_delay {*}$config_clock -max $tester_delay $axi_outputs
set_output_delay {*}$config_clock -min 0 $axi_outputs
# Every flop loads its scan input while the chains shift, so nothing samples the hit lanes in this mode.
set_false_path -from [get_ports hit_*]
# Every flop loads its scan input while the chains shift, so nothing samples the AXI4-Lite inputs in this mode.
set_false_path -from $axi_inputs
# The tester does not strobe the candidate outputs while the chains shift, and functional mode times them.
set_false_path -to [get_ports cand_*]
# The tester does not strobe the AXI4-Lite outputs while the chains shift, and functional mode times them.
set_false_path -to $axi_outputs

# Reset ports
# In shift mode rst_n reaches the core flops past the bypass with no timing relation to clk, so only its delay is bounded.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_n]
# rst_n has no timing relation to clk, so a hold check on it means nothing.
set_false_path -hold -from [get_ports rst_n]
# In shift mode cfg_rst_n reaches the configuration flops past the bypass, with no timing relation to cfg_clk.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports cfg_rst_n]
# cfg_rst_n has no timing relation to cfg_clk, so a hold check on it means nothing.
set_false_path -hold -from [get_ports cfg_rst_n]

# Crossings between clk and cfg_clk
# No chain mixes the clocks, and the functional crossings go through synchronizers, so the tester's two
# clocks stay unrelated. Only the skew of each crossing bus is bounded, by one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# The two clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Same bound in the other direction.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks are asynchronous, so a hold check across them means nothing.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
