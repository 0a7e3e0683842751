# eqcheck job for one module alone

set top $::env(UNIT_TOP)
set unit_dir [file normalize $::env(UNIT_DIR)]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Unpack the slow-corner libraries
file mkdir $unit_dir/lib
set libs {}
foreach vt $::env(VT_LIST) {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
        set copy lib/[file rootname [file tail $lib]]
        exec gzip -dc $lib > $unit_dir/$copy
        lappend libs $copy
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Quote each name of a list for the job
proc quoted {names} {
    join [lmap name $names {string cat ' $name '}] {, }
}

# Hold the listed inputs at 0
set constants [join [lmap name $::env(UNIT_HELD) {string cat $name ": 0"}] {, }]

puts "input_paths:"
puts "  - \['ref/$top.v', 'ref/$top.v.boxes'\]"
puts "  - \['net/$top.v', 'ref/$top.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[quoted $libs]\]"
puts "mode: reset"
puts "reset: {$::env(UNIT_RESET): 1}"
puts "reset_cycles: 1"
puts "coarse_cells: true"
puts "clock: \[[quoted $::env(UNIT_CLOCKS)]\]"
puts "clock_gates: as_enables"
puts "keep_registered: \['@outputs'\]"
puts "constants: {$constants}"
puts "hints: \['hints'\]"
puts "trace_vcd: 'difference.vcd'"
puts "threads: $::env(THREADS)"
puts "budget_wall_s: $::env(UNIT_BUDGET)"
