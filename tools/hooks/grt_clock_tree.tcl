# Clock tree on global routes

# Even out the tree on the routed estimates, which load its leaves about half as much again as placement did.
repair_clock_tree -max_slew 40 -max_skew 30
