# ECO and repair settings of gadwall_ihp, in ns

# hold
set hold_margin 0.03
set hold_buffer sg13g2_buf_1

# setup
set setup_margin 0

# cells that repairs may not add
set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
