# ECO 2 anchors of portolan_pra (release 2.2)

# Core registers; the address register's inverted outputs are taken at their nearest buffered copy
anchor A5 {q u_regs.cmd_addr[5]}
anchor A2 {q u_regs.cmd_addr[2]}
anchor A1 {q u_regs.cmd_addr[1]}
anchor A0 {q u_regs.cmd_addr[0]}
anchor A5N {tree _010068_}
anchor A2N {tree _010065_}
anchor A1N {tree _010064_}
anchor A0N {tree _010063_}
anchor CMD_WRITE_N {qn u_regs.cmd_write}
anchor WDATA0 {tree _020080_}
anchor ACCESS {en u_regs.xfer_rdata[0]}
anchor SCAN_AFTER {register u_regs.cmd_wdata[0]}

# Core reset, inverted, taken at its nearest buffer
anchor RST_N {tree _025910_}

# APB side: the setup of a transfer, the address decode that synthesis kept, and the resets
anchor START {net _016331_}
anchor P4_3_2 {net eco1_012494}
anchor P5_6_9_10 {net _015971_}
anchor P8 {net net75362}
anchor P7 {net net75361}
anchor P11 {net net75355}
anchor CORE_UP {qn u_apb_slave.u_core_reset_sync.sync_stage2}
anchor APB_RUN {net _016276_}

# Spares whose pins the router could not reach apart (EOL spacing on M2 between the B and A2 hook-ups)
avoid spare_c38_OA21x2_10 {its B and A2 pins cannot take different nets}
anchor SELECT_WORD {net eco1_021701}
avoid spare_c17_XOR2x2_4 {the router finds no access point to its A pin beside the wires that stay}
