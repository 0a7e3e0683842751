# Portolan-PRA synthesis

set top $::env(DESIGN)
set out $::env(SYN_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Read the slow corner, all three Vt flavours, macros last
foreach vt $::env(VT_LIST) {
    read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# Read the technology and cell views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Bar flops without a scan twin, the slow full adder, cells that crowd the pin tracks and the other clock gates
set_dont_use $::env(SYNTH_DONT_USE)

# Take a listed path from the root, else from the list's folder
proc locate {path} {
    if {[file exists $path]} {
        return [file normalize $path]
    }
    file normalize [file join [file dirname $::env(RTL_LIST)] $path]
}

# Read the RTL in file list order
set sources {}
set read_args [list -top $top]
set handle [open $::env(RTL_LIST)]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
        lappend read_args -include [locate $dir]
    } else {
        lappend sources [locate $line]
    }
}
close $handle
foreach macro $::env(MACROS) {
    lappend read_args -blackbox $macro
}
read_rtl {*}$read_args {*}$sources

# Keep registers by name and polarity for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Infer clock gates on register enables
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Lengthen register paths by the slow corner's late derate, where the build gives one
# The estimate takes no set_timing_derate from the constraints, so without this it times the aged corner 11% short.
if {[info exists ::env(SYNTH_DERATE)]} {
    set_layout_estimate -figures [list derate $::env(SYNTH_DERATE)]
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
write_hints $out/hints
write_register_record $out/registers.tsv
write_netlist $out/$top.v
