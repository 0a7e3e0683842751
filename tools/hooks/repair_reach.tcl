# Setup repair to every reachable end

# Go on past the point where the repair weighs another step as not worth its area, and close the ends within reach.
set_opt_config -close_reachable 1
