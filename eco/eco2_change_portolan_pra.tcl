# ECO 2 gate-level change on the spares of portolan_pra

# Each gate names a logic function and its inputs, or a spare kind and its pins, and where to look for the spare:
# near registers, near a gate already placed, or near the driver of a net that it reads. Inputs are anchors of the
# block, other gates of this change, or low for a pin left on its tie. A gate's output drives a new net eco2_NAME.
# Gates are placed in the order given.

# APB side: accept CONTROL at 0x11C, reads and writes, while the core is up
gate high_bits OR2 {P7 P11} near {u_apb_slave.state[0]}
gate other_bits OR2 {P5_6_9_10 high_bits} near {u_apb_slave.state[0]}
gate other_bits_n INVx1 {A other_bits} near {u_apb_slave.state[0]}
gate control_hit AND3 {P4_3_2 P8 other_bits_n} near {u_apb_slave.state[0]}
gate start_up AND3 {START CORE_UP APB_RUN} near_driver START
gate control_start AND2 {control_hit start_up} near {u_apb_slave.state[0]}
gate control_start_n NAND2 {control_hit start_up} near {u_apb_slave.apb_pready}

# A CONTROL access that starts while the core is up is refused no longer. Each of these next states is known where
# control_start is 1 (ready and error 1, state still idle, no capture), so ready and error are cleared there and
# the state and the capture enable are turned by an XOR.
gate apb_pready_next AND2 {{d u_apb_slave.apb_pready} control_start_n} near {u_apb_slave.apb_pready}
drive u_apb_slave.apb_pready D apb_pready_next
gate apb_pslverr_next AND2 {{d u_apb_slave.apb_pslverr} control_start_n} near {u_apb_slave.apb_pslverr}
drive u_apb_slave.apb_pslverr D apb_pslverr_next
gate state_turn XOR2 {{d u_apb_slave.state[0]} control_start} near {u_apb_slave.state[0]}
drive u_apb_slave.state[0] D state_turn
gate capture_turn XOR2 {{en u_apb_slave.xfer_addr[0]} control_start} near_driver {en u_apb_slave.xfer_addr[0]}
loads {en u_apb_slave.xfer_addr[0]} capture_turn

# Read data: CONTROL reads 0 but for HALT in bit 0, and CONFIG's revision reads 2. The row-sum check's select of
# the other registers' word is cleared for CONTROL at its root, which clears every read bit at once; HALT and the
# revision are then turned in at the data registers. Bit 4's old logic does not follow the select, so it is cleared
# for CONTROL here too.
foreach name {sel_control sel_control_n sel_config halt_read} {
    declare $name
}
gate read_0 OR2 {{d u_regs.xfer_rdata[0]} halt_read} near {u_regs.xfer_rdata[0]}
drive u_regs.xfer_rdata[0] D read_0
gate read_5 XOR2 {{d u_regs.xfer_rdata[5]} sel_config} near {u_regs.xfer_rdata[5]}
drive u_regs.xfer_rdata[5] D read_5
gate revision_4 XOR2 {{d u_regs.xfer_rdata[4]} sel_config} near {u_regs.xfer_rdata[4]}
gate read_4 AND2 {revision_4 sel_control_n} near {u_regs.xfer_rdata[4]}
drive u_regs.xfer_rdata[4] D read_4

# HALT: loaded by a CONTROL write in the access state, cleared by the core reset, and carried across the die to the
# arbiter, where no aggressor is granted while it is set
foreach name {halt_d halt_next control_write control_write_n cmd_write} {
    declare $name
}
flop halt_n SDFHx1 {D halt_d} clock {u_regs.state[0]} scan_after {SCAN_AFTER} near {u_regs.cmd_wdata[0]}
gate halt INV {halt_n} near_gate halt_n
repeat halt_far_n halt 28 toward {u_arbiter.agg_ready} inverted
gate ready_hold AND2 {{d u_arbiter.agg_ready} halt_far_n} near {u_arbiter.agg_ready}
drive u_arbiter.agg_ready D ready_hold
gate halt_d AND2 {halt_next RST_N} near_gate halt_n
gate halt_next AO22 {control_write WDATA0 control_write_n halt} near_gate halt_d
gate control_write_n INV {control_write} near_gate halt_next
gate control_write AND3 {sel_control ACCESS cmd_write} near_gate halt_next
gate halt_read AND2 {halt sel_control} near_gate read_0

# Profile writes only below the status words: the write flag's functional loads see no write above them
gate profile_write_n NAND2 {cmd_write A5N} near {u_regs.cmd_write}
loads CMD_WRITE_N profile_write_n
gate cmd_write INV {CMD_WRITE_N} near_gate profile_write_n

# CONTROL at status word 7 in the core, decoded from the address register's inverted outputs. The inverted select is
# buffered, since the only strong OR kind is taken, and reaches the row-sum check's select through buffers.
gate addr_high_n OR2 {A5N A2N} near {u_regs.cmd_addr[5]}
gate addr_low_n OR2 {A1N A0N} near {u_regs.cmd_addr[0]}
gate sel_control_wide OR2 {addr_high_n addr_low_n} near_gate read_4
gate sel_control_n BUF {sel_control_wide} near_gate read_4
gate sel_control INV {sel_control_n} near_gate control_write
gate addr_high INV {addr_high_n} near_gate addr_high_n
gate sel_config_wide AND3 {addr_high A1N A0N} near_gate read_5
gate sel_config BUF {sel_config_wide} near_gate read_5
repeat sel_control_far sel_control_n 28 toward_driver SELECT_WORD
gate word_select AND2 {SELECT_WORD sel_control_far} near_driver SELECT_WORD
loads SELECT_WORD word_select {INV*}
