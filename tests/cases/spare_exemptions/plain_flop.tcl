# A plain flop beside config_slave.word[2], on its data and clock
set flop [instance {config_slave.word[2]$_DFFE_PP_}]
set copy [add_cell DFFHQNx1_ASAP7_75t_R config_slave.word_copy]
move [$copy findITerm D] [[$flop findITerm D] getNet]
move [$copy findITerm CLK] [[$flop findITerm CLK] getNet]
move [$copy findITerm QN] [add_net config_slave.word_copy_q]
