# Clock tree settings of gadwall_ihp

# tree cells
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_gate_masters sg13g2_slgcp_*

# sink clusters
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at most 8 sinks. With
# clusters of 50 um and buffers at most 160 um apart the tree was 18 levels deep (2.4 ns at the
# slow corner). Clusters of 100 um and the builder's own trunk give 6 levels (1.3 ns), and a
# buffer distance of 300 um put four levels back.
set clock_sink_cluster 8
set clock_cluster_diameter 100
# Every leaf is a buf_4, which drives its eight flops with room to spare. Left to choose, the
# builder sized 135 to 524 of its 1,000 leaves up to buf_8 from one placement to the next, and the
# clock power at the workload moved between 8.6 and 9.6 mW with them.
set clock_leaf_buffer sg13g2_buf_4

# clock wires
set clock_wire_layer Metal4
set clock_layers Metal2-Metal5

# sign-off bounds on the tree, in ns
# Sign-off keeps the port registers within 0.3 ns of the mean (the larger of 300 ps and 2% of the
# period). The tree as a whole is held to the 2%, which keeps them well inside that.
set clock_max_slew 0.150
set clock_port_skew 0.114
