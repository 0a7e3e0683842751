# ECO 2 gate-level change on the spares

# Each gate names a spare kind, its input pins and where to look for the spare. Pin values are anchors of the block,
# other gates of this change, or low for an input left on its tie. A gate's output drives a new net eco2_NAME.
# An OR input of an OA gate is tied low rather than doubled, which leaves the router one pin fewer to reach.

# CONTROL at status word 7 in the core: the decode of cmd_addr
gate addr_top AO32x1 {A1 A5 A2 A2 A3 A1 B1 low B2 low} near {u_regs.cmd_addr[5]}
gate sel_control AND2x2 {A addr_top B A0} near {u_regs.cmd_addr[0]}
gate sel_control_n INVx1 {A sel_control} near {u_regs.xfer_rdata[1]}
gate config_top OA211x2 {A1 A5 A2 low B A2 C A1N} near {u_regs.cmd_addr[2]}
gate sel_config MAJx2 {A config_top B A0N C low} near {u_regs.xfer_rdata[4]}

# HALT: loaded by a CONTROL write in the access state, cleared by the core reset
declare halt_n
gate cmd_write INVx1 {A CMD_WRITE_N} near {u_regs.cmd_write}
gate control_write OA211x2 {A1 sel_control A2 low B ACCESS C cmd_write} near {u_regs.state[0]}
gate control_write_n INVx1 {A control_write} near {u_regs.state[0]}
gate halt INVx1 {A halt_n} near {u_regs.cmd_wdata[0]}
gate halt_next AO22x1 {A1 control_write A2 WDATA0 B1 control_write_n B2 halt} near {u_regs.cmd_wdata[0]}
gate halt_d OA21x2 {A1 halt_next A2 low B RST_N} near {u_regs.cmd_wdata[0]}
flop halt_n SDFHx1 {D halt_d} clock {u_regs.state[0]} scan_after {SCAN_AFTER} near {u_regs.cmd_wdata[0]}

# Profile writes only below the status words: the write flag's functional loads see no write above them
gate profile_write_n OR2x2 {A CMD_WRITE_N B A5} near {u_regs.cmd_write}
loads CMD_WRITE_N profile_write_n

# Read data: CONTROL returns HALT in bit 0 and 0 above it, and CONFIG's revision reads 2
gate read_0 AO22x1 {A1 sel_control A2 halt B1 sel_control_n B2 {d u_regs.xfer_rdata[0]}} near {u_regs.xfer_rdata[0]}
drive u_regs.xfer_rdata[0] D read_0
foreach {bit kind pins} {
    1 MAJx2 {A DATA B sel_control_n C low}
    2 AO32x1 {A1 DATA A2 sel_control_n A3 sel_control_n B1 low B2 low}
    3 OA21x2 {A1 DATA A2 low B sel_control_n}
    6 OA211x2 {A1 DATA A2 low B sel_control_n C sel_control_n}
    7 AO22x1 {A1 DATA A2 sel_control_n B1 low B2 low}
    8 AND2x2 {A DATA B sel_control_n}
} {
    gate read_$bit $kind [string map [list DATA [list [list d u_regs.xfer_rdata\[$bit\]]]] $pins] near [list u_regs.xfer_rdata\[$bit\]]
    drive u_regs.xfer_rdata\[$bit\] D read_$bit
}
foreach bit {4 5} {
    gate revision_$bit XOR2x2 [list A [list d u_regs.xfer_rdata\[$bit\]] B sel_config] near [list u_regs.xfer_rdata\[$bit\]]
    gate read_$bit OA21x2 [list A1 revision_$bit A2 low B sel_control_n] near [list u_regs.xfer_rdata\[$bit\]]
    drive u_regs.xfer_rdata\[$bit\] D read_$bit
}

# APB side: accept CONTROL at 0x11C, reads and writes, while the core is up
gate high_bits OR2x2 {A P7 B P11} near {u_apb_slave.state[0]}
gate other_bits AO22x1 {A1 P5_6_9_10 A2 P5_6_9_10 B1 high_bits B2 high_bits} near {u_apb_slave.state[0]}
gate other_bits_n INVx1 {A other_bits} near {u_apb_slave.state[0]}
gate control_hit AO32x1 {A1 P4_3_2 A2 P8 A3 other_bits_n B1 low B2 low} near {u_apb_slave.state[0]}
gate start_up OA211x2 {A1 START A2 low B CORE_UP C APB_RUN} near {u_apb_slave.state[0]}
gate control_start AND2x2 {A control_hit B start_up} near {u_apb_slave.state[0]}

# A CONTROL access that starts while the core is up is refused no longer. Each of these next states is known where
# control_start is 1 (ready and error 1, state still idle, no capture), so one XOR turns it.
foreach {register pin} {u_apb_slave.apb_pready D u_apb_slave.apb_pslverr D u_apb_slave.state[0] D} {
    set name [string map {u_apb_slave. {} [0] {}} $register]_turn
    gate $name XOR2x2 [list A [list d $register] B control_start] near [list $register]
    drive $register $pin $name
}
gate capture_turn XOR2x2 {A {en u_apb_slave.xfer_addr[0]} B control_start} near {u_apb_slave.xfer_addr[0]}
loads {en u_apb_slave.xfer_addr[0]} capture_turn

# No aggressor while halted: HALT crosses the die through inverter pairs to the arbiter
repeat halt_far halt_n 6 toward {u_arbiter.agg_ready}
gate ready_hold AND2x2 {A {d u_arbiter.agg_ready} B halt_far} near {u_arbiter.agg_ready}
drive u_arbiter.agg_ready D ready_hold
