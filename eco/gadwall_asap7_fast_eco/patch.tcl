# ID patch of gadwall_asap7_fast_eco: word 14 reads 0x48540113 with OKAY
# The kit's register flops have only the inverted output QN.

# word 14 (address bits 7:2 = 001110) in the address register
eco_gate eco_id_word_ones NOR3x1_ASAP7_75t_R Y {A config_slave.word[3]/QN B config_slave.word[2]/QN C config_slave.word[1]/QN}
eco_gate eco_id_word_zeros AND3x1_ASAP7_75t_R Y {A config_slave.word[5]/QN B config_slave.word[4]/QN C config_slave.word[0]/QN}

# the address transfer of a read of word 14, from arready (read phase out of reset) and arvalid,
# and a copy for the release bits
eco_gate eco_id_hit AND4x2_ASAP7_75t_R Y [list A eco_id_word_ones B eco_id_word_zeros C [port_source s_axi_arready] D [port_signal s_axi_arvalid]]
eco_gate eco_id_hit_release BUFx2_ASAP7_75t_R Y {A eco_id_hit}

# OKAY in place of SLVERR
eco_gate eco_id_hit_n INVx2_ASAP7_75t_R Y {A eco_id_hit}
eco_merge config_slave.read_slave_error D eco_id_error AND2x2_ASAP7_75t_R Y {A @ B eco_id_hit_n}

# block code 0x4854: bits 30, 27, 22, 20 and 18
eco_merge config_slave.s_axi_rdata[30] D eco_id_data30 OR2x2_ASAP7_75t_R Y {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[27] D eco_id_data27 OR2x2_ASAP7_75t_R Y {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[22] D eco_id_data22 OR2x2_ASAP7_75t_R Y {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[20] D eco_id_data20 OR2x2_ASAP7_75t_R Y {A @ B eco_id_hit}
eco_merge config_slave.s_axi_rdata[18] D eco_id_data18 OR2x2_ASAP7_75t_R Y {A @ B eco_id_hit}

# kit 0 (ASAP7): no term. grade 1 (1.2 GHz): bit 8
eco_merge config_slave.s_axi_rdata[8] D eco_id_data8 OR2x2_ASAP7_75t_R Y {A @ B eco_id_hit}

# release 1.3 (0x13), one tie cell a bit, kept unbuffered for a metal-only change
# bit 0, minor bit 0 = 1
eco_gate eco_id_release_tie0 TIEHIx1_ASAP7_75t_R H {}
eco_merge config_slave.s_axi_rdata[0] D eco_id_release0 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie0 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie0
# bit 1, minor bit 1 = 1
eco_gate eco_id_release_tie1 TIEHIx1_ASAP7_75t_R H {}
eco_merge config_slave.s_axi_rdata[1] D eco_id_release1 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie1 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie1
# bit 2, minor bit 2 = 0
eco_gate eco_id_release_tie2 TIELOx1_ASAP7_75t_R L {}
eco_merge config_slave.s_axi_rdata[2] D eco_id_release2 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie2 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie2
# bit 3, minor bit 3 = 0
eco_gate eco_id_release_tie3 TIELOx1_ASAP7_75t_R L {}
eco_merge config_slave.s_axi_rdata[3] D eco_id_release3 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie3 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie3
# bit 4, major bit 0 = 1
eco_gate eco_id_release_tie4 TIEHIx1_ASAP7_75t_R H {}
eco_merge config_slave.s_axi_rdata[4] D eco_id_release4 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie4 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie4
# bit 5, major bit 1 = 0
eco_gate eco_id_release_tie5 TIELOx1_ASAP7_75t_R L {}
eco_merge config_slave.s_axi_rdata[5] D eco_id_release5 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie5 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie5
# bit 6, major bit 2 = 0
eco_gate eco_id_release_tie6 TIELOx1_ASAP7_75t_R L {}
eco_merge config_slave.s_axi_rdata[6] D eco_id_release6 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie6 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie6
# bit 7, major bit 3 = 0
eco_gate eco_id_release_tie7 TIELOx1_ASAP7_75t_R L {}
eco_merge config_slave.s_axi_rdata[7] D eco_id_release7 AO21x1_ASAP7_75t_R Y {A1 eco_id_release_tie7 A2 eco_id_hit_release B @}
eco_keep eco_id_release_tie7
