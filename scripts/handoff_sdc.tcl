# Flat constraint read-back check

set sdc $::env(SDC_CHECK_FILE)
set netlist $::env(SDC_CHECK_NETLIST)
set corner $::env(SDC_CHECK_CORNER)
set mode $::env(SDC_CHECK_MODE)
set platform $::env(PLATFORM_DIR)
set design $::env(DESIGN)
set name [file tail $sdc]
set failures 0

proc give_up {text} {
    puts "handoff_sdc: $text"
    puts "handoff_sdc: FAIL (cannot run)"
    exit 1
}

proc fail {text} {
    puts "handoff_sdc: $::name: $text"
    incr ::failures
}

foreach file [list $sdc $netlist] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
if {$corner ni {slow fast} || $mode ni {func shift}} {
    give_up "no corner $corner or mode $mode"
}

# Check that the file stands alone
set handle [open $sdc]
set text [read $handle]
close $handle
set commands [regsub -all -line {^\s*#.*$} $text {}]
foreach {pattern what} {{(^|[\s\[;])source\s} "sources a file" {env\(|getenv} "reads the environment" {/opt/} "names a file of the installation"} {
    if {[regexp -line $pattern $commands]} {
        fail $what
    }
}

# Find the grade, the limits, the case analysis and the exceptions in the text
set case_value [expr {$mode eq "func" ? 0 : 1}]
set cell_late [expr {$corner eq "slow" ? "1.1130" : "1.0500"}]
set expected [list \
    "create_clock -name clk " "core clock" \
    "create_clock -name apb_clk " "APB clock" \
    "set_clock_uncertainty -setup 37.0000 clk" "setup uncertainty" \
    "set_clock_uncertainty -hold 8.0000 clk" "hold uncertainty" \
    "set_max_transition 80.0000 \[current_design\]" "data transition limit" \
    "set_max_transition -clock_path 50.0000 \[get_clocks {clk}\]" "clock transition limit" \
    "set_case_analysis $case_value \[get_ports {scan_en}\]" "scan enable held at $case_value" \
    "set_case_analysis $case_value \[get_ports {test_mode}\]" "test mode held at $case_value" \
    "-late $cell_late" "late cell derate of $cell_late" \
    "set_max_delay -ignore_clock_latency" "crossing bounds" \
    "set_false_path -hold" "hold exceptions of the crossings" \
    "set_input_delay 500.0000 -clock \[get_clocks {clk}\] -max" "aggressor budget" \
    "set_input_delay 560.0000 -clock \[get_clocks {clk}\] -max" "book update budget" \
    "set_output_delay 435.0000 -clock \[get_clocks {clk}\] -max" "fill budget" \
    "set_output_delay 4000.0000 -clock \[get_clocks {apb_clk}\] -max" "APB budget"]
foreach {line what} $expected {
    if {[string first $line $commands] < 0} {
        fail "no $what ($line)"
    }
}
if {[regexp -line {^set_driving_cell} $commands]} {
    fail "sets a driving cell, which the chip's own drivers replace"
}
puts "handoff_sdc: $name: [regexp -all -line {^set_input_delay} $commands] input and [regexp -all -line {^set_output_delay} $commands] output delays"

# Read the corner's libraries and the netlist
suppress_msg 1212
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_*.lib*] {
        read_liberty $lib
    }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $design
puts "handoff_sdc: $name: read $netlist at the $corner corner"

# Read the constraints, and fail on any message
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$status} {
    fail "read_sdc stopped: $message"
}
set count 0
foreach line [split [string trim $messages] "\n"] {
    if {$line eq ""} continue
    incr count
    if {$count <= 10} {
        puts "handoff_sdc: $name: $line"
    }
}
if {$count} {
    fail "$count messages on reading, unmatched objects among them"
}
set clocks [llength [all_clocks]]
if {$clocks != 2} {
    fail "$clocks clocks, not 2"
}

if {$failures} {
    puts "handoff_sdc: $name: FAIL ($failures faults)"
    exit 1
}
puts "handoff_sdc: $name: PASS (reads against the netlist with no message, the grade, limits and budgets of $mode at $corner present)"
