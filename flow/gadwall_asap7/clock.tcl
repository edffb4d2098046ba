# Clock tree settings of gadwall_asap7

# tree cells
# LVT buffers keep the tree out of the SLVT share; the first Vt of synthesis also gives the flops.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_gate_masters ICGx*_ASAP7_75t_*

# sink clusters
# A leaf buffer takes up to 24 flops within 8 um, about 12 fF of clock pins and wire, which a BUFx4
# drives with sharp edges. Flops stand about 1.1 um apart, so 24 of them span some 5 um.
set clock_sink_cluster 24
set clock_cluster_diameter 8

# clock wires
# The platform prices clock wires at 51 ohm/um. Trees are routed on M5 and above, so estimates
# take M5's own values.
set clock_wire_layer M5
set clock_layers M4-M7

# sign-off bounds on the tree, in ps
# Sign-off keeps the port registers within 47 ps of the mean (the larger of 30 ps and 5% of the
# period). The tree as a whole is held to the 30 ps, which keeps them well inside that.
set clock_max_slew 60
set clock_port_skew 30
