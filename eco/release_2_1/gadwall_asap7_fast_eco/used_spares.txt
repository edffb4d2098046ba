spare_x2y0_ao210
spare_x2y0_oa210
spare_x2y0_ao220
spare_x0y0_tiehi0
