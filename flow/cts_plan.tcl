# Planned clock tree

# Price the clock wire on the leaves' own layer
# The platform's estimate takes 51 ohm/um for every clock wire, more than twice the resistance of M5, on which the
# leaves run, so the leaves would otherwise be sized for a wire that they will not have.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Build the tree from the planned cells, with clusters of the planned size and span
set cts_args [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none]
puts "cts: planned tree, $cts_args"
if {![run_hook cts_plan]} {
    clock_tree_synthesis {*}$cts_args
}
