rtl/pra_pkg.sv
rtl/pra_sync.sv
rtl/pra_reset_sync.sv
rtl/pra_clock_gate.sv
rtl/pra_bank_mem.sv
rtl/pra_level_mem.sv
rtl/pra_book_map.sv
rtl/pra_arbiter.sv
rtl/pra_level_search.sv
rtl/pra_planner.sv
rtl/pra_divider.sv
rtl/pra_walk.sv
rtl/pra_agg_ctrl.sv
rtl/pra_lane.sv
rtl/pra_prefix.sv
rtl/pra_clip.sv
rtl/pra_writeback.sv
rtl/pra_fill_compactor.sv
rtl/pra_fill_buffer.sv
rtl/pra_fill_port.sv
rtl/pra_row_pipe.sv
rtl/pra_book_update.sv
rtl/pra_regs.sv
rtl/pra_apb_slave.sv
rtl/portolan_pra.sv
