# ECO change with a spare input that it neither names nor ties low

anchor CMD_ADDR_5_N {qn u_regs.cmd_addr[5]}
gate lone_input AND2x2 {A CMD_ADDR_5_N} near {u_regs.cmd_addr[5]}
