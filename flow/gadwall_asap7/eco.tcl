# ECO settings and edits of gadwall_asap7, in ps

# hold
# The block's hold reads 4 to 6 ps worse in flat timing at the processor's top, so repairs keep 6 ps in hand.
set hold_margin 6
set hold_buffer BUFx2_ASAP7_75t_R

# setup
set setup_margin 0

# slew
# The flow's extraction and sign-off's agree on the data slews here, so repair aims at the limit.
set slew_margin 0

# cells that repairs may not add
set eco_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICGx*DC_* HB*_ASAP7*}


# Edits of the routed database, one Tcl command each, run before the repairs of the round.
set eco_edits {}
