# Fill and the final views

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_stage 5_3_eco

# Fill every gap in the rows, each with the flavour of its neighbours
# Fill cells go in after routing because they hold only the M1 rails, which the rows already carry.
filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_[string map {VT ""} $vt] FILLERxp5_ASAP7_75t_[string map {VT ""} $vt]}]]
global_connect
check_placement

# Write the final database, DEF and netlist
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER*] $pnr_dir/final.v

# Time the extracted layout, or the global routes' estimate where extraction refuses a short
# The extraction is read back from SPEF, because some extractors hand their result to timing only that way.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    puts "finish: extraction refused ($message), timing on estimates"
    estimate_parasitics -global_routing
} else {
    write_spef $pnr_dir/final.spef
    read_spef $pnr_dir/final.spef
}
report_stage 6_final
