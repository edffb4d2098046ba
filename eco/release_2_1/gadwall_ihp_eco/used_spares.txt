spare_x4y0_buf0
spare_x4y0_ao210
spare_x4y0_ao211
spare_x4y0_mux20
spare_x0y0_tiehi0
