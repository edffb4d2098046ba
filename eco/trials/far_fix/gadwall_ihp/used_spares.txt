spare_x1y1_buf0
