# Clock tree settings of gadwall_ihp

# tree cells
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most 8 sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_sink_cluster 8

# clock wires
set clock_wire_layer Metal4
set clock_layers Metal2-Metal5

# sign-off bounds on the tree, in ns
set clock_max_slew 0.150
set clock_port_skew 0.114
