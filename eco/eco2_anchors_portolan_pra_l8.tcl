# ECO 2 anchors of portolan_pra_l8 (release 2.2)

# Core registers; the address register's inverted outputs are taken at their nearest buffered copy
anchor A5 {q u_regs.cmd_addr[5]}
anchor A2 {q u_regs.cmd_addr[2]}
anchor A1 {q u_regs.cmd_addr[1]}
anchor A0 {q u_regs.cmd_addr[0]}
anchor A5N {tree _011065_}
anchor A2N {tree _011062_}
anchor A1N {tree _011061_}
anchor A0N {tree _011060_}
anchor CMD_WRITE_N {qn u_regs.cmd_write}
anchor WDATA0 {tree _020369_}
anchor ACCESS {en u_regs.xfer_rdata[0]}
anchor SCAN_AFTER {register u_regs.cmd_wdata[0]}

# Core reset, inverted, taken at its nearest buffer
anchor RST_N {tree _023863_}

# APB side: the setup of a transfer, the address decode that synthesis kept, and the resets
anchor START {net _023504_}
anchor P4_3_2 {net _014460_}
anchor P5_6_9_10 {net _014461_}
anchor P8 {net net79874}
anchor P7 {net net79873}
anchor P11 {net net79867}
anchor CORE_UP {qn u_apb_slave.u_core_reset_sync.sync_stage2}
anchor APB_RUN {net _023474_}
anchor SELECT_WORD {net _023769_}
