spare_x1y0_buf0
