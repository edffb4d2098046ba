spare_x2y0_nor20
spare_x2y0_nor21
spare_x2y0_ao210
spare_x0y0_tiehi0
