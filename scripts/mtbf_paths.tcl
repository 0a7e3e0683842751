# Paths between synchronizer stages

set netlist $::env(MTBF_NETLIST)
set spef $::env(MTBF_SPEF)
set sdc $::env(MTBF_SDC)
set folder $::env(MTBF_PATHS)
set platform $::env(PLATFORM_DIR)

foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        puts "mtbf_paths: $file is missing"
        exit 1
    }
}
file mkdir $folder

# Read the slow corner's cells and the routed block
foreach vt $::env(VT_LIST) {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
        read_liberty $lib
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $::env(DESIGN)

# Load the parasitics on both sides of the constraints, as the path reports do
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Write each synchronizer's path from stage 1 to stage 2
foreach name $::env(MTBF_SYNCHRONIZERS) {
    set first [get_cells -quiet "$name.sync_stage1*"]
    set second [get_cells -quiet "$name.sync_stage2*"]
    if {[llength $first] != 1 || [llength $second] != 1} {
        puts "mtbf_paths: $name has no single pair of stages"
        exit 1
    }
    set data [get_pins "[get_full_name $second]/D"]
    report_checks -from $first -to $data -path_delay max -format json > $folder/$name.json
    puts "mtbf_paths: $name slack [format %.1f [get_property [find_timing_paths -from $first -to $data \
        -path_delay max] slack]] ps"
}
puts "mtbf_paths: wrote $folder"
