# Hold repair to the margin alone

# Pad only the ends that miss the 5 ps margin. Left to itself the repair also pads ends that meet it, and put
# 1,155 cells where 43 were needed at global route in run 07.
repair_timing -hold -hold_margin 5 -hold_missed_only
