# Paths between synchronizer stages

set netlist $::env(MTBF_NETLIST)
set spef $::env(MTBF_SPEF)
set sdc $::env(MTBF_SDC)
set folder $::env(MTBF_PATHS)
set corner $::env(MTBF_CORNER)
set platform $::env(PLATFORM_DIR)

foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        puts "mtbf_paths: $file is missing"
        exit 1
    }
}
file mkdir $folder

# Read the corner's cells and the routed block
foreach vt $::env(VT_LIST) {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz] {
        read_liberty $lib
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $::env(MTBF_DESIGN)

# Load the parasitics on both sides of the constraints, as the path reports do
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
puts "mtbf_paths: $corner with SIGNOFF_ROLE $::env(SIGNOFF_ROLE)"

# Write the clock periods that the constraints give
set handle [open $folder/clocks w]
foreach clock {clk apb_clk} {
    set period [get_property [get_clocks $clock] period]
    puts $handle "$clock $period"
    puts "mtbf_paths: $clock period $period ps"
}
close $handle

# Write each synchronizer's path from stage 1 to stage 2, the setup check at the slow corner and hold at the fast
set check [dict get {SS max FF min} $corner]
foreach name $::env(MTBF_SYNCHRONIZERS) {
    set first [get_cells -quiet "$name.sync_stage1*"]
    set second [get_cells -quiet "$name.sync_stage2*"]
    if {[llength $first] != 1 || [llength $second] != 1} {
        puts "mtbf_paths: $name has no single pair of stages"
        exit 1
    }
    set data [get_pins "[get_full_name $second]/D"]
    report_checks -from $first -to $data -path_delay $check -format json > $folder/$name.json
    set slack [get_property [find_timing_paths -from $first -to $data -path_delay $check] slack]
    puts "mtbf_paths: $name [get_property $first ref_name] to [get_property $second ref_name] $check slack\
        [format %.1f $slack] ps"

    # Show the first stage's clock-to-QN as the Liberty table gives it, and the hold check after stage 2
    if {$corner eq "FF"} {
        set clock_pin [get_pins "[get_full_name $first]/CLK"]
        set output_pin [get_pins "[get_full_name $first]/QN"]
        report_dcalc -from $clock_pin -to $output_pin -digits 2 > $folder/$name.dcalc
        report_checks -from $second -path_delay min -format json > $folder/$name.after.json
        set after [get_property [find_timing_paths -from $second -path_delay min] slack]
        puts "mtbf_paths: $name after stage 2 min slack [format %.1f $after] ps"
    }
}
puts "mtbf_paths: wrote $folder"
