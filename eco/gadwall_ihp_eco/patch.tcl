# ID patch of gadwall_ihp_eco: word 14 reads 0x48541013 with OKAY
# The kit's fanout limit is 8, which eco_id_hit meets exactly.

# word 14 (address bits 7:2 = 001110) in the address register
eco_gate eco_id_word_ones sg13g2_and3_1 X {A config_slave.word[3]/Q B config_slave.word[2]/Q C config_slave.word[1]/Q}
eco_gate eco_id_word_zeros sg13g2_nor3_1 Y {A config_slave.word[5]/Q B config_slave.word[4]/Q C config_slave.word[0]/Q}

# the address transfer of a read of word 14, from arready (read phase out of reset) and arvalid,
# and a copy for the release bits
eco_gate eco_id_hit sg13g2_and4_1 X [list A eco_id_word_ones B eco_id_word_zeros C [port_source s_axi_arready] D [port_signal s_axi_arvalid]]
eco_gate eco_id_hit_release sg13g2_buf_2 X {A eco_id_hit}

# OKAY in place of SLVERR
eco_merge config_slave.read_slave_error D eco_id_error sg13g2_nor2b_1 Y {A eco_id_hit B_N @}

# block code 0x4854: bits 30, 27, 22, 20 and 18
eco_merge config_slave.s_axi_rdata[30] D eco_id_data30 sg13g2_or2_1 X {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[27] D eco_id_data27 sg13g2_or2_1 X {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[22] D eco_id_data22 sg13g2_or2_1 X {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[20] D eco_id_data20 sg13g2_or2_1 X {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[18] D eco_id_data18 sg13g2_or2_1 X {A @ B eco_id_hit}

# kit 1 (IHP SG13G2): bit 12. grade 0 (175 MHz): no term
eco_merge config_slave.s_axi_rdata[12] D eco_id_data12 sg13g2_or2_1 X {A @ B eco_id_hit}

# release 1.3 (0x13), one tie cell a bit, kept unbuffered for a metal-only change
# bit 0, minor bit 0 = 1
eco_gate eco_id_release_tie0 sg13g2_tiehi L_HI {}
eco_merge config_slave.s_axi_rdata[0] D eco_id_release0 sg13g2_a21o_1 X {A1 eco_id_release_tie0 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie0
# bit 1, minor bit 1 = 1
eco_gate eco_id_release_tie1 sg13g2_tiehi L_HI {}
eco_merge config_slave.s_axi_rdata[1] D eco_id_release1 sg13g2_a21o_1 X {A1 eco_id_release_tie1 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie1
# bit 2, minor bit 2 = 0
eco_gate eco_id_release_tie2 sg13g2_tielo L_LO {}
eco_merge config_slave.s_axi_rdata[2] D eco_id_release2 sg13g2_a21o_1 X {A1 eco_id_release_tie2 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie2
# bit 3, minor bit 3 = 0
eco_gate eco_id_release_tie3 sg13g2_tielo L_LO {}
eco_merge config_slave.s_axi_rdata[3] D eco_id_release3 sg13g2_a21o_1 X {A1 eco_id_release_tie3 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie3
# bit 4, major bit 0 = 1
eco_gate eco_id_release_tie4 sg13g2_tiehi L_HI {}
eco_merge config_slave.s_axi_rdata[4] D eco_id_release4 sg13g2_a21o_1 X {A1 eco_id_release_tie4 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie4
# bit 5, major bit 1 = 0
eco_gate eco_id_release_tie5 sg13g2_tielo L_LO {}
eco_merge config_slave.s_axi_rdata[5] D eco_id_release5 sg13g2_a21o_1 X {A1 eco_id_release_tie5 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie5
# bit 6, major bit 2 = 0
eco_gate eco_id_release_tie6 sg13g2_tielo L_LO {}
eco_merge config_slave.s_axi_rdata[6] D eco_id_release6 sg13g2_a21o_1 X {A1 eco_id_release_tie6 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie6
# bit 7, major bit 3 = 0
eco_gate eco_id_release_tie7 sg13g2_tielo L_LO {}
eco_merge config_slave.s_axi_rdata[7] D eco_id_release7 sg13g2_a21o_1 X {A1 eco_id_release_tie7 A2 eco_id_hit_release B1 @}
eco_keep eco_id_release_tie7
