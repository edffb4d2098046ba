# The spare flop of the slave island, clocked by cfg_clk, delays config_slave.word[2] into the ID logic
set flop [instance {config_slave.word[2]$_DFFE_PP_}]
set spare [instance spare_slave_flop0]
move [$spare findITerm CLK] [[$flop findITerm CLK] getNet]
move [$spare findITerm D] [[$flop findITerm QN] getNet]
set load [pin eco_id_word_ones/B]
set net [add_net spare_slave_flop0_q]
move $load $net
move [$spare findITerm QN] $net
