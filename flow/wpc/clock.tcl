# CLOCK NETS
# Clock wires are estimated on the upper layers that the tree routes on.
foreach corner $corners {
  set_wire_rc -corner $corner -clock -layers {Metal4 Metal5}
}

# TREE
# The kit's fanout limit of 8 holds on the clock too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels -repair_clock_nets
