# ECO 2 gate-level change on the spares of portolan_pra_l8

# Each gate names a logic function and its inputs, or a spare kind and its pins, and where to look for the spare:
# at a cluster, near registers, near a gate already placed, or near the driver of a net that it reads. Inputs are
# anchors of the block, other gates of this change, or low for a pin left on its tie. A gate's output drives a new
# net eco2_NAME. One cluster, c44, lies beside both the APB half and the core registers; it takes the gates that
# load the block's weakest nets, and the clusters about 26 um off (c40 west, c45 north, c47 east) take the rest, so
# that every net between clusters has a drive of two or more and one far load.
foreach name {control_start control_start_n other_bits_n sel_control sel_control_n sel_config halt_read halt_d
              halt_next control_write control_write_n} {
    declare $name
}

# APB side: accept CONTROL at 0x11C, reads and writes, while the core is up
gate high_bits AO32x1 {A1 P7 A2 P7 A3 P7 B1 P11 B2 P11} at_cluster c44
gate other_bits OR2x2 {A P5_6_9_10 B high_bits} at_cluster c44
gate hit_pair AND2x2 {A P4_3_2 B P8} at_cluster c44
gate start_up OA211x2 {A1 START A2 low B CORE_UP C APB_RUN} at_cluster c44
gate other_bits_n INVx1 {A other_bits} at_cluster c40
gate control_hit AND2 {hit_pair other_bits_n} at_cluster c40
gate control_start AND2 {control_hit start_up} at_cluster c40
gate control_start_n XNOR2x2 {A control_start B low} at_cluster c40

# A CONTROL access that starts while the core is up is refused no longer. Each of these next states is known where
# control_start is 1 (ready and error 1, state still idle, no capture), so ready and error are cleared there and
# the state and the capture enable are set.
gate capture_turn AO22x1 {A1 {en u_apb_slave.xfer_addr[0]} A2 {en u_apb_slave.xfer_addr[0]} B1 control_start
                          B2 control_start} at_cluster c44
loads {en u_apb_slave.xfer_addr[0]} capture_turn
gate apb_pready_next OA21x2 {A1 {d u_apb_slave.apb_pready} A2 low B control_start_n} at_cluster c44
drive u_apb_slave.apb_pready D apb_pready_next
gate apb_pslverr_next AND2 {{d u_apb_slave.apb_pslverr} control_start_n} at_cluster c40
drive u_apb_slave.apb_pslverr D apb_pslverr_next
gate state_turn OR2 {{d u_apb_slave.state[0]} control_start} at_cluster c40
drive u_apb_slave.state[0] D state_turn

# Read data: CONTROL reads 0 but for HALT in bit 0, and CONFIG's revision reads 2. The row-sum check's select of
# the other registers' word is cleared for CONTROL at its root, which clears every read bit at once; HALT and the
# revision are then turned in at the data registers. Bit 4's old logic does not follow the select, so it is cleared
# for CONTROL here too.
gate read_0 XOR2x2 {A {d u_regs.xfer_rdata[0]} B halt_read} at_cluster c44
drive u_regs.xfer_rdata[0] D read_0
gate read_5 XOR2x2 {A {d u_regs.xfer_rdata[5]} B sel_config} at_cluster c44
drive u_regs.xfer_rdata[5] D read_5
gate revision_4 XOR2 {{d u_regs.xfer_rdata[4]} sel_config} at_cluster c47
gate read_4 AND2 {revision_4 sel_control_n} at_cluster c47
drive u_regs.xfer_rdata[4] D read_4

# Profile writes only below the status words: the write flag's functional loads see no write above them
gate cmd_write XNOR2x2 {A CMD_WRITE_N B low} at_cluster c44
gate profile_write_n NAND2x1 {A cmd_write B A5N} at_cluster c44
loads CMD_WRITE_N profile_write_n

# HALT: loaded by a CONTROL write in the access state, cleared by the core reset, and carried across the die to the
# arbiter, where no aggressor is granted while it is set. The flop's weak output reaches one inverter beside it, and
# a strong copy carries HALT to its next state's cluster.
flop halt_n SDFHx1 {D halt_d} clock {u_regs.state[0]} scan_after {SCAN_AFTER} at_cluster c44
gate halt INVx1 {A halt_n} at_cluster c44
gate halt_copy MAJx2 {A halt B halt C low} at_cluster c44
gate halt_north BUF {halt_copy} at_cluster c45
gate halt_d AND2 {halt_next RST_N} at_cluster c45
gate halt_next AO22 {control_write WDATA0 control_write_n halt_north} at_cluster c45
gate control_write_n INV {control_write} at_cluster c45
gate control_write AND3 {sel_control ACCESS cmd_write} at_cluster c45
gate halt_read AND2 {halt_north sel_control} at_cluster c45

# CONTROL at status word 7 in the core, decoded from the address register's inverted outputs
gate addr_high_n OR2 {A5N A2N} at_cluster c47
gate addr_low_n OR2 {A1N A0N} at_cluster c47
gate sel_control_wide OR2 {addr_high_n addr_low_n} at_cluster c47
gate sel_control_n BUF {sel_control_wide} at_cluster c47
gate sel_control INV {sel_control_n} at_cluster c47
gate addr_high INV {addr_high_n} at_cluster c47
gate sel_config_wide AND3 {addr_high A1N A0N} at_cluster c47
gate sel_config BUF {sel_config_wide} at_cluster c47
repeat sel_control_far sel_control_n 28 toward_driver SELECT_WORD
gate word_select AND2 {SELECT_WORD sel_control_far} near_driver SELECT_WORD
loads SELECT_WORD word_select {INV*}

# HALT crosses the die to the arbiter last, through the spares that are left
repeat halt_far_n halt_north 28 toward {u_arbiter.agg_ready} inverted
gate ready_hold AND2 {{d u_arbiter.agg_ready} halt_far_n} near {u_arbiter.agg_ready}
drive u_arbiter.agg_ready D ready_hold
