# Setup repair after power recovery

# Change only the cells of failing paths. The repair otherwise sizes every cell together for slack and area: after
# recovery it sized 6,031 cells up and left 2,077 x4 flops, where repair of the failing paths alone left 925.
repair_timing -setup -sequence size,vt_swap,swap -few_cells
