# eqcheck job for the layout netlist

set design $::env(DESIGN)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set eq_dir [file normalize build/eqcheck]

# Unpack the slow-corner libraries, macros included
set libs {}
foreach vt $::env(VT_LIST) {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
        set copy lib/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $eq_dir/$copy
        lappend libs $copy
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $::env(MACROS) {
    lappend libs $lib_dir/$macro.lib
}

puts "input_paths:"
puts "  - \['ref/$design.v', 'ref/$design.v.boxes'\]"
puts "  - \['net/$design.v', 'ref/$design.v.boxes'\]"
puts "verilog_design1_top: '$design'"
puts "verilog_design2_top: '$design'"
puts "liberty_files: \[[join [lmap lib $libs {string cat ' $lib '}] {, }]\]"
puts "mode: replace"
puts "golden_x: dont_care"
puts "coarse_cells: true"
puts "clock: \['clk', 'apb_clk'\]"
puts "control_rule: off"
puts "clock_gates: as_enables"
puts "constants: {scan_en: 0}"
puts "hints: \['hints'\]"
puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1800"
