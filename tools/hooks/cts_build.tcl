# Clock tree with a slew aim

# Aim at 32 ps on the sinks. Routed leaves carry about half as much load again as the estimate at placement,
# which takes a leaf built for 40 ps to 60 ps.
clock_tree_synthesis -max_slew 32 -apply_ndr none
