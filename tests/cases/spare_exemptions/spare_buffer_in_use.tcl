# A spare buffer, still on its input tie, drives a pin of the ID logic
set spare [instance spare_band_buf0]
set load [pin eco_id_word_ones/B]
set net [add_net spare_band_buf0_out]
move $load $net
move [$spare findITerm Y] $net
