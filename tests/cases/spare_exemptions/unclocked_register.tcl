# config_slave.word[2] with its clock pin tied low
set flop [instance {config_slave.word[2]$_DFFE_PP_}]
tie_low [$flop findITerm CLK] config_slave_word_clock_tie
