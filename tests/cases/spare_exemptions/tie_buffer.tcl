# A buffer between eco_id_release_tie2 and its load
set load [pin eco_id_release2/A1]
set buffer [add_cell BUFx2_ASAP7_75t_R eco_id_release_buffer]
move [$buffer findITerm A] [$load getNet]
set net [add_net eco_id_release_buffer_out]
move $load $net
move [$buffer findITerm Y] $net
