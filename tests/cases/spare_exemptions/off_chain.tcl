# config_slave.word[2] taken off its chain, which closes around it
set flop [instance {config_slave.word[2]$_DFFE_PP_}]
set next [pin {config_slave.word[3]$_DFFE_PP_/SI}]
move $next [[$flop findITerm SI] getNet]
tie_low [$flop findITerm SI] config_slave_word_scan_tie
