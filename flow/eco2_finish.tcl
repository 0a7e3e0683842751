# ECO 2: the spliced layout as database, netlist and parasitics

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1

# Read the kit's views and the spliced DEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_def $pnr_dir/final.def
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# Check the placement and write the database and netlist
check_placement
write_db $pnr_dir/final.odb
write_verilog -remove_cells [list $tap_cell FILLER*] $pnr_dir/final.v

# Time the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef
report_stage eco2
