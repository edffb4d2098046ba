# ECO settings and edits of gadwall_ihp, in ns

# hold
set hold_margin 0.03
set hold_buffer sg13g2_buf_1

# setup
set setup_margin 0

# slew
# Sign-off's slow corner reads slews up to a third above the flow's own extraction on long nets
# (0.86 ns against under 0.64 at the worst tie pin), so repair aims 35% below the limit.
set slew_margin 35

# tie trees
# Strong cells for the buffers and inverters behind tie cells, whose pins sign-off holds to the
# slew limit too.
set tie_masters sg13g2_tie*
set tie_tree_cells {buffer sg13g2_buf_4 inverter sg13g2_inv_4}

# cells that repairs may not add
set eco_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}

# sign-off's corner of each flow corner, for its parasitics
set signoff_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Edits of the routed database, one Tcl command each, run before the repairs of the round.
set eco_edits {}
