# Synthesis of one module alone

set top $::env(UNIT_TOP)
set out $::env(UNIT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# Read the slow corner, all three Vt flavours
foreach vt $::env(VT_LIST) {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the module and the modules below it, with the parameters that its parent gives
set read_args [list -top $top]
foreach parameter $::env(UNIT_PARAMETERS) {
    lappend read_args -parameter $parameter
}
read_rtl {*}$read_args {*}$::env(UNIT_SOURCES)

# Keep registers by name and polarity, and infer clock gates, as the block's synthesis does
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

read_sdc $::env(UNIT_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
write_hints $out/hints
write_register_record $out/registers.tsv
write_netlist $out/$top.v
