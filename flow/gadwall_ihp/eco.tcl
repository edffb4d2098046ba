# ECO settings and edits of gadwall_ihp, in ns

# hold
set hold_margin 0.03
set hold_buffer sg13g2_buf_1

# setup
set setup_margin 0

# slew
# Repair on global routes aims 35% below the limit, since long nets come out slower once routed.
# The ECO round then holds every pin to the limit on extracted wires scaled as sign-off's.
set slew_margin 35

# cells that repairs may not add
set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}


# Edits of the routed database, one Tcl command each, run before the repairs of the round.
set eco_edits {}
