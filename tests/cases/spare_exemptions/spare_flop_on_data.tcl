# The spare flop of the slave island clocked from a data net, the output of config_slave.word[2]
set flop [instance {config_slave.word[2]$_DFFE_PP_}]
move [[instance spare_slave_flop0] findITerm CLK] [[$flop findITerm QN] getNet]
