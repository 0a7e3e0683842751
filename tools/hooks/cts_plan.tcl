# Planned clock tree with a slew aim

# Add the aim at the register pins to the plan's own options, with the margin for routed leaves in it.
clock_tree_synthesis {*}$::cts_args -max_slew $::env(CTS_SLEW_AIM)
