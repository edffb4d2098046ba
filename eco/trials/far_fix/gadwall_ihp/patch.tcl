# Far-fix trial on gadwall_ihp: a buffer of group x1y1 in the data input of difference bit 9 of
# slice 1's lane 1, the register farthest from every spare group. The buffer changes no function,
# so the trial measures only the detour and the cell's delay.
set flop [register {core.slice[1].lane1_slice.difference[9]}]
set buffer [spare spare_x1y1_buf0 sg13g2_buf_2]
check_nearest $buffer $flop
connect $buffer A [pin_net $flop D]
drive $buffer X [list [pin_of $flop D]]
