# ECO change with a gate of a kind that no cluster holds

anchor CMD_ADDR_5_N {qn u_regs.cmd_addr[5]}
gate wide_nor NOR3x1 {A CMD_ADDR_5_N B CMD_ADDR_5_N C CMD_ADDR_5_N} near {u_regs.cmd_addr[5]}
