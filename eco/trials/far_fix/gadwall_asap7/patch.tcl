# Far-fix trial on gadwall_asap7: the buffer of group x1y0 in the data input of bank 3's mask bit
# 71, the register farthest from every spare group. The buffer changes no function, so the trial
# measures only the detour and the cell's delay.
set flop [register {core.accumulator.bank[3].row_bank.masks[71]}]
set buffer [spare spare_x1y0_buf0 BUFx2_*]
check_nearest $buffer $flop
connect $buffer A [pin_net $flop D]
drive $buffer Y [list [pin_of $flop D]]
